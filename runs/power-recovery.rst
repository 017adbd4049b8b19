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

On the routed databases of the same runs, with the flow's extracted
parasitics of both levels in place of the estimates, ``power_corners``
gave 151.03, 178.82 and 237.21 mW, release 1.1's figures to the
hundredth, and the split moved by less than 0.7 mW in any group (weighted
sum 56.98, blend 30.48, tile clock network 29.51, unpack 14.79, top slices
14.72 mW).

2. Changes, each judged on its own netlist
==========================================

Each change was simulated again on its own netlists over the same
workload, since a new enable or clock gate has no activity in release
1.1's simulation, and judged after the clock tree (``7_cts.odb``, views
with estimated parasitics), where the new clock gates have their tree.
The runs' power is at TT in mW. The tile's netlist is one for all sixteen
tiles and its ports did not change, so the tile changes were judged with
the top of run top-cts-ag.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Runs judged
     - Macro
     - Tiles
     - Top
     - Groups that moved
   * - 0ded9fe
     - Release 1.1
     - tile-route-j, top-route-af (after the tree)
     - 179.09
     - 155.66
     - 23.45
     -
   * - 98d37f8
     - Slice operand fields behind their own clock gates: a D32F
       sample's channels 1 to 3 keep their texels, 1 and 2 their
       weights; the depth reference loads for channel 0 of a D32F
       compare only
     - tile-route-j, top-cts-ag
     - 168.16
     - 147.45
     - 20.71
     - channels 1 to 3 of the tiles, slice flops
   * - 9cc2f21
     - Blend rows and term load only for a footprint that makes a term;
       the depth compares see the texels only in compare mode
     - tile-cts-k, top-cts-ag
     - 162.71
     - 141.91
     - 20.80
     - blend 30.28 to 25.58, unpack logic 8.32 to 5.40
   * - e917a1a
     - A bilinear footprint's term passes the blend in its own register;
       the multiplier's level weight is zero unless the footprint blends
     - tile-route-l, top-cts-ag
     - 159.87
     - 139.14
     - 20.73
     - blend 25.58 to 23.64

After the three changes the estimate is 159.87 mW at TT, 10.7% below
release 1.1's 179.09 mW on the same footing, and 10.6% below its routed
178.82 mW. SS and FF went from 151.15 and 236.99 mW to 136.02 and
211.55 mW. The weighted sum went from 56.98 to 51.43 mW, the tile clock
network from 30.20 to 28.81 mW, and leakage rose from 0.645 to
0.698 mW.

Costs and side effects read on those runs:

- Tile (run tile-route-l against tile-route-j): 20,168 cells and
  2,746.9 um2 against 19,982 and 2,733.9 um2; setup +20.7 ps at SS and
  hold +5.7 ps at FF after routing, against +25.4 and +2.9 ps.
- Top (run top-cts-ag against top-route-af after the tree): the new
  gated branches raised the west strip's mean clock arrival, the tiles
  were padded to it (7 pads, their spread at SS 28.4 ps against 7.2 ps),
  and hold repair left 23,930 cells and 3,877.5 um2 against 22,598 and
  3,709.1 um2. The top's other cells (port and repair buffers) rose from
  2.95 to 3.17 mW. Setup after the tree was -29.7 ps against -30.7 ps.
- The blend's remaining 23.6 mW is mostly the alignment shifter and Booth
  selects, which still follow the weighted sum's output every cycle; they
  were not isolated, since that puts a gate on the path from the sum's
  register to the blend's rows.
- A candidate tile build (run tile-route-k, before commit 8c31395) gave
  a balance buffer the name of another's net, and Verilator refused the
  netlist; the flow's names were made distinct in commit 8c31395 and the
  tile's clock tree was run again (tile-cts-k).

3. First build of release 1.2 (commit e917a1a)
==============================================

``make signoff`` ran in a fresh clone of commit e917a1a with an empty
build folder, at the default thread counts, from 20:46.

- The tile (run tile-route-m) came out as run tile-route-l: setup
  +20.7 ps at SS and hold +5.7 ps at FF after routing, 20,168 cells. Its
  sign-off gave ``SIGNOFF FAIL tfu_lane: 24 passed; failed: electrical``:

  ::

      fail slew/func/FF: 3 pins over; worst _31332_/A 0.3203 ns (at most 0.32), _31230_/A1 0.3201 ns (at most 0.32)

  The three pins are loads of ``net624``, a net of 48 loads behind the
  placement's buffer ``place624``; the global-route estimate had it under
  the FF library's 320 ps limit, and its routed wires took it 0.3 ps
  over. The tile's ``repair_design`` after global routing now keeps slews
  10% below their limits (``flow/scripts/tile_grt.tcl``).
- The top (run top-grt-ah) stopped at global routing with 13 of overflow
  (the flow allows none), the bottleneck on M5 at (140.8, 208.1) um, in
  the channel between tiles 7 and 8 where the control's fence stands; the
  guides there are mostly the control's own nets, as in run top-route-af,
  whose global route had none. The reset net from
  ``u_control/rst_stage1_n`` to the tiles lost its route to tile 8's pin,
  which gave the worst setup estimate (-444.0 ps). After the tree the top
  had 23,872 cells against 22,598 in run top-route-af. 3,187 of its hold
  buffers sit on scan paths (2,429 in run top-route-af): the chains are
  stitched by place, and the slices' new gated branches put more of their
  links between flops of different branches.
- Nothing after the top's global route ran; the top's sign-off and the
  own checks failed for want of its database. Release 1.2 was not made.

4. Repairs after the first build
================================

Each repair below was run from the stage that it changed, in folders of
their own, with the top built to global routing on the tile's new views.

- Run tile-route-n, with a 10% slew margin at the tile's global route:
  no cell changed. On the global-route estimate the worst load of
  ``net624`` had 267 ps at FF, under the margin's 288 ps, with 88 ps of
  wire from its driver; routed, sign-off read 320.3 ps. Its top (run
  top-grt-ai) came out as run top-grt-ah.
- The tile had grown: ``tile_floorplan.tcl`` sized it from its cell area
  at 58% utilization, and the changes' 186 cells more made it 195.102 um
  wide against release 1.1's 194.4 um. The top's outline follows the
  tile's width, so that build would have widened the macro by 0.7 um and
  failed the ``rebuilt`` check of the macro's LEF. The tile's width is now
  held at 194.4 um (``TILE_WIDTH`` in ``flow/flow.mk``), which the cells
  fill to 62.0%.
- Run top-grt-aj stitched the top's scan chains in runs of one clock net
  (one clock gate's branch): the hold buffers straight on SI pins fell
  from 792 to 104 and the top had 23,172 cells after the tree against
  23,872, but global routing still left 16 of overflow at the same
  bottleneck as run top-grt-ah.
- Run tile-route-o (width held, slew margin 25%): setup +16.2 ps and hold
  +3.8 ps after routing, 20,137 cells. ``signoff run signoff/tfu_lane.toml
  --only electrical,slack,routing`` on it: ``PASS electrical 13 of 13``,
  ``PASS slack 30 of 30`` (setup +10.8 ps, hold +7.1 ps), ``PASS routing
  6 of 6``. The tile's full sign-off was not run on it.
- Run top-grt-ak, on run tile-route-o's views with the chains by clock
  branch: 1 of overflow on M3 at about (140.2, 207.5) um, again in the
  control's channel between tiles 7 and 8; setup -75.5 ps on the global
  route estimate, and hold -6.9 ps at FF after the tree, where one tile's
  clock pin arrived at 491.3 ps against 517.0 to 521.8 ps for the others
  (30.5 ps of spread at SS, against 7.2 ps in run top-route-af). Its
  detailed routing was not run.

- Run top-grt-al, run top-grt-ak with every tile padded alike (one pad
  each, for shortfalls of 3.9 to 11.1 ps, mean 9.2 ps): the tiles'
  registers spread over 8.1 ps at SS, against 30.0 ps. Nothing else moved:
  23,184 cells, hold -6.9 ps at FF after the tree, and the same 1 of
  overflow. The router's log names the net that lost its route: the reset
  from ``u_control`` to tile 8's ``rst_n`` pin (M5, x = 119.4 um on the
  tile's north edge), and the global-route estimate's worst setup paths
  (-75.5 ps from ``rst_n`` to ``u_control/tex_ready``, -56.8 ps from
  ``res_ready`` to tile 0) run through the same channel. The cells in the
  channel around the bottleneck (x 130 to 150 um, above tile 8) are those
  of run top-route-af, 82 of the control's and the same clock cells, with
  the same area to 0.03%.

Open for release 1.2: the control channel's congestion at global routing
(13 to 16 of overflow with the wide tile, 1 with the tile held at
194.4 um) and the tiles' clock spread that the new gated branches bring
through the tree's padding (repaired at run top-grt-al). The congestion
was not looked at further in this pass: no congestion map or layout
picture of runs top-grt-ak or top-grt-al was read, and the hold repair
after the tree (-6.9 ps at FF) was not traced. Once the top
routes, ``make signoff`` from a clean checkout decides release 1.2; the
power figures of section 2 are estimates after the clock tree until then.

5. The control's channel (runs top-grt-am to top-grt-ap)
========================================================

Each run below was built from the top's global placement on run
tile-route-o's views, at 4 threads; the router's guides were written in
a session of its own on the run's ``7_cts.odb`` (same script, same
settings) and read per gcell (0.57 um square).

- The router's bottleneck ``(3, 246, 364)`` of runs top-grt-ak and
  top-grt-al is the gcell at x 140.2 um, y 207.5 um. Its layer index
  counts from M1 as 0: in the gcell of run top-grt-ao's bottleneck
  ``(3, 247, 366)`` 13 nets have M4 guides, for about 11 M4 tracks less
  the 10% adjustment, against 8 nets on M3's 15. Section 4 read the index
  as M3; it is M4, the channel's horizontal layer.
- The channel between tiles 7 and 8 is 2.43 um tall, with the control's
  fence (40 x 1.9 um) east of the clock root. Its cells are those of
  run top-route-af (172 cells between x 100 and 220 um, 28.1 um2, in both
  builds), and M3 to M6 lose a 0.5 um column to the grid's via stacks
  every 5.4 um. The guides in the crowded gcells are the control's own
  nets and ten of its nets buffered by placement (``gain4590`` to
  ``gain4599``), each with a scan input among its loads.
- The cause is the control's scan links. The top's chains take each
  clock net's flops in a run, by height: the control's 29 flops share
  their clock net with flops of the west strip, so they were taken by
  height within a fence 2 um tall, in no order along it. Their links ran
  back and forth across the channel, 351 um in x for 29 flops (run
  top-grt-am; 314 um in run top-route-af, whose global route had no
  overflow).
- Run top-grt-am padded the control's cells by two sites each side
  (``set_placement_padding`` in every session). Global placement ignored
  the padding (the control's cells spread over x 131.7 to 170.3 um as
  before); legalisation moved them a little, and the global route had no
  overflow. Its worst setup estimate was -69.0 ps, from ``rst_n`` to
  ``u_control/tex_ready``: the guides of that branch of ``rst_n`` (103 um
  from its buffer in the channel above tile 4 down to the control) run
  99 um east on M4, 104 um down the east strip on M3 and 90 um back west
  on M6, 51 fF and 151 ps of wire at SS. In run top-route-af the same
  branch crossed the tiles on M7 (19 fF). Hold -0.8 ps at FF.
- The same database routed again with the router's timing-driven mode
  (``-critical_nets_percentage`` 2, 5 and 10, in sessions of their own):
  3 of overflow at the same place each time (gcell (140.8, 208.6) um,
  M4); the ``rst_n`` branch crossed on M7 at 5% (19.5 fF, +110 ps on the
  path).
- Run top-grt-an (chains by run along a run's longer extent, keyed by
  clock net alone) was stopped at the clock tree: its chains were those
  of run top-grt-am, since the control's flops still formed one run with
  the west strip's.
- Run top-grt-ao (padding, timing-driven routing at 2%, the chains of run
  top-grt-am): 3 of overflow at the same gcell, setup -57.9 ps.
- Run top-grt-ap (commit 73d5d87, without padding): runs keyed by clock
  net and fence, each taken along its longer extent, so the control's
  flops run west to east (25 um of links within the fence, 134 um with
  the link from the west strip), and timing-driven routing at 2%. No
  overflow (the bottleneck moved to the column's west edge at y 45.6 um),
  setup -58.0 ps and hold +3.1 ps on the global-route estimate, 23,178
  cells; the ``rst_n`` branch crosses on M7 (19.5 fF, +91.4 ps on the path,
  measured in a session of its own). The worst paths are ``res_ready`` to
  the far tiles (-58.0 ps, where release 1.1's build had -49.4 ps at this
  stage) and the slices' ``frac_u`` fields (-24.2 ps, against -28.4 ps).
- CUGR leaves tile 8's ``rst_n`` pin (M5, in the gcell of the buffer
  ``wire5052`` above it) without a route in every run (EST-0026), as it
  did in run top-route-af, whose detailed route joined it.

The top was not routed in any of these runs. Release 1.2's build (section
6) is the first to route the top at the new RTL.

6. Release 1.2's build (runs tile-route-p and top-route-aq)
===========================================================

``make signoff`` ran in a fresh clone (``/work/rel12``, next to the
locked limits, so that ``lock`` compared them) with an empty build folder.
The build was carried across three commits of the branch, each stage
redone only where its inputs' content changed:

- At commit ed907fd the tile was built from synthesis to its views
  (``make tile-gds tile-abstract TILE_THREADS=8``), run tile-route-p. Its
  LEF, Liberty and netlist are byte for byte those of run tile-route-o,
  built in another folder from the same commit (the SPEF differs in its
  date line alone).
- At commit 73d5d87 (the top's chains and timing-driven global route of
  section 5) ``make signoff`` built the top, run top-route-aq, on 8
  threads: global route with no overflow, setup -58.0 ps and hold
  +3.1 ps on its estimate, the same figures and cell count as run
  top-grt-ap on 4 threads; detailed route with 1 marker left, which
  ``route_fix`` cleared (0 markers once its blockages went). The ECO
  stopped on ODB-0368: the threshold swap reached the far buffers of the
  ``res_ready`` spines, which are dont_touch (setup -19.2 ps and hold
  -4.5 ps before the ECO).
- At commit 1c8f8b8 (swaps reach dont_touch cells, which keep the mark)
  ``make signoff`` ran again on the same folder: the tile's stages stood,
  the top restarted at its ECO (198 threshold swaps, 6 hold buffers;
  setup +0.5 ps and hold +3.4 ps on the flow's extraction), and the rest
  ran through.

Sign-off, from that ``make signoff`` (``runs/signoff.csv`` holds its
figures):

- ``SIGNOFF PASS tfu_lane: 26 passed``: setup +10.8 ps at SS, hold
  +7.1 ps at FF, drop 0.31%, 20,137 cells, ``power_mw`` 9.404 mW (10.02 mW
  in release 1.1).
- ``SIGNOFF PASS matsu_tfu: 30 passed``, ``rebuilt`` among them (release
  1.1's LEF and pin order): setup +0.5 ps at SS, hold +3.6 ps at FF, drop
  1.63%, port skew 40.8 ps, 23,184 cells, ``power_mw`` 171.08 mW against
  release 1.1's 183.63 mW (-6.8%; sixteen copies of lane 0 at 9.404 mW and
  the top's cells).
- ``signoff run signoff/tfu_lane.toml --release --out build/release_tile``:
  ``SIGNOFF PASS tfu_lane: 27 passed``; ``signoff run
  signoff/matsu_tfu.toml --release --out build/release_top``, beside the
  own checks: ``SIGNOFF PASS matsu_tfu: 31 passed``, with the same
  figures.

Own checks (``make own-checks`` within ``make signoff``): ``slvt_share``
(tile 8.1%, top 4.6%, flat 7.9%), ``outline`` (224.64 x 424.71 um, as
release 1.1), ``x_after_reset``, ``scan_shift`` (56 chains of 85 to 731
flops), ``liberty_views`` (0.7 ps at SS, TT and FF), ``ir_spread`` (1.00%
on VDD, 1.61% on VSS), ``array`` and ``power_corners`` pass;
``clock_tree`` and ``flat_timing`` fail.

``power_corners`` on the routed netlists and sign-off's parasitics (each
tile at its own activity, the bench's workload):

====== ======== ======== ========= =========== ======= ========
Corner Total    Tiles    Top cells Top's clock Leakage Current
====== ======== ======== ========= =========== ======= ========
SS     135.58   118.28   17.31     4.24        5.910   215.2 mA
TT     159.16   138.47   20.69     5.30        0.725   227.4 mA
FF     211.04   183.95   27.08     7.09        0.425   274.1 mA
====== ======== ======== ========= =========== ======= ========

At TT that is 11.0% below release 1.1's routed 178.82 mW (151.03 and
237.21 mW at SS and FF: 10.2% and 11.0% below), which meets the 10% aim
on a routed build; the estimate after the tree (section 2) was 159.87 mW.
The tiles take 8.01 to 9.41 mW each (9.51 to 10.02 mW in release 1.1).

The split of that TT figure (``make own-power-split`` on the same files;
release 1.1's split of section 1 beside it, in mW): weighted sum 51.49
(56.98), tile clock network 27.74 (30.20), blend 23.80 (30.28), unpack
11.98 (14.6), accumulator 8.41 (8.6), rounding 7.28 (7.5), lane control 3.37
(3.3), result FIFO 2.97 (2.9), tile cells reached by no flop or output
1.43; the top's slices 12.15 (14.6), the top's clock 5.30 (5.7), the
rest of the top 3.27. Per channel 37.46, 32.48, 32.50 and 36.02 mW.

``clock_tree`` fails on three of its limits (table below, at SS from its
report; run top-route-ae is release 1.1's build), so release 1.2 is not
made from this build.

=================================== ============ ============= ===========
Figure                              Limit        top-route-aq  top-route-ae
=================================== ============ ============= ===========
Trunk to the tile pins              285 ps       305.6 ps      258.6 ps
Port registers from the mean (flat) 30 ps        48.4 ps       27.3 ps
Views' rising clock paths, off flat 1 ps         9.51 ps       0.01 ps
=================================== ============ ============= ===========

The register farthest from the mean is ``u_control/pop_delayed``; the
views differ from flat timing where a tile's register sets the latest
rising arrival (555.7 ps flat), which the views' session times a little
early, a known weak point of the views that release 1.1 met only on the
falling edge (integration notes, section 12).

The cause is the top's tree after the slices' gated operand fields
(commit 98d37f8). At the tree (``cts_balanced``, SS, estimate) the
strip's registers spread over 60.9 ps around a mean of 512.5 ps, against
42.6 ps and 499.9 ps in run top-route-af; its latest branch (540.1 ps)
stands 20 ps above the tiles' target. The tiles, padded to the strip's
mean and 20 ps, came 9.2 ps short and took one pad each, which on a
tile's clock pin costs 32.4 ps, not the 17 ps that the balance assumes
(tiles' registers 511.8 to 544.2 ps); the control's branch took its 7
pads as before. Routed, the tiles' registers stood at 502.1 ps, the
control's at 455.0 ps and the strip's mean at 476.9 ps (463.0, 437.6 and
454.9 ps in run top-route-af).

The own check ``flat_timing`` fails as well: flat timing at SS (both
netlists, sign-off's parasitics) gives setup -19.5 ps, from ``res_ready``
to ``g_lane[0].u_lane/fifo_unit.head[23]``, where sign-off on the tile's
views gives +0.5 ps; every tile's longest clock path is 21.6 ps longer
flat than in its view. The tiles' pads are the cause: each is a BUFx2
(``clk_pad_*``) driving the tile's clock pin, which it reaches with 48 to
55 ps of slew, where the leaf buffers (BUFx12f) gave about 7 ps and the
views were written; the tile's own tree then runs slower than its views
say. Release 1.1's tiles had no pad.

Run top-grt-ar tried the smallest repair, on run top-grt-ap's placement:
the tiles' pads counted at 32 ps each, so the tiles took none (registers
at 511.8 ps at the tree, their spread 7.2 ps). It stopped at global
route: 4 of overflow, and setup -93.8 ps on the estimate, from
``res_ready`` to the far tiles, which the later tile clock had covered.
Run top-grt-as kept one pad a tile but made it a BUFx12f, on 8 threads
from the global placement: a pad then costs 15.6 ps at the tile pin
(tiles' registers at 527.4 ps at the tree, spread 7.3 ps), and the global
route left 4 of overflow (bottleneck M6 at (90.6, 180.7) um, the channel
between tiles 8 and 9) with setup -79.3 ps from ``res_ready``. Neither
change was committed. The tree needs balancing as a whole: the
strip's new gated branches raise the mean arrival from which the port
delays count, the trunk budget bounds how late the tiles may be, and
``res_ready`` needs them late; a tile's pad, if any, must drive its clock
pin with the slew at which its views were written.

7. The top's tree balanced again (runs top-grt-at to top-grt-aw)
=================================================================

Figures in this section are at SS. The arrivals at the tree are
``report_clocks`` of the clock tree stage (placement estimate, clock wires
as M5) and of global route (the router's parasitics); the routed ones are
the flow's final report.

Where res_ready's margin comes from. The SDC counts res_ready's input delay
from the top register nearest the top's mean arrival; the signoff helper
leaves the tiles out of that mean, since they are macros, and res_ready's
paths end in the tiles. A timing session on run top-route-aq's routed
database (the flow's extraction, the tile's SS view, the top's SDC in func
mode) gives res_ready +8.13 ps at tile 0: the reference register's clock at
512.3 ps, tile 0's pin at 285.3 ps behind its pad, and 150.3 ps from the
port to the tile pin, the last 105 ps through the far spine buffer, which
drove tiles 0 to 3 from the pin of tile 4 (92 ps of slew at tile 0). The
same session on release 1.1 as rebuilt in run top-route-af gives +12.68 ps,
with the reference at 489.1 ps, tile 15's pin at 244.6 ps and 130.6 ps from
the port to the pin.

The register groups of run top-route-aq's tree (estimate, its
``7_cts.odb``): the four input gates' 324 registers each at 533 to 541 ps,
every other group of the slices at 484 to 515 ps, the control at 495.0 ps,
the tiles' registers at 542 to 550 ps behind their pads (511.8 ps without).
The input gates are the slices' deepest branches: a leaf of the tap's tree
drives the gate, and three levels of the tool's tree lie below it.

From the tree to the routed build, the tiles' registers against the strip's
mean moved from +15.4 to -12.4 ps at global route and +8.1 ps routed in run
top-route-af, and from +31.7 to +4.3 and +25.2 ps in run top-route-aq: the
global route reads the tiles some 27 ps early against the routed build, and
the routed build reads them about 7 ps earlier than the tree's estimate.

Changes, each run from run top-route-aq's placement (global placement
again at the thread count named):

- The tiles take no pads: each tile's clock pin is driven by its leaf
  buffer, at the slew with which its views were written.
- A gate of the slices whose registers stand 15 ps or more after the
  target moves up one level of the tap's tree, where they still stand at or
  after the target. The input gates came to 513 to 518 ps, and two lane
  operand gates to 492 ps.
- The res_ready spines feed each group of four tiles from a buffer midway
  between its pins (within 40 um of them).

=========== ============================== ========== ========== ========== ========
Run         Change                         Strip at   Tiles at   res_ready  Hold
                                           the tree   the tree   at global  at FF
                                                                 route
=========== ============================== ========== ========== ========== ========
top-grt-at  the three changes above        506.3/36.1 511.8      -73.8      +0.1
top-grt-au  a repeater halfway to the      506.3/36.1 511.8      -65.4      +0.2
            farther group
top-grt-av  au, the strip's target 35 ps   498.5/54.4 511.8      -60.6      -7.3
            short of the tiles
top-grt-aw  au, spine buffers SLVT         506.3/36.1 511.8      -49.3      +0.2
            (commit e12774b)
top-grt-ap  release 1.2's first build      512.5/60.9 544.2      -58.0      +3.1
=========== ============================== ========== ========== ========== ========

The strip's figures are its mean and spread in ps, the tiles' their mean.
No run left overflow.

- Run top-grt-at drove the farther group's buffer straight from the port's
  buffer, 155 um away: at global route 125 ps from the port buffer's output
  to that buffer's output, with the long wire's slew at its input, and
  180.5 ps from the port to tile 3's pin, no less than run top-route-aq's
  179.7 ps. A repeater halfway (run top-grt-au) took it to 172.7 ps.
- Run top-grt-av padded the strip to 35 ps short of the tiles, the control
  to 20 ps short as before. It moved 24 gates up a level instead of 6 and
  set them some 40 ps before the input gates: global route read 7.3 ps of
  hold missed at FF, 878 more cells, and the enable check of the input
  gates from ``tex_valid`` 39.1 ps short (+7.2 ps in run top-grt-au), for
  4.8 ps more on res_ready. It was not kept.
- SLVT buffers on the spines (run top-grt-aw) gave 16.4 ps on res_ready at
  the tree and at global route.

At global route run top-grt-aw reads res_ready 8.7 ps better than run
top-route-aq did. The worst setup path there (-56.8 ps) runs from
``scan_in[28]`` to tile 9's scan input, a shift path that the flow times at
the core clock with the scan enable free and that sign-off's modes do not
time at that period (func holds the enable low, shift runs at 4 ns).

8. Release 1.2's build (runs tile-route-q and top-route-ax)
===========================================================

A fresh clone at commit e12774b, with an empty build folder, ran
``make signoff`` (``SIGNOFF_THREADS=8``):

- The tile (run tile-route-q) came out as run tile-route-p, with the same
  sign-off figures: setup +10.8 ps at SS, hold +7.1 ps at FF, 20,137
  cells, ``power_mw`` 9.404 mW.
- The top's global route gave run top-grt-aw's figures on 8 threads as
  on 6 (setup -56.8 ps, hold +0.2 ps, no overflow, 22,000 cells). The
  detailed route left 2 markers, M6 shorts of ``op_texel[1798]`` and
  ``op_texel[1729]`` at the west edges of tiles 14 and 13. The route
  repair destroyed those two nets' wires and stopped in the router's
  first pass with DRT-1231: the pin
  ``g_sample[2].u_slice/g_lane[2].weight_operand[46]$_DFF_P_/D``, on a
  net that the repair had not touched, 90 um from the markers, had no
  access point. Nothing after it ran.

Commit e9b00d5 changed only the route repair (``top_route_fix.tcl`` and
its rule in ``top.mk``): a try that the router stops with DRT-1231 names
the pin, and the repair runs again from ``9_route.odb`` in a new session
with that pin's net rerouted too. ``make signoff`` then ran again in the
same clone at e9b00d5. The stages whose inputs' content had not changed
stood (the tile's, and the top's up to the detailed route); the top
restarted at the route repair:

- Route repair: the first try stopped on that pin as before; the second,
  with ``g_sample[2].u_slice/weight2[12]`` rerouted too, ended with 0
  markers, and the check in a session of its own left 0 markers once the
  repair's blockages went.
- ECO: from setup -22.2 ps and hold -2.8 ps on the flow's extraction, 203
  threshold swaps and one hold buffer, to setup +0.4 ps and hold
  +4.1 ps.

Sign-off, from that ``make signoff`` (``runs/signoff.csv`` holds its
figures):

- ``SIGNOFF PASS tfu_lane: 26 passed``, as in run tile-route-p.
- ``SIGNOFF PASS matsu_tfu: 30 passed``, ``rebuilt`` among them (release
  1.1's LEF and pin order): setup +0.4 ps at SS, hold +4.1 ps at FF, drop
  1.63% on VDD and 1.20% on VSS, port skew 20.4 ps, clock skew 43.6 ps,
  22,001 cells, cell area 3,680 um2 (3,801 in run top-route-aq),
  ``power_mw`` 170.69 mW against release 1.1's 183.63 mW (-7.0%).
- Mutants pass at both levels; the survivors are 13, 16, 19, 23 and 110
  at the tile and 22, 94 and 101 at the top (the numbering follows the
  RTL, which the recovery changed).
- ``signoff run signoff/tfu_lane.toml --release --out build/release_tile``:
  ``SIGNOFF PASS tfu_lane: 27 passed``. ``signoff run
  signoff/matsu_tfu.toml --release --out build/release_top``, beside the
  top's sign-off: ``SIGNOFF PASS matsu_tfu: 31 passed``.

Own checks of that ``make signoff`` at e9b00d5: ``slvt_share`` (tile 8.1%,
top 4.4%, flat 7.9%), ``outline`` (224.64 x 424.71 um), ``x_after_reset``,
``scan_shift`` (56 chains of 85 to 731 flops, 38,386 flops),
``flat_timing`` (flat setup +0.4 ps at SS, hold +4.1 ps at FF),
``ir_spread`` (1.00% on VDD, 1.47% on VSS) and ``array`` pass.
``clock_tree`` fails on one limit only: the trunk takes 273 ps (285 ps
budget), the port registers stand within 23 ps of the flat mean (30 ps),
but the early views' earliest rising clock tree path of ``clk`` is 3.55 ps
(SS), 4.41 ps (TT) and 4.55 ps (FF) off flat timing, against 1 ps. The
earliest flop on ``clk`` is now a tile's (``g_lane[15].u_lane``, 408.89 ps
flat at SS, within 2.5 ps of the strip's earliest), and the views' session,
which read the tiles' parasitics before the SDC, times the tiles' flops
some 6 ps early (the weak point of the integration notes, section 12).

Commit feab0b4 reads the SDC first and each parasitics file once. ``make
top-abstract views`` and the own checks ``clock_tree`` and
``liberty_views`` ran again on the same build at feab0b4
(``OWN_BUILD=build/own_checks_v2``):

- ``clock_tree`` passes: the views' clock tree paths agree with flat
  timing within 0.00 ps on both edges at SS, TT and FF (4.54 to 6.03 ps on
  the falling edge before).
- ``liberty_views`` fails: the arcs of ``scan_in[43]`` to ``scan_in[47]``
  to ``clk`` are up to 126.8 ps (SS), 122.9 ps (TT) and 117.6 ps (FF) off
  flat timing, against 10 ps. The ``liberty_views`` of ``make signoff``
  read the same new views (the abstract had finished before it started)
  and gave the same figures; it was not run on the views of e9b00d5. The
  cause was not found in this pass: with the SDC read before the
  parasitics, those scan inputs' arcs change, where the clock paths come
  right.

``power_corners`` had not finished when this record was written, and its
figure for this build is not given. So release 1.2 is not made from this
build: at e9b00d5 ``clock_tree`` fails, and at feab0b4 ``liberty_views``.
Release 1.1 stays the hand-off of record.

9. The views' parasitics and the own check ``liberty_views``
============================================================

A net that crosses a tile's edge (a tile's clock, scan and result pins)
is one net flat. OpenSTA's SPEF reader keeps one parasitic network for
it: a read of the top's file replaces that network with the top's part
alone, and a read of a tile's file by instance (``read_spef -path``) adds
the tile's part to it. A read by instance also adds to a tile net's
network from an earlier read, unless a timing update lies between the
two reads. This was read in OpenSTA's source (``SpefReader::dspfBegin``)
and seen in sta sessions on run top-route-ax's netlists and parasitics
at SS:

=========================================== ============ ===============
Reads                                       Slack to     Load of
                                            res_data     ``net977`` in
                                            [386]        ``g_lane[12]``
=========================================== ============ ===============
Top, then tiles, once after the constraints 259.04 ps    5.19 fF
Top, tiles; constraints; top, tiles again   215.57 ps    9.30 fF
Top, tiles; timed; top, tiles again         259.04 ps    5.19 fF
=========================================== ============ ===============

(no derates, clocks propagated, ``set_load 10`` on the outputs, output
delay 0). The path runs from a tile's result FIFO through a tile output
to the port, so the tiles' clock tree and wires are on it.

- The views' session until commit feab0b4 read the tiles' files, the
  top's, the SDC and the top's file again: the nets across the tiles'
  edges lost the tiles' parts. Its tiles' flops were then some 6 ps early
  at SS, which ``clock_tree`` saw (section 8).
- The own check ``liberty_views`` read the top's and the tiles' files,
  its constraints and the top's file again: its flat side lost the same
  parts. Against the views of release 1.1 and of run top-route-aq, which
  had lost them too, it passed (0.7 ps); against feab0b4's views, which
  keep both parts, it failed at 126.8 ps on the scan ports' arcs.
- Commit e664e11 read the tiles' files again as well after the
  constraints, with no timing update between: the tiles' wires counted
  twice, and the check failed at 46.1 ps on ``res_data`` (2,371 arcs off
  at SS).
- Commit 6d249ba reads each file once, after the constraints, the top's
  first. On run top-route-ax's views (feab0b4) the check passes at 0.7 ps
  worst at SS, TT and FF. Given the FF views at every corner, it fails
  (340.8 ps at SS, 124.9 ps at TT).

``flat_timing`` and ``clock_tree`` read every file before their SDC and
again after it. Their SDC computes the port delays from the mean clock
arrival, which times the design between the two reads. A session that
reads and times as ``flat_timing`` does gave the same worst setup
(+0.4 ps) and hold (+21.7 ps) at SS as one read alone, and the same wire
capacitance on 506 nets of ``g_lane[12]``. That rests on OpenSTA keeping
the first read's results for a timed net, not on a stated rule of the
tool, and is listed as a weak point.

Release 1.1's views were written in the old order, so their arcs through
nets across the tiles' edges lack the tiles' wires. On run top-route-ax,
the old flat side (which on earlier builds agreed with views of the old
order within 0.7 ps) gave the scan ports' setup arcs up to 126.8 ps shorter
at SS, and the result outputs' late clock-to-output up to 9 ps shorter,
than feab0b4's views, which keep both parts. Release 1.1's own views were
not timed against the new reference, so that figure is inferred for them,
not measured.

10. Release 1.2's build (runs tile-route-r and top-route-ay)
============================================================

A fresh clone of commit e664e11, with an empty build folder, ran ``make
signoff`` (``SIGNOFF_THREADS=8``) from start to end. Before its own checks
began, commit 6d249ba (the own check ``liberty_views`` of section 9, and
nothing that the flow reads) was pulled into the clone.

- The tile (run tile-route-r) came out as runs tile-route-p and
  tile-route-q: setup +10.8 ps at SS, hold +7.1 ps at FF, drop 0.31%,
  20,137 cells, ``power_mw`` 9.404 mW.
- The top (run top-route-ay) repeated run top-route-ax on 8 threads:
  detailed route 40 minutes with 2 markers; the route repair's first try
  stopped on DRT-1231 at the same pin, the second left 0 markers, and so
  did its check; the ECO made 203 threshold swaps and one hold buffer;
  the layout picture is byte for byte that of run top-route-ax.

Sign-off (``runs/signoff.csv``, unchanged from run top-route-ax):

- ``SIGNOFF PASS tfu_lane: 26 passed``; ``signoff run
  signoff/tfu_lane.toml --release -j 4 --out build/release_tile``:
  ``SIGNOFF PASS tfu_lane: 27 passed``.
- ``SIGNOFF PASS matsu_tfu: 30 passed``, ``rebuilt`` among them (release
  1.1's LEF and pin order): setup +0.4 ps at SS, hold +4.1 ps at FF, drop
  1.63% on VDD and 1.20% on VSS, port skew 20.4 ps, clock skew 43.6 ps,
  22,001 cells, cell area 3,680 um2, ``power_mw`` 170.69 mW (183.63 mW in
  release 1.1, -7.0%). ``signoff run signoff/matsu_tfu.toml --release -j 5
  --out build/release_top``, beside the sign-off: ``SIGNOFF PASS
  matsu_tfu: 31 passed``.
- Mutants pass at both levels; survivors 13, 16, 19, 23 and 110 (tile)
  and 22, 94 and 101 (top).

Own checks, every one passing:

- Within ``make signoff``: ``slvt_share`` (tile 8.1%, top 4.4%, flat
  7.9%), ``outline`` (224.64 x 424.71 um), ``x_after_reset``,
  ``scan_shift`` (56 chains of 85 to 731 flops, 38,386 flops),
  ``clock_tree`` (flat ``clk`` 517.6 ps at SS, skew 44 ps, port registers
  within 23 ps, trunk 273 ps, the views within 0.00 ps),
  ``flat_timing`` (setup +0.4 ps at SS; hold +21.7, +12.0 and +4.1 ps at
  SS, TT and FF; tile views at most 0.3 ps above flat) and
  ``liberty_views`` (0.7 ps at SS, TT and FF).
- Beside them, in the same clone as make targets of their own
  (``OWN_BUILD=build/own_checks_par``): ``liberty_views`` (0.7 ps, as
  within ``make signoff``), ``ir_spread`` (1.00% on VDD, 1.47% on VSS),
  ``array`` (4 copies at 226.8 x 432.0 um) and ``power_corners``. ``make
  signoff`` was then stopped at the start of its own run of
  ``ir_spread``, before ``array`` and ``power_corners``, so that the work
  landed in time.

``power_corners`` (each tile at its own activity, the bench's workload
over its 2,219.8 ns):

====== ======= ======== ======== ========= =========== ======= ========
Corner Supply  Total    Tiles    Top cells Top's clock Leakage Current
====== ======= ======== ======== ========= =========== ======= ========
SS     0.63 V  135.2 mW 118.3 mW 17.0 mW   4.2 mW      5.90 mW 215 mA
TT     0.70 V  158.8 mW 138.5 mW 20.3 mW   5.3 mW      0.72 mW 227 mA
FF     0.77 V  210.5 mW 183.9 mW 26.6 mW   7.1 mW      0.42 mW 273 mA
====== ======= ======== ======== ========= =========== ======= ========

Against release 1.1's 178.82 mW at TT by the same check, that is 11.2%
less, which meets the power recovery's 10% aim; at SS and FF against
151.03 and 237.21 mW, 10.5% and 11.3% less. The tiles take 8.01 to 9.41 mW each at TT
(9.51 to 10.02 mW in release 1.1). The split of section 6, made on run
top-route-aq (159.16 mW), gives where the rest goes; it was not made
again on this build.

Release 1.2 is made from this build (README, section 5).
