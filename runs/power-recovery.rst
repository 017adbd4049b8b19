.. ===========================================================================
.. power-recovery.rst: where the power goes, and the changes that recover it
.. ===========================================================================

===========================
Matsu-TFU power recovery
===========================

This record holds the power split of release 1.1's build, before any
change, and the changes made for release 1.2, each judged on its own
netlist's activity. Power is at TT (0.70 V) in mW, from the own
measurement ``power_corners``: the bench's ``+test=workload`` run
(2,219.833 ns) in Verilator on the top netlist with the tile netlist
linked in sixteen times, each tile at its own activity, in sta with the
kit's Liberty at TT. The split comes from ``make own-power-split`` on the
same files. The activity is that of a zero-delay netlist run, so glitches
are left out of every figure here.

1. Release 1.1, before any change
=================================

Runs tile-route-j and top-route-af rebuilt release 1.1 (commit 0ded9fe)
from its committed files on this machine. The split below was computed on
their databases after the clock tree (``7_cts.odb`` of both levels, views
by ``make own-placed-views OWN_PLACED_STAGE=7_cts``: the placed netlists
with estimated parasitics), which is where the changes of section 2 were
judged. ``power_corners`` there gave 151.15, 179.09 and 236.99 mW at SS,
TT and FF; release 1.1's routed build had given 151.03, 178.82 and
237.21 mW.

Per tile unit, the sum of the sixteen tiles at TT (a logic cell counted
with the first unit, in pipeline order, whose flops it feeds):

.. list-table::
   :header-rows: 1

   * - Tile group
     - Flops
     - Logic
     - Total
     - Share of the macro
   * - Weighted sum (Booth digits of the weights, products, carry-save
       tree)
     - 16.92
     - 40.05
     - 56.98
     - 31.8%
   * - Blend (held level 0, blend multiplier)
     - 9.15
     - 21.14
     - 30.28
     - 16.9%
   * - Clock network (stage gates, tree buffers), flops' clock pins
       counted with the flops
     -
     -
     - 30.20
     - 16.9%
   * - Unpack (texel decode, depth compare, shared exponent)
     - 6.27
     - 8.32
     - 14.59
     - 8.1%
   * - Accumulator
     - 4.15
     - 4.45
     - 8.60
     - 4.8%
   * - Rounding
     - 2.46
     - 5.07
     - 7.53
     - 4.2%
   * - Lane control (stage valid bits, footprint flags, gate enables)
     - 2.63
     - 0.68
     - 3.31
     - 1.8%
   * - Result FIFO
     - 2.00
     - 0.92
     - 2.92
     - 1.6%
   * - Cells that feed no flop or output (taps, tie cells)
     -
     -
     - 1.25
     - 0.7%
   * - All tiles
     -
     -
     - 155.66
     - 86.9%

The tile has no input register: the texel and weight pins are registered
after their decode, so the texel input registers are the unpack unit's
cycle-3 flops and the weight input registers the weighted sum's Booth
digit flops (both in the flops column above).

Per lane channel (four tiles each): channel 0 39.97, channel 1 38.25,
channel 2 38.27, channel 3 39.16 mW. The channels differ little, although
a D32F sample, 3 in 8 of the workload's samples, uses only channel 0's
texels: channels 1 to 3 took the sample's 32-bit depth texels on their
pins and decoded them, and channels 1 and 2 multiplied them by the
weights, for a result of 0, 0 and 1.0 whatever the texels were.

Per top region: slice flops 10.67 (input and operand registers), slice
logic 3.92, clock network 5.68, sampler table 0.16, control 0.07, other
cells (port and repair buffers) 2.95; top total 23.45 mW.

Where the split points:

- The weighted sum and the blend take 49% of the macro. Their data are
  used in most cycles, but not all: a trilinear sample's level 0 makes no
  term, and its blend rows and term are loaded all the same; a bilinear
  sample's term is its sum, which still passes the blend multiplier as
  256 x S; and a D32F sample's channels 1 and 2 multiply texels that
  their lane drops.
- The slices' operand registers load every field for every lane, though a
  D32F sample's channels 1 to 3 use no texel, channels 1 and 2 no weight,
  and only channel 0 of a D32F sample with compare set uses the depth
  reference. The four depth compares of every tile decode every texel in
  every format.
- The clock network (17%) is already gated per stage by the valid bits;
  at the workload's full rate those gates are mostly open.
