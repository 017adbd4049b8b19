.. ===========================================================================
.. matsu_tfu-closure-5.rst: fifth closure pass of the macro top
.. ===========================================================================

==========================================
Macro top closure, fifth pass
==========================================

The fourth pass ended with both levels at SIGNOFF PASS from one clean
build (runs tile-route-d and top-route-w) and two own checks failing:
``flat_timing`` (the tile views 4.0 ps optimistic at SS) and
``clock_tree`` (trunk 314.6 ps against 285, a port register 46.5 ps from
the mean arrival against 30). This pass takes the view writer's fix, the
balance target from the tiles alone, a repair of the router's markers
that clears the M6 short left in run top-route-v, load ranges in the
macro's views and a fix of the ECO's hold buffers on held nets. Every run
below is a ``make signoff`` in a fresh clone of the commit named, in a
folder of its own with an empty build folder, at 8 threads (the tile's
sign-off at 4 beside the top's build). Setup is at SS and hold at FF, in
ps, unless named.

1. Changes and what they were judged on
=======================================

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Judged on, before any clean run
   * - cf63278
     - Tile views give each input pin, the clock among them, its load
       range (``rise_capacitance_range``, ``fall_capacitance_range``)
     - own ``flat_timing`` on run top-route-w's sign-off data with such
       views: optimism 0.2 ps at SS, TT and FF (fourth pass, section 6)
   * - 44fa35a
     - ``route_fix``: a marker on M5 or above at a tile also blocks M7
       over the tile, from the side edge to 1 um inside it, along the
       marker's nets' pins and 2 um beyond them, for the repair alone
     - ``route_fix`` on run top-route-v's ``9_route.odb`` and marker
       report (4 threads): 0 markers left in 814 s, where the old repair
       had left the M6 short of ``g_sample[2].u_slice/_0319_`` at tile 10
       after 1,585 s
   * - ad4288b
     - The macro's views carry the same load ranges; the writer is shared
       (``pin_capacitance.tcl``) and checks the frame's capacitance
       against the range's most
     - ``top_abstract.tcl`` on run top-route-w's netlist and SPEF at SS,
       TT and FF: 1,398 input pins with a range (``clk`` 2.33 to 2.92 fF,
       ``aclk`` 2.52 to 3.11 fF at SS). Its first run stopped on the
       frame's check at ``tex_valid``: a bus group's own capacitance
       (0.0000) had been taken for a pin's; bus groups are now skipped.
       Sign-off's ``macros`` check on the ranged tile views: 7 of 7
   * - 8fbbf7d
     - Balance target 20 ps short of the tiles' estimated arrival plus
       8 ps, with the latest branch no longer raising it
     - run top-route-v's figures (target 20 ps short: trunk 267.8 ps,
       farthest port register 27.9 ps from the mean); the 8 ps were meant
       to split the two margins
   * - 66433ee
     - ECO: a hold or slew buffer on a dont_touch net frees the net for
       its insertion alone and holds both parts again
     - run top-route-aa (section 3)
   * - 61088c7
     - Balance target back to 20 ps short of the tiles
     - run top-route-ab (section 4)

2. make signoff at cf63278 (runs tile-route-e and top-route-z)
==============================================================

The tile (run tile-route-e) gave SIGNOFF PASS with 26 checks, setup
+21.7 ps and hold +5.9 ps; its netlist and LEF equal those of run
tile-route-d (``cmp``), and its views those of the view experiment. The
top ran with the balance target of fe2d291:

::

    balance: tile registers at 515.3 ps (tile tree 199.2 ps), latest branch 527.6 ps, target 527.6 ps
    balance: tiles to 558.1 ps, 31 pads
    grt      setup_wns   -50.8 setup_tns    -2290.6 hold_wns     2.1      overflow 0
    route    1107.56 s, 1 marker: Metal Spacing, op_valid[7] on M4 at tile 6's west edge (24.131 to 24.192 um)
    route_fix: M4 blockage outside the tile edge at x = 24.192 um
    route_fix: 27 markers left                      1401.55 s

Of the 27 markers, 24 (23 shorts and one spacing marker on M4) lie
inside the repair's own M4 blockage (x = 24.092 to 24.192 um, y = 248.4 to 250.5 um), by their
boxes: wires of other nets that reach tile 6's M4 pins there. The
blockage is checked against cells with signal pins under it, not against
other nets' wires into the tile's pins, and the markers are counted
while it stands. The other three are two M6 shorts and a V6 cut spacing
marker at (24.37 to 24.49, 247.42 um), at tile 6's west edge, of the kind
that commit 44fa35a repairs. The run was stopped in the ECO, since the
same flow with the new balance target (section 3) was already further
on. The M4 branch of the repair is listed in section 6.

3. make signoff at 8fbbf7d (runs tile-route-f and top-route-aa)
===============================================================

::

    balance: tile registers at 515.3 ps (tile tree 199.2 ps), latest branch 527.6 ps, target 503.3 ps
    balance: tiles to 528.5 ps, 15 pads
    balance: 68 pads                                 (82 in run top-route-z)
    cts      setup_wns   -19.3 hold_wns   -11.3
    grt      setup_wns   -29.6 hold_wns    -0.5      overflow 0
    route    836.72 s, 0 markers
    eco_before setup_wns -13.2 hold_wns    -2.9
    eco: hold round 1, 2 failing endpoints, 0 cells to LVT
    [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'g_lane\[8\].u_lane/res_ready'

The hold endpoints left for buffers were tile pins on the ``res_ready``
spine (``res_ready_south_out``, ``res_ready_north_out``), which the
placement stage builds and holds dont_touch, so that neither the tree's
nor the ECO's repair could insert a buffer there. Commit 66433ee frees
such a net for the insertion alone and holds both of its parts again.

4. The ECO onwards at 66433ee (run top-route-ab)
================================================

The build of run top-route-aa was brought to commit 66433ee and ``make
signoff`` ran again; only the ECO and later stages reran, since no other
stage's input had changed.

::

    eco: HB1xp67_ASAP7_75t_L before 1 loads of the held net res_ready_south_out
    eco: HB1xp67_ASAP7_75t_L before 1 loads of the held net res_ready_north_out
    eco: 3 buffers
    eco      setup_wns     1.0 setup_tns        0.0 hold_wns     2.3 hold_tns       0.0
    final    setup_wns     1.0 setup_tns        0.0 hold_wns     4.5 hold_tns       0.0

Sign-off (the tile's again as run tile-route-f):

::

    SIGNOFF PASS tfu_lane: 26 passed
    PASS  slack        30 of 30 items passed        note: timed by the project's Liberty views as given, not flat: tfu_lane
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed, 1770 s
    SIGNOFF PASS matsu_tfu: 30 passed; not applicable: frozen, antenna, faults, record

Setup +0.99 ps, hold +4.45 ps, power 183.6 mW, die 95,406.9 um2, cell
area 3,695.0 um2 (``runs/signoff.csv`` of that build). Own checks:

::

    OWN PASS slvt_share tfu_lane 6.9% (1384 of 19982), matsu_tfu 3.4% (763 of 22490), flat 6.7% (22907 of 342202), at most 25%
    OWN PASS outline ... matsu_tfu 224.64 x 424.71 um (height/width 1.89), 4142 targets met, 0 missed
    OWN PASS x_after_reset 0 unknown control output values in cycles 4 to 39 (resets released at cycle 8), RTL in Icarus
    OWN PASS scan_shift ... matsu_tfu 56 chains of 85 to 731 flops, 37826 of 37826 flops (at most 1200), tiles simulated as their netlist
    OWN FAIL clock_tree ... trunk 296; ... flat SS clk insertion 553 skew 68 port 39; ... (limits 595, 100, 30 and trunk 285 ps)
    OWN FAIL flat_timing SS func setup -2.9 hold 21.3, ... SS view arcs 156.9 optimism 0.2 ..., TT ... optimism 0.3 ..., FF func setup 141.1 hold 4.5 ... optimism 0.3 ... (optimism at most 1)
    OWN PASS liberty_views SS 0.8, TT 0.8, FF 0.9 ps worst (within 10)

The views' optimism is gone (0.2 to 0.3 ps against 4.0, 2.6 and 1.8 in
run top-route-w). Two misses remain:

- ``clock_tree``: the 8 ps raised the trunk from 267.8 ps (run
  top-route-v) to 296.4 ps, and slice 3's ``valid`` register came
  38.8 ps before the mean arrival. The tiles are padded last to the
  strip's mean arrival and 20 ps, so they took 15 pads, and their
  32,624 of the 37,741 registers set the flat mean. The split did not
  split; commit 61088c7 takes the target back to 20 ps short of the
  tiles, as in run top-route-v.
- ``flat_timing``: flat setup -2.85 ps at SS from ``res_ready`` to
  ``g_lane[15].u_lane/fifo_unit.write_slot[2]`` (and seven more into the
  same tile's result FIFO, down to -0.12 ps). Sign-off times the top on
  the tile views, where the tiles' registers are none, so its port
  delays count from the strip's register nearest the strip's mean
  (``g_sample[2].u_slice/g_lane[0].operand[177]``). Flat timing counts
  them from the register nearest the mean of all registers, the tiles'
  among them (``g_lane[1].u_lane/blend_unit.rows_8[0][77]``, 527.8 ps
  at SS, late). The launch of every input path thus starts later flat
  than on the views. The path's capture register in tile 15 is clocked
  466.0 ps after the edge (early, with the 5% derate), 61.8 ps before
  that reference; the tiles' clock arrivals spread over 28.9 ps at
  global route, against 15.0 ps in run top-route-z.

5. make signoff at 61088c7 (runs tile-route-h and top-route-ad)
===============================================================

This is the run of record. ``make signoff`` started at 23:51 and its
last own check ended at 02:20 (2 h 29 min), with exit status 0; it ran
beside run top-route-ac and run top-route-ab's own checks, so its stage
times are not those of an idle machine. The tile's netlist, LEF and three
views equal those of runs tile-route-e and tile-route-f (``cmp``). The
top:

::

    balance: tile registers at 515.3 ps (tile tree 199.2 ps), latest branch 527.6 ps, target 495.3 ps
    balance: tiles to 517.1 ps, 0 pads
    balance: 41 pads                                 (68 in run top-route-aa, 82 in run top-route-z)
    cts      setup_wns   -30.7 setup_tns   -156.9 hold_wns     2.8
    grt      setup_wns   -49.4 setup_tns  -2301.9 hold_wns     0.9      overflow 0
    route    1175.49 s, 1 marker: Metal Spacing, net5267 on M4 at tile 5's west edge (24.131 to 24.192 um)
    route_fix: M4 blockage outside the tile edge at x = 24.192 um
    route_fix: 24 markers left                      742.85 s
    eco_before setup_wns -17.5 setup_tns   -449.8 hold_wns     0.5
    eco: setup round 1, 76 failing endpoints, 126 cells to SLVT
    eco: setup round 2, 3 failing endpoints, 20 cells to SLVT
    eco: 1 hold endpoints and 0 nets over the slew limit for buffers
    eco      setup_wns     1.4 setup_tns        0.0 hold_wns     4.5      eco_drc.rpt empty
    final    setup_wns     1.4 setup_tns        0.0 hold_wns     4.5

All 24 markers that ``route_fix`` counted (23 shorts and one spacing
marker) lie inside its own M4 blockage (x = 24.092 to 24.192 um), by
their boxes, as in run top-route-z. The
ECO's detailed route, after the blockage had gone, left no marker
(``eco_drc.rpt`` is empty), and sign-off's ``routing`` finds 0
violations and 0 shorts. Clock arrivals at global route:

::

    clock region      cor  regs     min    mean     max    skew
    aclk  west_strip  ss     85   533.1   539.1   548.5    15.4
    clk   channels    ss     29   475.5   476.6   477.5     2.0
    clk   tiles       ss     16   489.7   491.5   497.6     7.9
    clk   west_strip  ss   5088   489.3   503.9   538.1    48.8

Sign-off:

::

    SIGNOFF PASS tfu_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    PASS  slack        30 of 30 items passed        setup 0.001375 ns g_sample[0].u_slice/frac_v[3] to g_lane[0].operand[65]; hold (FF) 0.004533 ns
    PASS  routing      6 of 6 items passed          0 violations, 0 shorts, 0 of 24326 signal nets open
    PASS  clocks       16 of 16 items passed        port skew 30.7 ps at SS (at most 44.5), slew 29.9 ps at TT
    PASS  ir           2 of 2 items passed          VDD 1.7357%, VSS 1.2801% (at most 2)
    PASS  drc          3 of 3 items passed, 1604 s  note: the deck ran on 198 of the die's 989 windows
    PASS  lvs          7 of 7 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS matsu_tfu: 30 passed; not applicable: frozen, antenna, faults, record

Setup +1.4 ps at SS, hold +4.5 ps at FF, power 183.6 mW at TT, die
95,406.9 um2, cell area 3,709.1 um2, wire 275,579 um (``runs/signoff.csv``
of that build). Own checks:

::

    OWN PASS slvt_share tfu_lane 6.9% (1384 of 19982), matsu_tfu 3.6% (819 of 22599), flat 6.7% (22963 of 342311), at most 25%
    OWN PASS outline tfu_lane 194.40 x 23.49 um (height/width 0.12), 603 targets met, 0 missed; matsu_tfu 224.64 x 424.71 um (height/width 1.89), 4142 targets met, 0 missed
    OWN PASS x_after_reset 0 unknown control output values in cycles 4 to 39 (resets released at cycle 8), RTL in Icarus
    OWN PASS scan_shift tfu_lane 3 chains of 679 to 680 flops, 2039 of 2039 flops; matsu_tfu 56 chains of 85 to 731 flops, 37826 of 37826 flops (at most 1200), tiles simulated as their netlist
    OWN PASS clock_tree tile SS clk insertion 245 skew 26; tile FF clk insertion 145 skew 18; top SS aclk insertion 538 skew 15; top SS clk insertion 522 skew 49; trunk 268; top FF aclk insertion 322 skew 8; top FF clk insertion 339 skew 38; flat SS aclk insertion 538 skew 15 port 9; flat SS clk insertion 522 skew 49 port 27; flat FF aclk insertion 322 skew 8 port 5; flat FF clk insertion 339 skew ...
    OWN PASS flat_timing SS func setup 1.4 hold 23.3, SS shift setup 2438.7 hold 39.5, SS view arcs 157.1 optimism 0.3 latency 14.7 (24 arcs on the view alone), TT func setup 103.5 hold 13.2, TT shift setup 2579.2 hold 22.2, TT view arcs 109.3 optimism 0.3 latency 10.5 (24 arcs on the view alone), FF func setup 152.0 hold 4.5, FF shift setup 2659.3 hold 14.2, FF view arcs 84.4 optimism 0.4 latency ...
    OWN PASS liberty_views SS 0.7, TT 0.7, FF 0.7 ps worst (within 10), table build/own_checks/final/liberty_views/liberty_views.rpt
    OWN PASS ir_spread VDD 1.24% at g_sample[3].u_slice/rebuffer5304 (9.2, 48.6), VSS 1.12% at g_sample[1].u_slice/_3126_ (8.6, 258.9), limit 2% of 0.70 V; tile pins cut into 36 pieces of 5.39 um a strip, metal unchanged

The own check ``clock_tree`` passes: trunk 267.5 ps against 285, the
farthest port register (``g_sample[3].u_slice/texel[46]``) 27.3 ps from
the mean arrival against 30, ``clk`` insertion 522.2 ps and skew 48.7 ps
at SS, ``aclk`` 537.9 ps. Flat setup is +1.38 ps at SS, on the same path
as sign-off's on the views, and no input path is among the flat
check's ten worst setup paths at SS (the tenth at +7.0 ps). With the
tiles unpadded, their arrivals lie within 7.9 ps of each other at global
route (28.9 ps in run top-route-aa). ``flat_timing`` passes at every corner and mode: flat
hold +23.3, +13.2 and +4.5 ps at SS, TT and FF in ``func``, and the tile
views' optimism 0.3, 0.3 and 0.4 ps against 1 ps. ``liberty_views`` finds
the macro's views within 0.7 ps of flat at SS, TT and FF, and
``ir_spread`` 1.24% on VDD and 1.12% on VSS. ``signoff/pending`` is empty.

``signoff run --release`` on the same build, each level into a folder of
its own, gave ``SIGNOFF PASS tfu_lane: 27 passed`` and ``SIGNOFF PASS
matsu_tfu: 31 passed`` (``record`` 23 of 23 items among them).

6. Open and weak points found
=============================

- ``route_fix``'s blockage for a marker below M5 at a tile's side edge
  covers other nets' wires into the tile's pins on that layer, and its
  markers are counted while it stands (run top-route-z: 24 of 27; run
  top-route-ad: 24 of 24). In run top-route-ad the ECO's detailed route
  left no marker once the blockage had gone; a run whose ECO needs no
  buffer would write ``route_fix``'s routing as it stands, which
  sign-off's ``routing`` and ``drc`` checks then judge. Not changed in
  this pass.
- The views' latest clock tree paths read 10.0 ps (``clk``) and 10.3 ps
  (``aclk``) below ``clock_tree``'s insertion at SS; the check reads the
  SDC's driving cell on the clock ports, which the views leave out. That
  cause was not measured on its own.
- The integration notes' sections 6 to 9 (port timing, timing views,
  resets, scan) had been dropped by the edit of commit 8190ca9; they are
  restored from commit d0176f4, with the views' load ranges added.
- Mutant survivors 21, 93 and 101 stand as before (the bench's own
  document, section 5).
