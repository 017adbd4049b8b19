.. ===========================================================================
.. matsu_tfu-closure-4.rst: fourth closure pass of the macro top
.. ===========================================================================

==========================================
Macro top closure, fourth pass
==========================================

After release 1.0 the top's detailed routing also blocks the M3 tracks
beside the tiles' side edges (commit 49522e6), and run top-route-u showed
no routing marker with it, but no single run had given the top SIGNOFF
PASS. This pass runs ``make signoff`` from an empty build folder at that
flow (runs tile-route-d and top-route-w), changes the clock tree's balance
target for the own check ``clock_tree`` (run top-route-v), and runs
``make signoff`` again at that change (run top-route-x). Setup is at SS
and hold at FF, in ps.

1. Clean make signoff at fe2d291
================================

A fresh clone of commit fe2d291 in a folder of its own, with an empty
build folder and 8 threads, ran ``make signoff``. Commit fe2d291 differs
from 49522e6 in the ``signoff`` target of the Makefile only, which now
runs the tile's sign-off beside the top's build on 4 threads.

The tile's stages and views (run tile-route-d) are those of run
tile-route-c byte for byte: ``final.v``, the LEF and the three Liberty
views compared equal with ``cmp``. The top's placement, tree and global
route (run top-route-w) are those of run top-route-r byte for byte
(``6_place.odb``, ``7_cts.odb``, ``8_grt.odb``), and its routed database
``9_route.odb`` and final netlist are those of run top-route-u, which
routed the release's global route with the same flow.

::

    route      1398.62 s 10530524 kB
    route_fix    29.69 s
    eco         753.52 s
    final    setup_wns     0.4 setup_tns        0.0 hold_wns     4.5 hold_tns       0.0 cells 595642

Detailed routing and the ECO's route each ended with no marker
(``route_drc.rpt`` and ``eco_drc.rpt`` empty).

The tile's sign-off (run beside the top's build) gave SIGNOFF PASS with
26 checks, setup +21.7 ps and hold +5.9 ps, as in run tile-route-c. The
top's sign-off gave the first SIGNOFF PASS of the macro:

::

    PASS  slack        30 of 30 items passed
    PASS  routing      6 of 6 items passed      0 violations, 0 shorts, 0 of 24962 signal nets open
    PASS  clocks       16 of 16 items passed    port skew 37.8 ps at SS (at most 44.5), slew 25.8 ps at TT
    PASS  ir           2 of 2 items passed      VDD 1.736%, VSS 1.280% (at most 2)
    PASS  drc          3 of 3 items passed      0 violations, 2717 s
    PASS  lvs          7 of 7 items passed
    PASS  levels       1 of 1 items passed      build/signoff/tfu_lane/report.json says PASS
    SIGNOFF PASS matsu_tfu: 30 passed; not applicable: frozen, antenna, faults, record

Setup +0.4 ps at SS (``frac_u[5]`` to ``operand[65]`` of slice 1), hold
+4.6 ps at FF, power 183.8 mW at TT, die 95,407 um2 and cell area
3,772.6 um2, as in run top-route-r.

``signoff run --release`` on the same build, each level into a folder of
its own, gave ``SIGNOFF PASS tfu_lane: 27 passed`` and ``SIGNOFF PASS
matsu_tfu: 31 passed`` (``record`` 23 of 23 items among them).

The own checks ran on sign-off's netlists and parasitics of both levels:

::

    OWN PASS slvt_share tfu_lane 6.9% (1384 of 19982), matsu_tfu 3.5% (812 of 23236), flat 6.7% (22956 of 342948), at most 25%
    OWN PASS outline ... matsu_tfu 224.64 x 424.71 um (height/width 1.89), 4142 targets met, 0 missed
    OWN PASS x_after_reset 0 unknown control output values in cycles 4 to 39 (resets released at cycle 8), RTL in Icarus
    OWN PASS scan_shift ... matsu_tfu 56 chains of 85 to 731 flops, 37826 of 37826 flops (at most 1200), tiles simulated as their netlist
    OWN FAIL clock_tree ... trunk 315; ... flat SS clk insertion 571 skew 68 port 47; ... (limits 595, 100, 30 and trunk 285 ps)
    OWN FAIL flat_timing SS func setup 0.4 hold 21.3, ... SS view arcs 153.3 optimism 4.0 ... TT ... optimism 2.6 ... FF func setup 152.1 hold 4.6 ... optimism 1.8 ... (optimism at most 1)
    OWN PASS liberty_views SS 0.7, TT 0.7, FF 0.7 ps worst (within 10)
    OWN PASS ir_spread VDD 0.98% at g_sample[2].u_slice/_2565_ (10.3, 144.7), VSS 1.16% at g_sample[1].u_slice/_3126_ (8.6, 258.9), limit 2% of 0.70 V

The figures of ``clock_tree`` and ``flat_timing`` are those of run
top-route-r to 0.1 ps but for the flat hold (+21.3 ps at SS and +4.6 ps
at FF against +21.5 and +4.7). The whole ``make signoff`` took 3 h 29 min
(16:06 to 19:36), and ended with a non-zero status because of the two
failing own checks.

2. The balance target (run top-route-v)
=======================================

The own check ``clock_tree`` failed in run top-route-r on two items: the
trunk took 314.6 ps to the tile pins against its 285 ps budget, and the
input register ``last`` of slice 3 stood 46.5 ps before the mean arrival
against 30 ps.

The tree stage's log of that run reads:

::

    balance: latest branch 527.7 ps at g_sample\[3\].u_slice/level$_DFF_P_/CLK
    balance: tile registers at 515.6 ps (tile tree 199.2 ps), latest branch 527.7 ps, target 527.7 ps
    balance: tiles to 557.6 ps, 30 pads

The latest branch is not the far sinks' copy alone, as the last records
said. A walk of the tree in ``7_cts.odb`` from ``level`` up to the pin
finds ``clk_far_1``, ``clk_far_2``, ``clkbuf_0`` of slice 3's
``input_clk``, the slice's ``u_input_gate`` and the slice's tap. The
balance stage counts everything below a clock gate as one group and takes
the mean of up to 40 of its registers, so the latest branch was the whole
group below ``u_input_gate``: 324 registers, ``last`` and ``level`` the
first two of them. Once routed (the own check's flat arrivals at SS,
midpoint of early and late), those 324 registers came at 479.7 ps on
average against 510.1 ps for all registers of the macro, 30.4 ps early;
``last`` and ``level`` came at 463.5 ps. Every other branch of the west
strip, the control and the tiles had been padded up to the group's
estimate, which raised the trunk.

The tree stage now sets the target to 20 ps short of the tiles' estimated
register arrival, and leaves a later branch as it is. Run top-route-v
took the placement of the release build (``6_place.odb`` of run
top-route-r) and ran the top from the tree to GDS with the change, on
4 threads, in a work tree of its own:

::

    balance: tile registers at 515.6 ps (tile tree 199.2 ps), latest branch 527.7 ps, target 495.6 ps
    balance: tiles to 516.9 ps, 0 pads
    balance: 41 pads                                  (80 in run top-route-r)

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-r
     - top-route-v
   * - Setup after the tree, global route, before the ECO, final
     - -28.8, -41.5, -16.5, +0.4
     - -31.6, -47.3, -13.9, +3.3
   * - Hold at FF, final
     - +4.6
     - +4.3
   * - Tiles' and west strip's mean register arrival at SS, final report
     - 510.7, 501.6
     - 463.4, 452.8
   * - West strip's skew at SS, final report
     - 65.5
     - 45.2
   * - Markers after the route, ``route_fix`` and the ECO
     - 2, 1, 1 (the M2 marker at tile 13 left)
     - 3, 1, 1 (M6 short at tile 10)

The own check ``clock_tree``, run on the flow's final netlist and SPEF of
run top-route-v (not on sign-off's views, since no sign-off run was made
of it), passed: trunk 267.8 ps against 285, ``clk`` insertion 522.5 ps and
skew 48.6 ps at SS, ``aclk`` insertion 539.1 ps, and the farthest port
register ``g_sample[3].u_slice/probe[1]`` 27.9 ps after the mean arrival
against 30 ps. The slice-3 input group thus went from 30 ps early to
28 ps late: its own tree sets its arrival, and the target now lies below
it. The two margins (17 ps on the trunk, 2 ps on the port window) pull
the target in opposite directions; a target about 8 ps higher would split
them.

Detailed routing at 4 threads left one M6 short at tile 10's west edge:
``g_sample[2].u_slice/_0319_`` runs on M6 from the strip to the M7 track
at 24.336 um, the third track inside the tile's edge, 0.17 um into the
tile's M6 obstruction (24.192 to 24.363 um). The blocked M7 tracks are
the first two inside the edge (specification, section 6.5). ``route_fix``
took 1,585 s on it and left it. No run at 8 threads has shown it.

3. Flat timing against the tile views
=====================================

The own check ``flat_timing`` reads the tile views up to 2.0 ps above flat
on input setup and 4.0 ps above on output hold at SS (run top-route-r).
Sign-off's extraction sets each via layer's resistance in the database
before it extracts, since the kit's rules hold none. The tile's own
extraction in the flow (``final.spef``, from which the views are written)
was compared with sign-off's SS parasitics of run tile-route-c: the two
files differ in their date line only, and a third extraction with the
kit's via resistances written into the database by hand gave the same
file again. The views' parasitics are therefore not the cause. The
offset scales with the corner (2.0, 0.6 and -0.3 ps on input setup at SS,
TT and FF, with the 2 ps guard band in), which points at a delay in the
clock or data path that the views model differently from flat; section 6
finds it.

4. make signoff at d3a75d7 (run top-route-x)
=============================================

A fresh clone of commit d3a75d7, the balance target's change, ran ``make
signoff`` with 8 threads. Its tile stages and views and the top's stages
through placement were copied from the build of runs tile-route-d and
top-route-w, whose inputs are the same files (the tile's synthesis stamp
names the RTL by its absolute path, which was rewritten to the clone's);
``make`` ran no tile stage and started the top at the tree.

The top's tree and global route came out byte for byte those of run
top-route-v at 4 threads (``7_cts.odb``, ``8_grt.odb``), and detailed
routing at 8 threads left the same three markers as there:

::

    violation type: Short   inst:g_lane\[13\].u_lane net:op_texel\[1761\]  (24.3730, 59.3280) - (24.4910, 59.3600) on Layer M6
    violation type: Short   inst:g_lane\[10\].u_lane net:g_sample\[2\].u_slice/_0319_  (24.1920, 141.5040) - (24.3630, 141.5360) on Layer M6
    violation type: Lef58CutSpacingTable   net:op_texel\[1761\]  (24.4160, 59.3280) - (24.4480, 59.3600) on Layer V6

Since ``route_fix`` had left the short at tile 10 in run top-route-v after
1,585 s, the run was stopped in ``route_fix`` and the change reverted
(commit 7cd03fd), so that the flow at the final commit is that of run
top-route-w, the run of record. The balance target stays open in
``signoff/pending`` (``clock_tree``) with both figures.

Both shorts are M6 wires that leave the west strip and end on an M7 track
over the tile, 0.14 to 0.30 um inside its west edge, beyond the two
blocked tracks. A probe of run top-route-v's ``9_fix.odb`` gives the pins
of the net that ``route_fix`` left:

::

    net g_sample\[2\].u_slice/_0319_
      pin hold9309/A 23.508 155.043
      pin g_sample\[2\].u_slice/g_lane\[3\].operand\[247\]$_DFF_P_/QN 23.692 154.467
      pin g_sample\[2\].u_slice/_3292_/A 23.616 141.237

All three pins lie within 0.7 um of the strip's east edge, where the tiles
stand with no placement halo (``top_floorplan.tcl``), and 14 um apart
north to south; the net's vertical run went to M7 over tile 10 and came
back on M6 across the tile's edge. The other short's net,
``op_texel[1761]``, runs from slice 3 (17.9, 50.5 um) to tile 13's pin at
(24.192, 58.704 um). A placement keep-out of a few tracks along the
strip's east edge beside the tiles would leave the vertical layers there
to such nets; it changes the placement and was not run. The global route
of run top-route-v has no overflow.

5. Keeping the strip's fences off the tile column (run top-grt-y)
=================================================================

To leave the strip's vertical tracks beside the tiles to nets like
``_0319_``, run top-grt-y stopped the five fences of the west strip 18
sites (0.972 um) short of the tile column (x = 23.220 um against the
column's 24.192 um), with the balance target of commit d3a75d7, in a work
tree of its own at 8 threads. A first try with placement blockages of
1 um beside each tile instead stopped global placement with GPL-0305
(the gradient diverged in the fences of the sampler table and the
control, whose overflow stayed at 2.13 and 1.23). With the fences
trimmed, placement passed (setup -0.6 ps against +0.1 ps in run
top-route-w) and the tree stage gave the same target as run top-route-v,
but global routing left 2 of overflow on M5 (bottleneck at gcell
(247, 365)) and a missing route to ``g_lane[8].u_lane/rst_n``, so the
stage stopped before detailed routing, as the flow requires. Nothing of
it was committed to the flow.

6. Flat timing against the tile views: the clock pin's load
===========================================================

The offset that section 3 left open was traced on one pin, with a
session of flat timing and one on the views, both on the sign-off
netlists and SS parasitics of runs tile-route-d and top-route-w and the
own checks' port delays at the ideal edge. The path into
``g_lane[7].u_lane/res_ready`` reads setup slack 622.51 ps flat and
624.43 ps on the views. Its capture clock differs at the pad that drives
the tile's clock pin:

::

    flat,  early clock:   6.44   43.75   31.03 1164.08 ^ clk_pad_646765/Y (BUFx2_ASAP7_75t_L)
    views, early clock:   7.51   49.47   34.16 1167.20 ^ clk_pad_646765/Y (BUFx2_ASAP7_75t_L)
    flat,  late clock:    7.51   50.34   37.07  315.52 ^ clk_pad_646765/Y (BUFx2_ASAP7_75t_L)

(load in fF, slew, delay and arrival in ps). The tile's own net on its
clock port, timed alone (``report_net clk``), has 3.376 to 4.516 fF of pin
capacitance, from the ranges of its two BUFx12f inputs (1.688 to
2.258 fF each), and 2.949 fF of wire: 6.325 fF at the least and 7.465 fF
at the most. ``write_timing_model`` writes the most alone
(``capacitance : 7.4647``), so the top's early clock reaches every tile
3.1 ps later on the views than flat, which makes the inputs' setup and the
outputs' hold read better on the views, by more at the slower corners.

Views with the clock pin's range added by hand (``rise_capacitance_range
(6.32487, 7.46469)`` at SS, 6.74 to 7.82 fF at TT, 7.31 to 8.38 fF at FF)
gave, with the same sign-off data, ``OWN PASS flat_timing`` with 0.2 ps of
optimism at each corner. The view writer on branch
``views-pin-capacitance`` (commit 1eb81f0) now gives every input pin its
range from the tile's own net, 259 pins with a net; the views it wrote
from run tile-route-d's database equal that run's views but for those
lines, and the own check passed with them as well:

::

    OWN PASS flat_timing SS func setup 0.4 hold 21.3, ... SS view arcs 157.0 optimism 0.2 ...
      TT ... optimism 0.2 ..., FF func setup 152.1 hold 4.6, ... optimism 0.2 ... (optimism at most 1)

    SS     res_data           512      -0.3      -0.4       0.1       0.1
    SS     res_ready           16      -1.8      -1.8      -5.7      -5.9
    SS     op_weight         1088      -1.8      -2.1      -5.3      -5.6

The inputs now read 1.8 ps below flat on setup and 5.5 ps on hold, the
guard bands of 2 ps and 5 ps less the rest. The change is not in the run
of record: new tile views change the inputs of every top stage, so it
needs a clean ``make signoff`` of its own, whose top tree and repair will
see the earlier tile clock.

The change of commit 1eb81f0 to ``flow/scripts/tile_abstract.tcl``, as
``git show`` gives it, so that the record holds it whatever becomes of the
branch:

.. code-block:: diff

   diff --git a/flow/scripts/tile_abstract.tcl b/flow/scripts/tile_abstract.tcl
   index 42d2d67..54d6048 100644
   --- a/flow/scripts/tile_abstract.tcl
   +++ b/flow/scripts/tile_abstract.tcl
   @@ -26,6 +26,39 @@ read_spef $::tile_build/final.spef
    set view $::tile_build/tfu_lane_$corner.lib
    write_timing_model -library_name tfu_lane_$corner -cell_name tfu_lane $view
    
   +# Each input's load at its least and its most, as the tile's own net gives
   +# it with the pin capacitance ranges of the cells that it drives.
   +# write_timing_model writes the most alone. On the clock pin that is
   +# 7.46 fF at SS against 6.32 fF at the least, so the top's early clock to
   +# the tile came 3.1 ps later on the views than flat (the leaf's pad, run
   +# top-route-w), and the views read the inputs' setup and the outputs' hold
   +# up to 4.0 ps better than flat at SS. The view gives both.
   +set pin_caps {}
   +foreach port [get_ports *] {
   +    if {[get_property $port direction] ne "input"} continue
   +    set net [get_nets -quiet [get_full_name $port]]
   +    if {$net eq ""} continue
   +    set scene [sta::cmd_scene]
   +    dict set pin_caps [get_full_name $port] [list \
   +        [sta::format_capacitance [$net capacitance $scene min] 5] \
   +        [sta::format_capacitance [$net capacitance $scene max] 5]]
   +}
   +if {![dict exists $pin_caps clk]} {
   +    error "no net on the clock port"
   +}
   +
   +# Capacitance attributes of an input pin, after its capacitance
   +proc capacitance_range {name} {
   +    if {![dict exists $::pin_caps $name]} { return "" }
   +    lassign [dict get $::pin_caps $name] least most
   +    set text ""
   +    foreach rf {rise fall} {
   +        append text "      ${rf}_capacitance : $most;\n"
   +        append text "      ${rf}_capacitance_range ($least, $most);\n"
   +    }
   +    return $text
   +}
   +
    # ----------------------------------------------------------------------------
    # Derated checks and early clock-to-output
    # ----------------------------------------------------------------------------
   @@ -201,6 +234,7 @@ foreach name $inputs {
        if {![regexp {^(pin\("[^"]+"\) \{\s+direction : input;\s+capacitance : \S+;\n)} $block -> head]} {
            error "unexpected pin group of $name in $view"
        }
   +    append head [capacitance_range $name]
    
        # The margins measured without derates must equal those written
        set written {}
   @@ -288,6 +322,14 @@ foreach name $outputs {
        set lib [string replace $lib $start $end "$head$groups    \}"]
    }
    
   +# The clock pin's load range
   +set start [string first "pin(\"clk\") \{" $lib]
   +if {$start < 0 || ![regexp -start $start -indices {capacitance : \S+;\n} $lib where]} {
   +    error "no clock pin capacitance in $view"
   +}
   +set after [expr {[lindex $where 1] + 1}]
   +set lib "[string range $lib 0 $after-1][capacitance_range clk][string range $lib $after end]"
   +
    set stream [open $view w]
    puts -nonewline $stream $lib
    close $stream
