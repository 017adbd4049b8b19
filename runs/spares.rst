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

3. Trial change
===============

3.1 First method: the router over the whole level
-------------------------------------------------

The first trial script put the inverters ``inv_small`` and ``inv_large``
of the tile's cluster 5 ahead of one load of a two-pin net within 10 um
of them, with at least 150 ps of setup and 50 ps of hold there, and ran
the detailed router over the tile with only the changed nets' wires
destroyed. On run tile-route-s it took net ``_08823_`` to ``_30994_/C``
(172.4 ps of setup, 138.1 ps of hold). The router did not route the
change alone: its first pass went over the whole tile, found 139 markers
and took 13 minutes, and it ended clean after 2,758 s. On run
tile-route-t (the same net, 175.9 ps of setup, 139.9 ps of hold) it
stopped twice with DRT-1231, on ``fifo_unit.g_slot[0].word[1]$_DFF_P_/D``
and then ``fifo_unit.g_slot[13].word[0]$_DFF_P_/D``, pins that the change
did not touch, and the third try was stopped unfinished. A change routed
so reworks wires of untouched nets, clock nets among them.

3.2 Second method: the other wires held
---------------------------------------

The trial now holds every other wire (``eco/trial.mk``; integration
notes, section 13.2). The change is made on the routed database by
connections alone and written as a database and a DEF. A scratch session
reads the DEF, makes every other routed net special with its wires and
vias copied as special shapes, and routes the touched nets (the cut net,
the two new nets and the two tie nets) globally and in detail. Their
wiring is then added to the patched database, which keeps the top's
module hierarchy, and every other net and cell is compared with the
released database. That comparison was seen to fail on a patched tile
with one cell moved by one site and one untouched net's wire removed
(``1 untouched nets changed, 1 cells moved``).

A first version read the whole database back from the spliced DEF. On
the tile that gave +21.1 ps of setup in the final stage's timing, against
+16.2 ps of the released database, and on the top it lost the module
hierarchy: 2,002 warnings of nets that the parasitics named and OpenSTA
did not find, and -18.6 ps of hold. With the wiring added to the
database instead, both levels time as released.

Both trials ran on the databases of runs tile-route-t and top-route-az,
on 4 threads (times from ``/usr/bin/time``):

=============================== ======================== ==========================================
Step                            Tile                     Top
=============================== ======================== ==========================================
Net                             ``_08823_`` to           ``g_sample[3].u_slice/_2086_`` to
                                ``_30994_/C``            ``g_sample[3].u_slice/_4056_/B``
Slack on that load              175.9 ps setup,          207.7 ps setup, 68.9 ps hold; 1.9 um
                                139.9 ps hold            from a cell of the 20 worst setup paths
Spares used                     ``spare_5_inv_small``,   ``g_sample[3].u_slice/spare_5_inv_small``,
                                ``spare_5_inv_large``    ``spare_5_inv_large`` (0.9 um from the paths)
Change, s                       48                       93
Nets held                       20,466 (355,120 shapes)  24,318 (491,793 shapes)
Route, s                        66 (57 routing),         63 (41 routing),
                                0 violations             0 violations
Assemble, s                     11                       36
Untouched nets changed          0 of 20,466              0 of 24,350
Cells moved                     0                        0
Final stage, s                  87                       120
Setup at SS / hold at FF, flow  +16.2 / +6.8 ps          +6.2 / +8.2 ps
                                (released: the same)     (released: the same)
=============================== ======================== ==========================================

The top's worst setup paths were read in the change's own session, which
reads the SDC before the released parasitics, so that the input budgets
that the SDC takes from the port registers' clock arrival rest on the
arrivals before extraction. Its worst path there runs from ``tex_valid``
to the clock gate ``g_sample[3].u_slice/u_input_gate`` at +5.3 ps, against
the final stage's worst of +6.2 ps with the SDC read after the parasitics.
The change lies in that slice (lanes 12 to 15), 1.9 um from a cell of the
20 worst paths, and its final stage gives the released figures.

3.3 Sign-off of the trials
--------------------------

``make trial-tile-signoff`` (4 threads, 25 minutes) gives ``SIGNOFF PASS
tfu_lane: 29 passed``. ``frozen`` passes its 5 items: base layers, clock
tree, pins, pin order and outline as in run tile-route-t's database.
``record`` holds the trial's figures within 2% of the tile's in
``runs/signoff.csv``: setup +17.7 ps at SS and hold +6.8 ps at FF as
released, ``power_mw`` 9.460 mW, wire length 78,495 um against 78,478 um.
``make trial-top-signoff`` (8 threads, 71 minutes beside other runs, most
of it in ``drc``) gives ``SIGNOFF PASS matsu_tfu: 32 passed``, with
``frozen`` (5 items), ``record`` (23 items) and ``levels`` among them:
setup +6.2 ps at SS and hold +8.2 ps at FF as released, ``power_mw``
171.74 mW as released, wire length 284,968 um against 284,958 um. The
own checks ``clock_tree`` and ``flat_timing`` on both trials together
(``make trial-own``) are given in section 5.

A change of this kind thus takes some 4 minutes of flow at the tile and
7 at the top, and a sign-off of each level; the wires of every other net
and every cell stay as released, and the clock trees with them.

4. Parasitics read once
=======================

The own checks ``flat_timing`` and ``clock_tree`` now read each
parasitics file once, after the SDC, and take the registers at the mean
clock arrival from a session of their own. On run tile-route-t's sign-off
netlist and SS parasitics, the tile scope of ``clock_tree`` gave the same
early and late arrival at all 2,085 flops, to the 0.01 ps of its table,
as the script of release 1.2, which read the parasitics before and after
the SDC. The reference register was ``sum_unit.rows_5[0][13]$_DFF_P_``.
On the sign-off netlists and parasitics of runs tile-route-t and
top-route-az, both checks were run by release 1.2's scripts (commit
00e30bc, in a work tree of their own) and by the present ones, on 2
threads each beside other runs, and ``signoff/own/compare_outputs.py``
compared the two:

================ ================================ ========== ==============
Check            Figures compared                 Largest    Time, new
                                                  difference method
================ ================================ ========== ==============
``clock_tree``   551,037 (every flop's four       0.00 ps    49 min
                 arrivals, at every scope and
                 corner, and the report)
``flat_timing``  636 (its report of view arcs,    0.00 ps    57 min
                 optimism and latency by corner
                 and pin group, and the slack of
                 each corner and mode)
================ ================================ ========== ==============

The comparison tool fails, as it must, on a copy of the new tables with
one arrival raised by 9,000 ps, and on a copy of the flat timing with the
setup slack at SS raised by 0.3 ps. Release 1.2's own databases were not on
the machine, so the two methods were not compared on them.

Both checks pass on this build. ``clock_tree``: flat ``clk`` insertion
513.9 ps at SS, skew 51.1 ps, port registers within 25.0 ps of the mean,
trunk 274.1 ps, the views within 0.00 ps. ``flat_timing``: setup +6.2 ps
at SS, hold +22.4, +12.8 and +6.8 ps at SS, TT and FF, the tile views at
most 0.3 ps optimistic. With the first tile's parasitics read a second
time (``make own-clock-tree-probe``), ``clock_tree`` fails, as it must:
the flat clock tree path of ``clk`` comes out up to 23.5 ps longer than
the views' at SS. With the same double read (``make
own-flat-timing-probe``), ``flat_timing`` fails, as it must: flat setup
reads -36.5 ps at SS, and the views come out up to 50.3 ps optimistic at
the first tile's pins.

5. Own checks on the build with spares
======================================

Every own check was run on the sign-off outputs of runs tile-route-t and
top-route-az (``OWN_BUILD=build/own_dev``), 2 threads each, beside the
sign-off and trial runs; the times are wall times on a shared machine.

================= ======================================================= ========
Check             Result                                                  Time
================= ======================================================= ========
``flat_timing``   PASS: setup +6.2 ps at SS; hold +22.4, +12.8 and        57 min
                  +6.8 ps at SS, TT and FF; views at most 0.3 ps
                  optimistic
``clock_tree``    PASS: flat ``clk`` 513.9 ps at SS, skew 51.1 ps, port   49 min
                  registers within 25.0 ps, trunk 274.1 ps, views within
                  0.00 ps
``power_corners`` PASS: 136.2, 159.8 and 211.8 mW at SS, TT and FF        1 h 45
``scan_shift``    PASS: tile 3 chains of 695; top 56 chains of 86 to 736,
                  38,595 flops
``liberty_views`` PASS: 0.7 ps at SS, TT and FF
``ir_spread``     PASS: 1.00% on VDD, 1.41% on VSS
``array``         PASS: 4 copies at 226.8 x 432.0 um
``slvt_share``    PASS: tile 8.2%, top 4.1%, flat 7.9%
``outline``       PASS: 194.40 x 23.49 um tile, 224.64 x 424.71 um macro
``x_after_reset`` PASS
``spares``        PASS: tile 11 clusters, 23.9 um2; top 94 clusters,
                  101.1 um2
================= ======================================================= ========

``power_corners`` spent 13 minutes writing the Verilator model, 59
compiling it on 2 threads, 3 running the bench's workload and 8 to 10 on
each corner in turn; ``make signoff`` now gives it 4 threads and its
corners at once.

At TT the macro takes 159.8 mW, 1.0 mW or 0.63% above release 1.2's
158.8 mW by the same check, within the 1% that release 1.3 allows. The
split of that figure (``make own-power-split``) gives the spares 0.302 mW,
0.19%: 0.255 mW in the sixteen tiles and 0.047 mW in the top, nearly all
of it the clock pins of the spare flops, which are clocked ahead of every
clock gate and hold 0. The rest of the rise comes with the tile's new
placement and the buffers of its fanout limit (section 1.1). Sign-off's
``power_mw``, at its own activity, is 171.74 mW against release 1.2's
170.69 mW.

========== ======== ======== ======== ========= =========== ======= ========
Corner     Supply   Total    Tiles    Top cells Top's clock Leakage Current
========== ======== ======== ======== ========= =========== ======= ========
SS         0.63 V   136.2 mW 119.1 mW 17.1 mW   4.3 mW      6.02 mW 216 mA
TT         0.70 V   159.8 mW 139.3 mW 20.5 mW   5.4 mW      0.74 mW 228 mA
FF         0.77 V   211.8 mW 185.0 mW 26.8 mW   7.2 mW      0.43 mW 275 mA
========== ======== ======== ======== ========= =========== ======= ========

On both trial changes together (``make trial-own``), ``clock_tree``
passes with the flat ``clk`` at 514 ps and skew 51 ps at SS, and
``compare_outputs.py`` finds its 551,037 figures within 0.08 ps of the
released build's. ``flat_timing`` passes on them too:
setup +6.2 ps at SS and hold +6.8 ps at FF, as released, and its 636
figures within 0.20 ps of the released build's (setup at FF, +155.4
against +155.6 ps).

The trial scripts were then brought to shared procedures
(``eco/trial_common.tcl``) and both trials run again
(``TRIAL_BUILD=build/trial2``): each level's DEF, netlist and spare list
came out byte for byte as before.

6. Fresh-clone rehearsal and release-bar runs
=============================================

A fresh clone of commit 1c6cd1b, with an empty build folder, ran the
flow of ``make signoff`` on 8 threads (``make tile-gds tile-abstract
TILE_THREADS=8``, then ``make top-gds top-abstract THREADS=8
TOP_ROUTE_THREADS=8``), beside the other runs of this record. The tile
took 65 minutes from synthesis to its views and the top 106 minutes. Each
level's final DEF, netlist, LEF, Liberty views and spare list, and the
top's layout picture, came out byte for byte as those of runs
tile-route-t and top-route-az; the synthesised netlists differ only in
their source paths, the SPEF in its date and the GDS in its time stamps.

On runs tile-route-t and top-route-az, ``signoff run --release`` with the
committed ``runs/signoff.csv`` gives ``SIGNOFF PASS tfu_lane: 28 passed``,
``record`` among them. The top gives ``SIGNOFF PASS
matsu_tfu: 31 passed``, ``record`` among them (6 threads, 90 minutes
beside the rehearsal).

7. Release build
================

Release 1.3 was built by ``make signoff`` (``SIGNOFF_THREADS=8``) in a
fresh clone of commit b578e5d, beside the working copy, with an empty
build folder. It ran with nothing else on 8 threads, beside work of 3 to
4 threads. Its stages took the times below.

================================ ==========
Step                             Time
================================ ==========
Tile, synthesis to views         62 min
Top, synthesis to views          105 min
Tile sign-off (beside the top)   25 min
Top sign-off, 12 threads         46 min
Own checks, 3 at once            49 min
Whole target                     4 h 22 min
================================ ==========

The tile's detailed route ended with 0 violations. The top's left 1
marker, which the route repair cleared, as in run top-route-az. The build
rebuilt runs tile-route-t and top-route-az: the spare lists, the macro's
LEF and its pin order came out byte for byte as the committed files in
``views/``. Sign-off's ``record`` check held every figure of both levels
to ``runs/signoff.csv``, which those runs wrote. The closing lines of the
two sign-off runs were:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tfu_lane: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS matsu_tfu: 31 passed; not applicable: frozen, antenna, faults

The eleven own checks gave the figures of section 5. Among them were
``flat_timing`` with setup +6.2 ps at SS and hold +6.8 ps at FF,
``clock_tree`` with a flat ``clk`` of 514 ps at SS, skew 51 ps and port
registers within 25 ps, and ``power_corners`` with 136.2, 159.8 and
211.8 mW at SS, TT and FF. ``make signoff`` ended with status 0. The
layout picture of the top, ``doc/images/matsu_tfu_route.png``, comes from
this build.
