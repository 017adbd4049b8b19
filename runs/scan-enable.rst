.. ===========================================================================
.. scan-enable.rst: scan enable timed in shift mode
.. ===========================================================================

=================================
Matsu-TFU scan enable timing
=================================

``scan_en`` drives the SE pin of every scan flop and the test enable of
every clock gate, 2,085 flops and 36 gates in each tile. This record
holds the sign-off timing of its paths on the layout of the release 1.3
build of commit b578e5d, before and after the constraints of commit
219df69. The layout was read as the build wrote it and was not changed.

1. Cause and fix
================

Both SDC files set case analysis on ``scan_en`` in each sign-off mode, 0
in ``func`` and 1 in ``shift``. OpenSTA times no path from a pin that
holds a case value, so no signed-off mode timed a path from ``scan_en``.
The enable trees were timed only in the flow's own mode, whose multicycle
of four core cycles was taken to be covered by ``shift``. The own checks
read the kit's Liberty, in which a clock gate whose test enable is held at
1 passes no rising edge in OpenSTA, so their ``shift`` also left the gated
flops untimed.

``shift`` now leaves ``scan_en`` free at both levels, and ``func`` holds
it low as before. Every path from ``scan_en`` is timed in ``shift`` at
4.0 ns with its 1.0 ns input budget, a minimum input delay of 0 and hold
at the launch edge (Matsu-TFU specification, section 11).

2. Tile
=======

``signoff run signoff/tfu_lane.toml --only timing -j 3`` ran on the
build's ``final.odb`` twice, from a copy of commit b578e5d's files
(before) and from the branch (after). Both pass the eight checks of the
group. The paths from ``scan_en`` were listed in a session that reads the
same Liberty, parasitics and constraints as sign-off's (section 6).

=================================== ============= =============
Figure                              Before        After
=================================== ============= =============
Case analysis on ``scan_en``, shift 1             none
Paths from ``scan_en``, shift       none          2,121 ends
Setup from ``scan_en`` at SS, ps    none          +1,913.9
Setup from ``scan_en`` at FF, ps    none          +2,276.6
Hold from ``scan_en`` at SS, ps     none          +30.5
Hold from ``scan_en`` at FF, ps     none          +16.3
Worst setup in shift at SS, ps      +2,382.2      +1,913.9
Worst hold in shift at FF, ps       +6.8          +6.8
Timed endpoints, both modes         8,460         10,581
Port registers in shift at SS       299           2,085
Port skew in shift at SS, ps        13.9          13.9
Exceptions                          2             1
=================================== ============= =============

The 2,121 ends are the 2,085 SE pins and the 36 test enables. The worst
setup path in ``shift`` is now the one from ``scan_en``, as sign-off's own
report gives it:

.. code-block:: text

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: unpack_unit.significand_3[84]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
                                  1.0000    1.2283 v input external delay
         1    0.6070    0.0127    0.0010    1.2293 v scan_en (in)
         1    0.6292    0.0091    0.0223    1.2516 v hold1095/Y (BUFx2_ASAP7_75t_L)
        13   31.0533    0.1007    0.0571    1.3087 v input951/Y (BUFx3_ASAP7_75t_L)

The worst hold path at FF ends on the SE pin of a flop fed by the tree's
first buffers:

.. code-block:: text

    scan_en min SDFH/SE    2085 endpoints worst     16.32 ps at first_7$_DFF_P_/SE
    scan_en min ICG/SE       36 endpoints worst     73.81 ps at blend_unit.sum_gate.gate/SE
    scan_en max SDFH/SE    2085 endpoints worst   2276.58 ps at unpack_unit.significand_3[84]$_DFF_P_/SE
    scan_en max ICG/SE       36 endpoints worst   2674.47 ps at fifo_unit.g_slot[10].slot_gate.gate/SE

Before, the same session found no path from ``scan_en`` in ``shift`` at
SS or FF (``No paths found.``), and after, none in ``func``.

3. Top
======

``signoff run signoff/matsu_tfu.toml --only timing`` ran on the build's
top database with the tile views that the build wrote, from commit
b578e5d's files (before, 2 threads) and from the branch (after, 3
threads, 60 minutes). Both pass the eight checks of the group. The top
times each tile by its views, so the paths into a tile end on the
``scan_en`` arcs of the tile views, which the build had written with
``scan_en`` free.

=================================== ============= =============
Figure                              Before        After
=================================== ============= =============
Case analysis on ``scan_en``, shift 1             none
Paths from ``scan_en``, shift       none          5,307 ends
Setup from ``scan_en`` at SS, ps    none          +1,531.8
Setup from ``scan_en`` at FF, ps    none          +2,042.7
Hold from ``scan_en`` at SS, ps     none          +94.3
Hold from ``scan_en`` at FF, ps     none          +43.2
Worst setup in shift at SS, ps      +2,456.6      +1,531.8
Worst hold in shift at FF, ps       +8.2          +8.2
Worst setup and hold, all modes, ps +6.2, +8.2    +6.2, +8.2
Timed endpoints, both modes         30,262        35,569
Port registers in shift at SS       1,325         5,149
Port skew in shift at SS, ps        19.2          26.7
=================================== ============= =============

The 5,307 ends are 5,235 SE pins of the top's flops, 56 test enables and
the ``scan_en`` pins of the sixteen tiles. Every ``clk`` register is now
on a port path in ``shift``, so sign-off's port skew of that mode covers
5,149 registers instead of 1,325 and reads 26.7 ps against its bar of
200 ps (5% of 4.0 ns).
Setup is least at the tiles'
pins, where the tile views' setup arc stands, and hold at the SE pin of a
spare flop of the north band:

.. code-block:: text

    scan_en max tfu_lane/scan_en    16 endpoints worst   1531.76 ps at g_lane[12].u_lane/scan_en
    scan_en max SDFH/SE           5235 endpoints worst   2275.97 ps at g_sample[3].u_slice/g_lane[3].weight_operand[9]$_DFF_P_/SE
    scan_en min SDFH/SE           5235 endpoints worst     94.25 ps at spare_north_band_3_flop/SE
    scan_en min tfu_lane/scan_en    16 endpoints worst    175.93 ps at g_lane[2].u_lane/scan_en

At FF the least hold from ``scan_en`` is +43.2 ps at the same spare
flop, and +87.4 ps at ``g_lane[2].u_lane/scan_en``. Sign-off's own report
of ``shift`` at SS starts with the clock-gating checks of the sampler
table's gates (+2,413.3 ps) and then the tiles' pins:

.. code-block:: text

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: g_lane[12].u_lane (rising edge-triggered flip-flop clocked by clk)
                                            1.5318   slack (MET)

4. Views
========

The tile views were written again from the build's tile database with
``tile_abstract.tcl`` of commit ea388e2, one corner a session: all three
are byte for byte those that the build wrote, whose ``scan_en`` carries a
setup and a hold table on ``clk``. With commit b578e5d's SDC in
``shift``, the script stops as it must:

.. code-block:: text

    Error: tile_abstract.tcl, 253 scan_en has the checks '' in .../tfu_lane_ss.lib, not setup and hold

The macro's Liberty views were written again from the build's top with
``top_abstract.tcl`` of commit ea388e2, at SS, TT and FF. Each view
differs from the build's by 40 lines, the four new arcs of ``scan_en``,
and holds every other value byte for byte. The arcs at SS (late view)
and FF (early view) are below, in ps.

========== ============== ============== ============== ==============
Corner     Setup, clk     Hold, clk      Setup, aclk    Hold, aclk
========== ============== ============== ============== ==============
SS         871.1 / 947.3  311.4 / 318.4  16.6 / 37.9    208.3 / 192.0
FF         550.2          225.1          9.6            119.0
========== ============== ============== ============== ==============

Values are rise / fall where they differ at SS, and rise at FF.

``views_sdc.tcl`` of commit ea388e2 read the build's top with the tile
views at all three corners. With the branch's SDC, ``func`` passes with no
path from ``scan_en`` and ``shift`` passes with ``views: matsu_tfu_shift.sdc
holds 2007 ports with their delays, scan_en setup 1531.4 and hold 37.9
ps``. With commit b578e5d's SDC, ``shift`` fails as it must:

.. code-block:: text

    Error: views_sdc.tcl, 138 matsu_tfu_shift_old.sdc is not complete:
    case analysis of 1 on scan_en for shift
    no max path from scan_en in shift
    no min path from scan_en in shift
    no setup or hold arc at 16 tile pins, first g_lane[0].u_lane/scan_en

5. Own checks
=============

``flat_timing`` and ``liberty_views`` of commit f1a3019 ran on the
netlists and parasitics that sign-off extracted in section 3, with the
macro views of section 4 (1 and 2 sessions at once, 1 thread each). Both
pass. Flat, the paths from ``scan_en`` run into the tiles' flops. At SS
the flat setup slack is 5.3 ps below sign-off's on the tile views, which
counts the port delays from another register (integration notes,
section 12).

========== ====================== ====================== =======================
Corner     Setup from ``scan_en`` Hold from ``scan_en``  Worst end of each
========== ====================== ====================== =======================
SS         +1,526.5 ps            +98.8 ps               ``g_lane[12]``, spare
TT         +1,858.3 ps            +64.4 ps               ``g_lane[12]``, spare
FF         +2,041.4 ps            +46.0 ps               ``g_lane[12]``, spare
========== ====================== ====================== =======================

The setup end is ``g_lane[12].u_lane/unpack_unit.significand_3[84]$_DFF_P_/SE``
and the hold end ``spare_north_band_3_flop/SE``. ``func`` finds no path
from ``scan_en`` at any corner. ``liberty_views`` gives 0.7 ps worst at
SS, TT and FF, and each of the eight arcs of ``scan_en`` a corner (setup
and hold, rise and fall, on ``clk`` and ``aclk``) lies within 0.0 ps of
flat.

6. Sessions
===========

The paths from ``scan_en`` in sections 2 and 3 were listed by a scratch
script in the build folder, not committed, that reads the Liberty list,
``layout/final.odb`` and ``parasitics/CORNER.spef`` of each sign-off run,
sources the SDC with ``SIGNOFF_MODE`` set and the clock tree built, and
sets propagated clocks, on-chip variation and gated-clock checks as
sign-off's own session does. Its worst slacks equal those of sign-off's
reports where both give them (+1,913.9 ps at the tile and +1,531.8 ps at
the top, setup in ``shift`` at SS). Sign-off reads the kit's sequential
Liberty with the clock gate's ``when`` condition on ``GCLK`` taken out,
so in sign-off the flops behind the clock gates were timed in ``shift``
before the change as well. With the kit's own file, as the flow and the
own checks read it, OpenSTA passes no rising edge through an ICG whose SE
is held at 1, which a one-flop netlist showed.

7. Failure cases
================

Each check that the change adds or alters was run once on an input that
it must refuse, and failed as below.

=============================== ============================================ ==========================================
Check                           Input                                        Result
=============================== ============================================ ==========================================
``views_sdc.tcl``               commit b578e5d's macro SDC, ``shift``        Fails on four faults (section 4)
``tile_abstract.tcl``           commit b578e5d's tile SDC, ``shift``, SS     Stops: ``scan_en`` has no checks
``top_abstract.tcl``            the branch's SDC with case analysis of 0     Stops: ``scan_en has no setup_rising arc
                                on the load of the ``scan_en`` port, SS      on clk``
``flat_timing``                 commit b578e5d's macro SDC                   ``OWN FAIL``: no setup and no hold path
                                                                             from ``scan_en`` in ``shift`` at SS, TT
                                                                             and FF (six failures)
``liberty_views``               the build's macro views, written with        ``OWN FAIL``: 24 failures, each an arc of
                                ``scan_en`` held low                         ``scan_en`` timed flat alone (``SS
                                                                             scan_en setup from clk rise: path flat
                                                                             alone``); every other arc within 0.7 ps
=============================== ============================================ ==========================================

With commit b578e5d's SDC, ``flat_timing`` gives ``shift`` hold +34.6 ps
at SS and +11.6 ps at FF, against +22.4 and +6.8 ps with the branch's:
with ``scan_en`` at 1 the gated flops were left untimed, and their worst
hold paths are those of ``func``.

8. Figures of record
====================

``signoff run --only timing --record`` at both levels (2 threads each)
renewed the timing figures of ``runs/signoff.csv``. Three change:
``timed_endpoints`` of the tile from 8,460 to 10,581 and of the top from
30,262 to 35,569, and the tile's ``exceptions`` from 2 to 1. The slacks
and the other figures are as before.

9. Not run, and what a later build must do
==========================================

- No full sign-off ran at either level, only the ``timing`` group.
- The tile pins' comparison of ``flat_timing`` runs in ``func``, where
  ``scan_en`` is constant, so the tile views' arcs of ``scan_en`` are not
  held pin by pin to flat timing. They are only seen through the top's
  paths in sections 3 and 5.
- ``clock_tree`` times ``func`` alone, whose case value stays, and was
  not run again.
- ``make views`` was not run. Its SDC check ran by hand (section 4).
- No hold or setup from ``scan_en`` fails on this layout, so nothing waits
  for a layout repair.
- A later ``make signoff`` reruns the tile from its floorplan and the top
  from its placement, since both SDC files are inputs of those stages,
  and rewrites the tile views (``tile_abstract.tcl``) and the macro views
  (``top_abstract.tcl``). The flow's own mode reads the same commands as
  before, so its layout should not move. The tile views come out byte for
  byte, and the macro views gain the four arcs of ``scan_en``. Release
  1.3's macro views and ``matsu_tfu_shift.sdc`` were written before this
  change and lack them, so the next hand-off's must come from that build.
