.. ===========================================================================
.. mended-build.rst: the build of the mended RTL and constraints
.. ===========================================================================

==========================================
Matsu-TFU build of the mended RTL and SDC
==========================================

This record holds release 1.4's build, the first layout of both levels
after release 1.3's two faults were mended: a texel of zero weight, and a level 1 at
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
checks. Nothing of an earlier build was read. The top's route repair
failed in that build and was mended twice (sections 4.2 to 4.4); the
build went on from the top's routed database (section 4.5). The tile's spare cells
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

3. Trial changes on the new build
=================================

3.1 Tile
--------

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
(``runs/spares.rst``, section 3). The integration notes list the
weakness (section 12).

3.2 Top
-------

``make trial-top TRIAL_THREADS=8`` ran on run top-route-bc's database in
the clone of the release build, after the own checks. Its change session
found 250 slice cells on the 20 worst setup paths at SS, whose worst
slack it read as -5.56 ps: that session reads the SDC before the released
parasitics, so the input budgets rest on the clock arrivals before
extraction (``runs/spares.rst``, section 3.2); the final stage reads
+6.5 ps. It chose cluster ``g_sample[3].u_slice/spare_2``, 0.5 um from
the nearest cell of those paths, and net ``g_sample[3].u_slice/_2035_``
to ``g_sample[3].u_slice/_3203_/A`` (+142.3 ps of setup, +39.4 ps of
hold), 0.3 um from them.

=============================== ==========================================
Step                            Top
=============================== ==========================================
Change, s                       101
Nets held                       24,294 (492,494 shapes)
Route, s                        75 (54 routing), 0 violations, 0 open nets
Assemble, s                     36; 5 nets spliced
Untouched nets changed          0 of 24,326
Cells moved                     0
Final stage, s                  121
Setup at SS / hold at FF, flow  +6.5 / +8.2 ps (released: the same)
=============================== ==========================================

``make trial-top-signoff SIGNOFF_THREADS=12`` (52 minutes, with nothing
else running) gives ``SIGNOFF PASS matsu_tfu: 32 passed``. ``frozen``
passes its 5 items (base layers, clock tree, pins, pin order and outline
as in run top-route-bc's database) and ``record`` its 23: setup +6.6 ps
at SS and hold +8.2 ps at FF as released, ``power_mw`` 171.58 mW as
released, wire length 284,547 um against 284,539 um. ``make trial-own``
was not run on this build, and the tile's trial, which stops (section
3.1), has no sign-off.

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

4.5 ECO to views, run top-route-bc
----------------------------------

The session that ran the repair ended after it. The next one cloned
commit 42c7ba2 afresh into the same path and linked it to the surviving
build folder. The flow's stage stamps, which hold the content of each
stage's inputs, matched for every stage up to the repair, so ``make
top-gds top-abstract THREADS=8 TOP_ROUTE_THREADS=8`` went on from the
repaired database. The commits after 469e019 change the repair script and
documents only, and the repair is the one stage whose inputs they change.

========================= ========== ========== ========== ========== ==========
Stage                     Setup SS   Hold FF    Cells      Area um2   Time, s
========================= ========== ========== ========== ========== ==========
ECO, before               -21.8      -5.4                             77
ECO                       +6.5       +4.9       23,378     3,782.0    1,667
Final                     +6.5       +8.2       23,378     3,782.0    185
Release 1.3, ECO before   -21.3      -4.4
Release 1.3, final        +6.2       +8.2       23,402     3,785.6
========================= ========== ========== ========== ========== ==========

Slacks in ps, as the flow's stages report them on their own extraction.
The ECO's first setup round swapped 180 cells to SLVT for the 102
endpoints short of its +5 ps aim, and its second 25 for 10 endpoints,
205 in all (243 in release 1.3). Its hold round found 11 endpoints short
of +5 ps and swapped none; 17 hold endpoints took buffers (22 in release
1.3). The ECO's detailed route ended with 0 violations. The worst setup
path after the final stage runs from ``res_ready`` to tile 15, +6.45 ps,
then ``scan_in[28]`` to tile 9, +6.62 ps: the two inputs that were worst
after global routing (section 4.1). The GDS, spare list, LEF and the
three corners' views took 31, 10, 16 and 359 to 387 s each.

The top's spare list holds the same 1,346 instances of the same cells as
release 1.3's; 283 of them moved, by 0.29 um at the median and 2.53 um at
most. It was committed as the build wrote it (``views/matsu_tfu_spares.txt``,
commit c760204) before the top's sign-off read it. ``make views`` wrote
the macro's LEF and pin order byte for byte as the committed
``views/matsu_tfu.lef`` and ``views/matsu_tfu_pins.txt``, which are release
1.1's. The ``shift`` mode's SDC gives ``scan_en`` an input delay for
1,477.2 ps of setup and 37.9 ps of hold.

.. image:: ../doc/images/matsu_tfu_route_bc.png
   :width: 300

The picture shows run top-route-bc's routed top as its final stage drew
it.

.. image:: ../doc/images/tfu_lane_route_u.png
   :width: 600

The picture shows run tile-route-u's routed tile as the flow drew it.

4.6 Sign-off
------------

In the new clone, a dry run of ``make signoff`` (``make -n``) ran the
sign-off commands of its recipe, since the recipe calls make itself: the
tile's sign-off ran again with ``--release`` on run tile-route-u and gave
``SIGNOFF PASS tfu_lane: 28 passed`` with the figures of section 2.3,
``record`` passing 21 of 21 (27 minutes). The top's sign-off that
followed it, with no final database, was stopped.

Once the views were written, ``signoff run signoff/matsu_tfu.toml -j 12
--release`` ran on run top-route-bc in 59 minutes with nothing else
running. Its closing lines were:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS matsu_tfu: 31 passed; not applicable: frozen, antenna, faults

``record`` held the top's figures to ``runs/signoff.csv`` as committed
for release 1.3, so the file was not renewed.

============================ ============== ==============
Figure                       Release 1.3    top-route-bc
============================ ============== ==============
Setup at SS, ps              +6.2           +6.6
Hold at FF, ps               +8.2           +8.2
Setup from ``scan_en``,      not timed in   +1,477.7
shift, SS, ps                sign-off
Port skew, ``clk``, SS, ps   19.2           16.4
Drop, VDD and VSS            1.64%, 1.21%   1.64%, 1.21%
Cell area, um2               3,785.6        3,782.0
Wire length, um              284,958        284,539
``power_mw``                 171.74         171.58
Mutant survivors             22             22
============================ ============== ==============

The worst setup path at SS runs from ``res_ready`` to tile 15's
``res_ready`` pin, the worst hold at FF along a scan chain of sample
slice 1. Setup from ``scan_en`` in ``shift`` is worst into tile 12. The
bench's 11 runs passed on the top, with 100% of lines and branches
covered, and 29 of 30 drawn mutants caught (5 others proved equivalent).
The deck's DRC ran on 198 of the die's 989 windows, as drawn by
sign-off.

5. Own checks
=============

``make own-checks OWN_THREADS=4 OWN_PARALLEL=3 OWN_POWER_JOBS=3`` ran on
both levels' sign-off outputs in the same clone, in 61 minutes, after the
top's sign-off. All eleven passed (``OWN PASS``); the clean CI run of
commit c760204 (11 of 11 steps, empty HOME) ran beside them.

================= ======================================================= ===============
Check             Result                                                  Release 1.3
================= ======================================================= ===============
``flat_timing``   PASS: setup +2.5 ps at SS, from ``res_ready`` to tile   +6.2; +22.4,
                  15's FIFO; hold +24.6, +13.6 and +8.2 ps at SS, TT and  +12.8, +6.8
                  FF; from ``scan_en`` in ``shift`` +1,473.5 ps of setup
                  and +45.2 ps of hold at worst; tile views at most 0.3
                  ps optimistic
``clock_tree``    PASS: flat ``clk`` 514.9 ps at SS, skew 48.2 ps, port   513.9, 51.1,
                  registers within 18.0 ps, trunk 273.8 ps, views within  25.0, 274.1
                  0.00 ps
``power_corners`` PASS: 135.5, 159.7 and 211.8 mW at SS, TT and FF        136.2, 159.8,
                                                                          211.8
``scan_shift``    PASS: tile 3 chains of 695; top 56 chains of 86 to 736, same
                  38,595 flops
``liberty_views`` PASS: 0.7 ps at SS, TT and FF                           0.7
``ir_spread``     PASS: 1.30% on VDD, 1.40% on VSS                        1.00%, 1.41%
``array``         PASS: 4 copies at 226.8 x 432.0 um                      same
``slvt_share``    PASS: tile 6.9%, top 4.0%, flat 6.7%                    8.2, 4.1, 7.9
``outline``       PASS: 194.40 x 23.49 um tile, 224.64 x 424.71 um macro, same
                  603 and 4,142 targets met
``x_after_reset`` PASS                                                    PASS
``spares``        PASS: tile 11 clusters, 23.9 um2; top 94 clusters,      same
                  101.1 um2, worst distance 21.9 um
================= ======================================================= ===============

Flat setup at SS (+2.5 ps) lies below sign-off's +6.6 ps on the same
path, from ``res_ready``: flat timing counts the port's input delay from
the register nearest the mean arrival of all registers, the tiles'
among them, and sign-off from a register of the west strip (integration
notes, section 12). The next flat path, from ``scan_in[28]`` into tile 9,
has +2.6 ps. The worst drop of ``ir_spread`` on VDD moved from 1.00% to
1.30%, at a buffer of the west strip (10.3, 43.2) um. The tile's SLVT
share fell from 8.2% to 6.9% with the tile's new placement.

The tile's start utilization, by the formula of
``flow/scripts/check_targets.py`` read on the tile's databases, is 57.8%
of logic placed (58.7% with spares, taps and ties) and 61.7% routed
(62.6%); the floorplan's figure with scan flops is 57.9%.

6. Not done in this build
=========================

- The tile's trial change stopped (section 3.1); ``make trial-own`` did
  not run on this build.
- ``runs/signoff.csv`` was not renewed: both levels' figures lie within
  its 2% bounds, and it stays as release 1.3's runs wrote it.
