.. ===========================================================================
.. spares.rst: spare cells at both levels, ahead of release 1.3
.. ===========================================================================

===========================
Matsu-TFU spare cells
===========================

This record holds the first builds with spare cells (Matsu-TFU
specification, section 12), which lead to release 1.3. Every run below
used 8 threads for the flow and 4 for sign-off. Tile runs began from
release 1.2's synthesis, which the spares do not change.

1. Tile
=======

1.1 Run tile-route-s
--------------------

The first tile with spares placed 11 clusters along the core's middle row,
286 cells and 23.9 um2, and routed clean in 2,939 s of detailed routing.
Sign-off failed on two causes.

- Each tie cell and its net had the same name, which Verilog cannot hold,
  so Yosys refused the netlist and ``equiv``, ``rtl``, ``structure``,
  ``crossings``, ``gatesim``, ``power`` and ``ir`` could not run. The
  parasitics check then missed 127 tie nets. The nets are now named after
  the gate with ``_tied`` appended.
- ``electrical`` failed at FF on 27 pins of one net: a BUFx10
  (``place725``) drove 110 loads and gave 327.0 ps of slew against 320 ps
  (314.8 ps at SS). The global-route estimate, repaired with a 25% slew
  margin, had passed it. Repair at placement now holds a fanout of 64,
  for the flow alone.

.. code-block:: text

    ERROR equiv  ... final.v:87957: ERROR: Cannot add cell `\spare_0_aoi21_tie'
                 because a signal with the same name was already created
    FAIL  electrical  fail slew/func/FF: 27 pins over; worst _28631_/A 0.327 ns (at most 0.32)

1.2 Run tile-route-t
--------------------

With both fixes the tile routed clean and its flow's extraction reads
+16.2 ps of setup at SS and +6.8 ps of hold at FF, against +7.5 and
+6.4 ps on run tile-route-s. The fanout limit added about 9 um2 of
buffers. The logic fills 61.9% of the core and the utilization with
spares, taps and tie cells is 62.7%. The own check ``spares`` passes on
the routed tile, the worst distance to a spare being 22.6 um (an
``inv_small``). The spare list of this run is the committed
``views/tfu_lane_spares.txt``.

Sign-off of run tile-route-t gives ``SIGNOFF PASS tfu_lane: 28 passed``
(setup +17.7 ps at SS, hold +6.8 ps at FF, ``power_mw`` 9.459 mW against
release 1.2's 9.404 mW). ``make own-spares-probe`` on it fails the check,
as it must, once with cluster 0 removed (27 failures) and once with the
input A of ``spare_0_nand2`` cut from its tie (1 failure).

The figures of the two runs are compared below.

============================ ============== ==============
Figure                       tile-route-s   tile-route-t
============================ ============== ==============
Cells                        20,451         20,493
Cell area, um2               2,770.6        2,779.4
Setup at SS, flow, ps        +7.5           +16.2
Hold at FF, flow, ps         +6.4           +6.8
Detailed route, s            2,939          3,133
============================ ============== ==============

2. Top
======

2.1 Run top-place-az
--------------------

The top was placed on tile-route-s's views in a scratch folder, with the
logic clusters made at global placement and the channels' and east
strip's buffer clusters at the end of placement, once their buffers
stood there. The own check ``spares`` found two faults of that first
version, both fixed before run top-route-az.

- The north band had 8 cells at global placement and took 2 clusters.
  The port buffers of its pins came later, and about 120 of them lay
  beyond 25 um of a spare (186 um at worst). The north pins now count as
  cells of the band, which takes 7 clusters.
- A buffer cluster of the control's channel had its centre in the
  control's fence and joined the fence at legalisation. A buffer centre
  in a fence now moves along its channel to 2 um past the fence's end.

After the fixes the top holds 33 logic and 61 buffer clusters, 1,346
cells and 101.1 um2, 3.0% of its cell area, and the check passes at
placement with 22.0 um at worst.

2.2 Run top-grt-ax
------------------

The top of the first version, on tile-route-s's views, reached global
routing with 3 of overflow on M3 in one gcell at x = 23.9 um, y = 180.7 um,
where the slice logic beside a tile's operand pins meets the tile's edge,
and the flow stopped there. Setup read -36.2 ps at SS on the global
route's estimate, as release 1.2's global route had (-49.4 ps).

2.3 Run top-route-az
--------------------

The top with both fixes, on tile-route-t's views, was built from global
placement to its views. Its figures by stage are below, from the flow's
own estimates and extraction (sign-off has not been run on it).

============== ============ ============ ==========================================
Stage          Setup at SS  Hold at FF   Note
============== ============ ============ ==========================================
place          -0.1         +10.3        33 logic and 61 buffer clusters
grt            -44.4        -3.8         1 of overflow on M3, x = 23.9 um,
                                         y = 257.1 um, beside tile 6's operand pins
route          n/a          n/a          2,458 s, 0 violations; repair 0 markers
eco (before)   -21.3        -4.4         on its own extraction
eco            +6.5         +7.1         243 swaps to SLVT, 22 hold buffers
final          +6.2         +8.2         23,402 cells, 4.1% SLVT
============== ============ ============ ==========================================

The global route's overflow sat in the gcell that straddles the west
strip's edge, where M3 over the tile is obstructed and the slice's wires
reach the tile's operand pins, as in run top-grt-ax at tile 8. The flow
stopped there, was allowed 1 of overflow, and the detailed router routed
the macro clean. The flow now allows 1.

The first ECO crashed (signal 11) once its hold round had ended. The
setup slack of each hold endpoint was read by a path search inside the
loop over the hold search's path ends, which freed them. The endpoints'
pins are now kept and their setup read after the loop. With the aims of
+5 ps, the swaps took setup from -21.3 to +6.5 ps and left 22 hold
endpoints within 8 ps for buffers, none of them held back by the 25 ps
setup rule.

The own check ``spares`` passes on the routed top: 94 clusters, 1,346
cells, 101.1 um2 or 2.7% of 3,786 um2 of cells, the control's flop
clocked through ``clk_control_branch`` and every spare flop in a chain,
the worst distance 21.8 um. One spare flop was sized up to SDFHx2 by
repair, which keeps it a scan flop. The spare list of this run is the
committed ``views/matsu_tfu_spares.txt``. ``make views`` on this run wrote
the macro's LEF byte for byte as release 1.1's and the same pin order.

3. Trial change on the tile
===========================

The trial (``eco/trial_tile.tcl``) puts the inverters ``inv_small`` and
``inv_large`` of cluster 5 ahead of one load of a two-pin net within 10 um
of them, with at least 150 ps of setup and 50 ps of hold there. On run
tile-route-s it took net ``_08823_`` to ``_30994_/C`` (172.4 ps of setup,
138.1 ps of hold). The detailed router does not route the change alone:
its first pass went over the whole tile, found 139 markers and took
13 minutes, and it ended clean after 2,758 s. A first version left the
tie nets' wires on the inverters' inputs, which the router also had to
clear.

On run tile-route-t the same net was chosen (175.9 ps of setup, 139.9 ps
of hold). The router stopped with DRT-1231 on
``fifo_unit.g_slot[0].word[1]$_DFF_P_/D``, a pin that the change did not
touch, so the trial now runs again with that pin's net rerouted, as the
top's route repair does. The second try stopped the same way on
``fifo_unit.g_slot[13].word[0]$_DFF_P_/D``, and the third had not
finished when this was written, and the trial's sign-off with its ``[frozen]`` table has not been
run. No trial at the top has been written yet.

4. Parasitics read once
=======================

The own checks ``flat_timing`` and ``clock_tree`` now read each
parasitics file once, after the SDC, and take the registers at the mean
clock arrival from a session of their own. On run tile-route-t's sign-off
netlist and SS parasitics, the tile scope of ``clock_tree`` gave the same
early and late arrival at all 2,085 flops, to the 0.01 ps of its table,
as the script of release 1.2, which read the parasitics before and after
the SDC. The reference register was ``sum_unit.rows_5[0][13]$_DFF_P_``.
The top and flat scopes, ``flat_timing`` and the probes with a tile's file
read twice have not been run yet, because no routed top with spares has
been signed off.
