.. ===========================================================================
.. matsu_tfu-closure-6.rst: sixth closure pass and release 1.1
.. ===========================================================================

==========================================
Macro top closure, sixth pass: release 1.1
==========================================

The fifth pass ended with both levels at SIGNOFF PASS from one clean build
(runs tile-route-h and top-route-ad) and every own check passing. This
pass closes the weak points that a chip team asks about first, before
that build's flow becomes release 1.1: the route repair judging its own
result, the 64-copy array, power at every corner with each tile at its
own activity, one clock insertion table for the chip, and one stage
runner. Setup is at SS and hold at FF, in ps, unless named.

1. Changes and what they were judged on
=======================================

Each change was judged on run top-route-ad's databases, in folders of
their own, before the clean run of section 2.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Judged on, before the clean run
   * - 411c5c7
     - One stage runner and one input stamp for both levels
       (``flow/stage.mk``), and one buffer placement procedure in
       ``top_place.tcl``
     - ``make -n`` of every sign-off step, the rule graph and all 25 hash
       files the same as in the run of record; ``5_gpl.odb`` and
       ``6_place.odb`` byte for byte those of run top-route-ad
   * - c01a278
     - ``route_fix`` in two sessions: the repair (``9_repair.odb``), then
       ``route_fix_check``, which reads it with the tile-edge blockages
       but not the repair's marker blockages, runs one incremental
       detailed route with no wire destroyed, writes
       ``reports/route_fix_check.rpt`` and stops on any marker left. A
       second detailed route in the repair's own session kept the 48
       removed blockages, hence the second session.
     - Run top-route-ad's ``9_route.odb``: repair 728 s, 24 markers inside
       its own M4 blockage; check 284 s, 0 markers; the ECO then gave
       setup +1.4 and hold +4.5 with 146 swaps and one buffer, as in the
       run of record, and sign-off gave SIGNOFF PASS with 31 checks.
       ``make top-route-fix-probe`` planted a ``VSS`` wire on M1 over
       ``aclk_branch/Y``: ``route_fix: 1 markers left ... Short net:VSS
       net:aclk_branch_out M1 (116.028,208.197)``, and the stage stopped
       (858 s at 4 threads).
   * - 9049029
     - M9 straps run to the die's north and south edges
       (``-extend_to_boundary``); the macro LEF's blockages are widened to
       the die area; own check ``array``
     - Placement from the new grid: the instances of ``5_gpl.odb`` and
       ``6_place.odb`` the same as in run top-route-ad. ``array`` on run
       top-route-ad's GDS failed only on M9 ends 0.261 um short of the
       edges; on that GDS with its M9 straps extended, OWN PASS with 4
       copies, 168 M9 and 316 M8 straps, 25,152 rail pins and 13 blocked
       layers; at 232.2 um side by side it failed on the east copies'
       ``VSS`` M9 straps on ``VDD`` lines, and at 437.4 um one above the
       other on the north copies' M8 straps.
   * - 0cc66a7
     - ``clock_tree`` reads the clock pins with no driving cell, as the
       macro's views do, at SS, TT and FF, and writes
       ``clock_insertion.rpt``; it fails when a rising clock tree path of
       the early or late views differs from flat by more than 1 ps
     - Run top-route-ad: ``clk`` 512.2 ps and ``aclk`` 527.6 ps at SS,
       trunk 258.6 ps, tile 225.5 ps, views within 0.00 ps; a TT view read
       as the SS view failed by 113.56 ps. The SDC's ``BUFx4_ASAP7_75t_L``
       had added 10.0 ps (``clk``) and 10.4 ps (``aclk``)
   * - 25cd1b8
     - Own check ``power_corners`` in ``make own-checks``
     - Run top-route-ad: PASS, 151.0, 178.8 and 237.2 mW at SS, TT and FF,
       least annotated level 99.4%, 1,533 s; with
       ``OWN_POWER_DROP_TILE=5``, ``g_lane[5]`` 0.0% annotated at every
       corner and FAIL

2. make signoff at 25cd1b8 (runs tile-route-i and top-route-ae)
===============================================================

This is the run of record and release 1.1's build, on a machine with an
empty ``/var/cache``, so every stage ran from the committed files.
``make signoff`` started at 14:13 in a fresh clone of commit 25cd1b8 with
an empty build folder, at the default thread counts (8, the tile's
sign-off at 4 beside the top's build); CI ran beside it for its first
7 minutes. The tile's flow, views and sign-off were done at 14:47, the top's
route at 15:03, its GDS at 15:28 and its views at 15:37. The top:

::

    balance: tiles to 517.1 ps, 0 pads
    balance: 41 pads
    cts      setup_wns   -30.7 setup_tns   -156.9 hold_wns     2.8
    grt      setup_wns   -49.4 setup_tns  -2301.9 hold_wns     0.9      overflow 0
    route    1070.47 s
    route_fix: 1 markers, 1 nets to route again, 1 at a tile's edge
    route_fix: M4 blockage outside the tile edge at x = 24.192 um      812.92 s
    route_fix: 0 markers left once the repair's blockages went          289.90 s (route_fix_check)
    eco_before setup_wns -17.5 setup_tns   -449.8 hold_wns     0.5
    eco: setup round 1, 76 failing endpoints, 126 cells to SLVT
    eco: setup round 2, 3 failing endpoints, 20 cells to SLVT
    eco: 1 hold endpoints and 0 nets over the slew limit for buffers
    eco      setup_wns     1.4 setup_tns        0.0 hold_wns     4.5
    final    setup_wns     1.4 setup_tns        0.0 hold_wns     4.5

The route, the repair's marker at tile 5's west edge, the ECO and the
final figures are those of run top-route-ad; the M9 straps' new ends and
the LEF's blockages changed neither. ``route_fix_check`` left 0 markers,
so the routing handed to the ECO is clean on the router's own count.

Sign-off. The tile's run ended ``SIGNOFF PASS tfu_lane: 26 passed``
(setup +21.7 ps, hold +5.9 ps, power 10.017 mW). The top's run ended
``SIGNOFF FAIL matsu_tfu (not signed off): 29 passed; failed: rebuilt``:

::

    fail views/matsu_tfu_pins.txt: differs from build/views/matsu_tfu_pins.txt

The built pin order file lists each M9 strap on the south and north edges
as well, since the straps now reach them (84 entries more); the committed
file had not been rebuilt after commit 9049029. Commit 0ded9fe commits the
built file and nothing else; the flow reads no part of it. The top's
sign-off was run again on the same build at 0ded9fe, with ``--record``
as ``make signoff`` runs it:

::

    PASS  rebuilt      1 of 1 items passed
    PASS  slack        30 of 30 items passed   setup/func/SS 0.001375 ns g_sample[0].u_slice/frac_v[3] to g_sample[0].u_slice/g_lane[0].operand[65]; hold/func/FF 0.004533 ns
    PASS  routing      6 of 6 items passed     0 violations, 0 shorts
    PASS  ir           2 of 2 items passed     VDD 1.7357% at g_lane[6].u_lane, VSS 1.2801% at g_lane[7].u_lane (at most 2)
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed, 2134 s
    PASS  lvs          7 of 7 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS matsu_tfu: 30 passed; not applicable: frozen, antenna, faults, record

Power 183.63 mW at TT, die 95,407 um2, cell area 3,709.1 um2, wire
275,579 um; the recorded ``runs/signoff.csv`` is byte for byte the
committed one. ``signoff run --release`` on the same build, each level
into a folder of its own, gave ``SIGNOFF PASS tfu_lane: 27 passed`` and
``SIGNOFF PASS matsu_tfu: 31 passed`` (``record`` 21 of 21 and 23 of 23
items).

Own checks, in ``make signoff`` at 25cd1b8 (the files that they read are
the same at 0ded9fe):

::

    OWN PASS slvt_share tfu_lane 6.9% (1384 of 19982), matsu_tfu 3.6% (819 of 22599), flat 6.7% (22963 of 342311), at most 25%
    OWN PASS outline tfu_lane 194.40 x 23.49 um (height/width 0.12), 603 targets met, 0 missed; matsu_tfu 224.64 x 424.71 um (height/width 1.89), 4142 targets met, 0 missed
    OWN PASS x_after_reset 0 unknown control output values in cycles 4 to 39 (resets released at cycle 8), RTL in Icarus
    OWN PASS scan_shift tfu_lane 3 chains of 679 to 680 flops, 2039 of 2039 flops; matsu_tfu 56 chains of 85 to 731 flops, 37826 of 37826 flops (at most 1200), tiles simulated as their netlist
    OWN PASS clock_tree tile SS clk insertion 225 skew 26; ... top SS clk insertion 512 skew 49; trunk 259; ... flat SS clk insertion 512 skew 49 port 27; ... views within 0.00 ps (limits 595, 100, 30, trunk 285 and views 1 ps)
    OWN PASS flat_timing SS func setup 1.4 hold 23.3, ... TT func setup 103.5 hold 13.2, ... FF func setup 152.0 hold 4.5, ... FF view arcs 84.4 optimism 0.4 ...
    OWN PASS liberty_views SS 0.7, TT 0.7, FF 0.7 ps worst (within 10)
    OWN PASS ir_spread VDD 1.24% at g_sample[3].u_slice/rebuffer5304 (9.2, 48.6), VSS 1.12% at g_sample[1].u_slice/_3126_ (8.6, 258.9), limit 2% of 0.70 V
    OWN PASS array 4 copies at 226.8 x 432.0 um, 168 M9 straps, 316 M8 straps, 25152 rail pins, 13 blocked layers in the LEF
    POWER_LINE

``clock_insertion.rpt`` (ps from the pin, no driving cell; the last column
is the largest difference to the early and late views):

::

    corner clock edge early_min early_max  late_min  late_max view_diff
    SS     clk   rise    398.53    441.11    457.35    512.23      0.00
    SS     clk   fall    428.89    475.43    495.26    542.25      3.40
    SS     aclk  rise    441.89    456.91    513.30    527.58      0.00
    TT     clk   rise    309.08    344.97    353.58    399.06      0.00
    TT     clk   fall    329.00    360.44    376.37    418.02      4.05
    TT     aclk  rise    332.58    343.35    384.06    394.44      0.00
    FF     clk   rise    256.07    289.53    292.30    333.90      0.00
    FF     aclk  rise    269.03    277.31    309.12    317.06      0.00

``array`` at the pitches that must fail, on the same GDS and LEF
(``make own-array OWN_ARRAY_PITCH_X=... OWN_ARRAY_PITCH_Y=...``):

::

    232.2 x 432.0: fail: south-east copy: VSS M9 strap on a VDD line of the grid (21, the first at x = 234.200), and three more of this kind
    OWN FAIL array 4 copies at 232.2 x 432.0 um, ...
    226.8 x 437.4: fail: north-west copy: VSS M8 strap on a VDD line of the grid (40, the first at y = 439.670), and three more of this kind
    OWN FAIL array 4 copies at 226.8 x 437.4 um, ...

3. Power at every corner
========================

POWER_SECTION

4. Open and weak points found
=============================

- The views' falling-edge clock tree paths of ``clk`` read 3.40 ps (SS)
  and 4.05 ps (TT) off flat timing. ``top_abstract.tcl`` reads the tiles'
  parasitics, then the SDC, then the top's parasitics again, and in that
  order OpenSTA times the tiles' flops up to 6.3 ps early at SS against
  each file read once (measured on run top-route-ad). No register takes
  the falling edge, and ``clock_tree`` records it without failing. Reading
  the SDC first and each file once was not tried in this pass.
- ``array`` reads shapes and pins only: no DRC of abutted copies, and the
  LEF does not block the cut layers.
- ``power_corners`` uses a zero-delay simulation (no glitch power); the
  pins that its activity does not reach take the timer's propagated
  activity.
- ``route_fix_check`` runs in a session of its own because a second
  detailed route in the repair's session kept the 48 removed blockages.
  When the router's own report holds no marker, the check runs no pass
  and writes the routing as it stands, on the router's count of 0,
  without a line that says so.
- ``duplicates`` on the changes since commit 3d19401 finds the flat
  design's loading and parasitic reading of ``power_corners.tcl`` (lines
  11 to 26) repeated from ``flat_timing.tcl``, and their argument parsing
  alike in the two Python scripts. Not merged in release 1.1, whose
  commits after 0ded9fe change records and documents only.
- Mutant survivors 21, 93 and 101 stand as before (the bench's own
  document, section 5).
