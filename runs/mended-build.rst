.. ===========================================================================
.. mended-build.rst: the build of the mended RTL and constraints
.. ===========================================================================

==========================================
Matsu-TFU build of the mended RTL and SDC
==========================================

This record holds the first layout of both levels after release 1.3's two
faults were mended: a texel of zero weight, and a level 1 at
``tex_lod_frac`` 0, no longer set the shared exponent (Matsu-TFU
specification, sections 3.3, 3.5 and 3.6), and ``shift`` leaves
``scan_en`` free so that sign-off times every path from it (section 11;
``runs/scan-enable.rst``). The tile's start utilization is judged against
58% at the floorplan and on the placed tile (section 6.2).

1. Build
========

``make signoff SIGNOFF_THREADS=8`` ran in a fresh clone of commit 469e019
with an empty build folder, from 01:27 UTC on 2026-12-25. It builds both levels from
synthesis, runs sign-off of each with ``--release`` and then the own
checks. Nothing of an earlier build was read. The tile's spare cells
land at other places in the new layout, so the tile's spare list was
committed again as the build wrote it (section 2.2) before the tile's
sign-off read it.

2. Tile, run tile-route-u
=========================

2.1 Flow
--------

The tile's flow took 53 minutes on 8 threads (sum of its stage times,
``/usr/bin/time``), 38 of them in detailed routing. The floorplan starts
at 57.9% at the held width of 194.4 um, within its 58% +/- 1 stop.

========================= ========== ========== ========== ========== ==========
Stage                     Setup SS   Hold FF    Cells      Area um2   Util
========================= ========== ========== ========== ========== ==========
Placement                 +1.1       +10.4      18,912     2,598.1    58.7%
Clock tree                +0.6       +4.0       20,425     2,765.3    62.4%
Global route              +0.2       +10.1      20,474     2,772.3    62.6%
Detailed route, final     +9.1       +9.0       20,474     2,772.3    62.6%
Release 1.3, final        +16.2      +6.8       20,493     2,779.4    62.7%
========================= ========== ========== ========== ========== ==========

Slacks in ps, as the flow's stages report them. Detailed routing left no
violation. Synthesis gives 19,110 cells, 93 fewer than release 1.3's
19,203: the zero-weight term removes more of the exponent logic than it
adds.

2.2 Spare list
--------------

The 286 spare and tie cells of the 11 clusters are the same instances of
the same cells. 245 of them lie elsewhere than in release 1.3, by 0.58 um
at the median and 4.86 um at most, as detailed placement legalized them
among the new logic. ``views/tfu_lane_spares.txt`` was replaced by the
build's list, and sign-off's ``rebuilt`` check holds the two equal.

2.3 Sign-off
------------

``signoff run signoff/tfu_lane.toml -j 4 --release`` gave ``SIGNOFF PASS
tfu_lane: 28 passed`` in 23 minutes, beside the top's flow. ``record``
passed its 21 items against ``runs/signoff.csv`` as committed for
release 1.3, so the file was not renewed for the tile.

============================ ============== ==============
Figure                       Release 1.3    tile-route-u
============================ ============== ==============
Setup at SS, ps              +17.7          +9.8
Hold at FF, ps               +6.8           +9.0
Setup from ``scan_en``,      not timed in   +1,868.3
shift, SS, ps                sign-off
Synthesized cells            19,203         19,110
Cell area, um2               2,779.4        2,772.3
Wire length, um              78,478         78,203
``power_mw``                 9.459          9.451
Mutant survivors             19, 23         20, 24
============================ ============== ==============

The worst setup path at SS runs from ``res_ready`` to
``fifo_unit.write_slot[3]``, as in release 1.3, 7 ps shorter of slack.
The worst hold at FF runs from ``spare_5_flop`` along its scan chain. The
mutant survivors are the same two mutants of release 1.3, renumbered by
the new RTL's draw: 20 in ``rtl/weighted_sum.sv`` line 78 and 24 in
``rtl/probe_accumulator.sv`` line 63.

3. Trial change on the new tile
===============================

``make trial-tile TRIAL_THREADS=4`` ran on run tile-route-u's database,
unchanged since release 1.3's commit except for the layout that it reads.
It chose net ``_08453_`` to ``_30559_/B`` (+323.2 ps of setup, +109.4 ps
of hold) and cluster 5's inverters, and stopped at its route step: the
router left one M2 short between ``trial_pair_output`` and net
``_15477_`` at (96.44, 11.11) um, on the output pin of
``spare_5_inv_large``, after 955 s. ``_15477_`` is one of the held nets,
whose wire crosses the spare's open output pin on M2; a spare's open pin
is no obstacle to the router, and the trial's method holds every other
wire as it stands, so it cannot move that wire. On release 1.3's layout
the same method routed both levels' changes with no violation
(``runs/spares.rst``, section 3). The trial of the top was not run on
this build. The integration notes list the weakness (section 12).

4. Top, runs top-route-ba to top-route-bc
============================================

4.1 Flow to detailed routing
----------------------------

The top's flow read tile-route-u's views. The tile's LEF came out byte
for byte as release 1.3's; its Liberty views differ with the new logic.

========================= ========== ========== ========== ========== ==========
Stage                     Setup SS   Hold FF    Cells      Area um2   Time, s
========================= ========== ========== ========== ========== ==========
Placement                 -0.2       +10.3      20,891     3,425.7    287
Clock tree                -32.4      +10.0      23,361     3,781.0    825
Global route              -72.4      -4.0       23,361     3,781.0    250
Release 1.3, global route -44.4      -3.8       23,380     3,784.3    199
========================= ========== ========== ========== ========== ==========

Global routing left 1 of overflow, as in release 1.3 (the flow allows 1).
The worst setup paths after global routing are those of release 1.3, in
the flow's own mode: ``scan_in[28]`` to tile 9 at -72.4 ps (-44.4 ps in
release 1.3), with 110.1 ps of wire into the tile's pin against 94.8 ps,
and ``res_ready`` to the tiles at -53.9 ps and less (-35.4 ps). The
tile's setup arc from ``res_ready`` at SS is 43.1 ps in run tile-route-u
against 27.7 ps in release 1.3, as the tile's own worst path, from
``res_ready``, has 9.8 ps of slack where it had 17.7 ps. In release 1.3
the top's ECO took the worst setup slack from -21.3 ps after detailed
routing to +6.5 ps; whether it closes the new top is not known yet.

Detailed routing took 3,856 s, against 2,128 s in release 1.3, and left
6 markers after its 64 passes: M6 shorts between the tiles' obstruction
and the nets ``op_weight[559]``, ``op_compare_func[30]``,
``op_weight[826]`` and ``op_texel[725]`` at the west edges of tiles 8, 9,
12 and 5, a V6 cut spacing on ``op_weight[559]``, and an M4 spacing
between ``op_last[14]`` and tile 13's obstruction at (24.131, 59.472) um,
where the wire ends at the tile's west edge. Release 1.3's route left
none.

4.2 Route repair, run top-route-ba
----------------------------------

The repair destroyed the 5 nets' wires, blocked M7 over the tiles beside
the four M6 markers, and blocked M4 in the 0.1 um strip outside tile 13's
west edge, 1 um beyond the marker to the north and south. It ran for
3,840 s. Its report after 50 passes held 25 markers in that strip: 23
shorts between the strip and nets that enter tile 13's M4 pins through it
(``op_weight[920]`` to ``op_weight[933]`` among them) and 2 metal
spacings. The tile's M4 pins sit on its side edge at 48 to 96 nm pitch,
so the strip stood in their way. Its check, with the blockages gone, ran its passes in 1,705 s and
left one marker: ``op_last[14]`` against tile 13 at (24.131, 58.224) um,
1.25 um south of where it had been and just outside the strip. The stage
failed there, and the flow with it; ``make signoff`` went on into the
top's sign-off, which failed for want of the top's database, and was
stopped.

4.3 Route repair, run top-route-bb
----------------------------------

The repair of commit bf37407 leaves the strip out where a tile's pin on
the marker's layer reaches it. Tried first with no strip at all, from
run top-route-ba's routed database, the repair reached one marker in 7
passes, ``op_last[14]`` at (24.131, 59.472) um, the place where the route
had left it, and was stopped there. The repair now blocks the marker's own
track alone in that case, and leaves the strip out if a tile's pin lies
on that track too.

Run top-route-bb ran that repair from run top-route-ba's routed
database, on 8 threads. The strip was laid on the marker's track
(y = 59.472 to 59.496 um) alone. The repair came to one marker in 7
passes, in about 25 minutes, and held it: its report after 40 passes
gives ``op_last[14]`` against tile 13 at (24.131, 60.432) um, 0.96 um
north of the blocked track. It was stopped there, before its check, and
the top has no repaired database.

The marker is the same each time: an M4 wire of ``op_last[14]``, lane
14's net, ends 61 nm from tile 13's west edge, and the router counts a
metal spacing violation against the tile's M4 obstruction. The flow
blocks the M3 and M7 tracks within a via's reach of every tile's side
edge in each route, but not M4, the layer of the tiles' side pins.

4.4 Route repair, run top-route-bc
----------------------------------

The repair of commit 89897aa lays the strip on each M4 track without a
tile pin, 2 um beyond the marker to the north and south, and leaves the
pins' tracks open: 39 tracks blocked and 44 left open beside tile 13. Run
top-route-bc ran it from run top-route-ba's routed database on 8 threads.
It reached 0 markers in 1,610 s (94 after its first pass, 1 from the
seventh, 0 at the end), and its check, with the blockages gone, left 0
in 795 s. The stage passed and wrote the top's repaired database.

The top's ECO, final stage, GDS, views and sign-off did not run on it,
and no own check ran.

.. image:: ../doc/images/tfu_lane_route_u.png
   :width: 600

The picture shows run tile-route-u's routed tile as the flow drew it.

5. Not done in this build
=========================

- The top of the mended RTL is routed clean after its repair (run
  top-route-bc), but has no ECO, GDS, views or sign-off, and no own check
  ran on the build. The top's figures in ``runs/signoff.csv`` stay those
  of release 1.3.
- The top's trial change did not run on this build, and the tile's
  stopped (section 3).
- ``runs/signoff.csv`` was not renewed: the tile's figures lie within its
  2% bounds, and the top has none.
