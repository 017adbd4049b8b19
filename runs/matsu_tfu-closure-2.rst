.. ===========================================================================
.. matsu_tfu-closure-2.rst: second closure pass of the macro top
.. ===========================================================================

==========================================
Macro top closure, second pass
==========================================

1. Runs to global route
=======================

Run top-route-f ended SIGNOFF FAIL with hold -2.9 ps at SS on
``scan_in[55]``, 16 M5.S.2 markers below the north pins, one slew pin at
381 ps and a drop that only a tool item covered. Its setup closed at
+1.5 ps only through 466 SLVT swaps in the ECO, on paths from the sampler
table in the north band into the slices' operand registers. Four runs
from the floorplan to the global route followed, each with 8 threads and
each keeping the changes of the one before. Setup is at SS and hold at FF,
in ps, on the global router's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 12 58 10 10 10

   * - Run
     - Change
     - Overflow
     - Setup
     - Hold
   * - top-grt-h
     - Chain 55's scan ports on ``aclk``; sampler table fenced at mid-height
       of the west strip, no fence in the north band; north pins 0.144 um
       long; ``scan_en`` spines with a buffer per region; ``aclk`` branch
       along the trunk to the table
     - 4
     - -60.6
     - +1.0
   * - top-grt-i
     - ``aclk`` 40 ps after ``clk`` on the tree's estimate, 25 ps of ideal
       lag at placement; ``aclk`` left out of the ``clk`` target
     - 1
     - -41.6
     - +1.4
   * - top-grt-j
     - Grid of the west strip with five pairs of M7 straps and an M8/M9 mesh
       of 10.8 um; ``aclk`` lag 20 ps; slice branches of one BUFx24 stage;
       ``clk`` target 20 ps short of the tiles
     - 5
     - -56.0
     - -3.0
   * - top-grt-k
     - Tile views with OCV in their checks; straps 3 um short of the tile
       column; slice branches back to two stages; tiles padded to the west
       strip's mean arrival; 20 ps of ideal ``aclk`` lag at placement
     - 0
     - -48.8
     - +2.9
   * - top-grt-l
     - As top-grt-k with a closing strap pair at the 3 um line of the west
       strip (for the drop, section 5)
     - 1
     - -48.6
     - -1.1
   * - top-grt-m
     - As top-grt-k, with a tie cell at each reserved ``s_axi_rdata`` pin
       (section 5)
     - 0
     - -48.8
     - +2.9
   * - top-grt-f
     - For comparison, the run of record of the first pass
     - 1
     - -45.6
     - +3.2

2. Sampler table
================

In run top-route-f the worst paths ran from the table's entries, in the
north band, into the operand registers of slice 3, about 400 um south.
The path through the table and the slice's field multiplexers was not the
cause alone. At the tree, in run top-grt-h, the table's path into slice 2,
right beside the table's new fence, still missed setup by 27.8 ps, and it
held six HB4 delay cells:

::

    u_axi_sampler_table/g_entry[6].entry_value[3]$_DFF_P_/QN   557.38
    u_axi_sampler_table/hold6699/Y (HB4xp67_ASAP7_75t_L)       646.79
    g_sample[2].u_slice/hold6700/Y (HB4xp67_ASAP7_75t_L)       806.29
    ...
    hold6704/Y (HB4xp67_ASAP7_75t_L)                          1322.22
    slack (VIOLATED)                                            -27.75

Every path between the two clocks runs from ``aclk`` to ``clk`` in ``func``
and ``shift`` (the clk-to-aclk paths in the flow's own mode start at
``scan_en``, which sign-off holds constant). They carry 38 ps of hold
uncertainty. With ``aclk`` padded 60 ps ahead of ``clk`` (run top-route-f)
and placement's ideal clocks, hold repair padded those short paths with
delay cells that cost 80 to 125 ps each at SS. ``aclk`` now lands after
``clk`` at the crossings and placement takes 20 ps of ideal lag. From run
top-grt-i on, no table path is among the worst twenty at the tree, and in
run top-grt-k none is among the worst forty at global route.

The lag does not scale evenly over the corners, since the ``aclk`` branch
is mostly BUFx2 pads and the ``clk`` branches mostly tree buffers. At
global route, ``aclk`` stood 57.6 ps after the west strip's mean at SS and
7.6 ps after it at FF with 40 ps on the estimate (top-grt-i), and 7.5 ps
after and 26.3 ps before with 20 ps (top-grt-j). Run top-grt-k keeps 20 ps.

3. Clock balance
================

The tiles' registers, at the tile pin plus the tile's own tree, and the
registers of the west strip were balanced to one target on the tree's
estimate with the wire of M5. At global route the tiles came out 24 ps
earlier (the trunk is routed on M7), while the west strip kept its
estimate, and its trees spread its registers over about 60 ps above the
target. The port delays count from the register nearest the mean arrival,
which the west strip's 5,088 registers set, so the tiles stood 40 to 55 ps
before it and ``res_ready`` into the tiles missed setup by up to 56 ps
(top-grt-j). Run top-grt-k pads each tile's leaf to 20 ps after the west
strip's mean on the estimate. At global route the clocks then read as
below (ps, SS).

============ ======= ======= =======
Region       Min     Mean    Max
============ ======= ======= =======
Tiles        522.6   524.5   530.8
West strip   513.5   539.0   574.7
Channels     512.3   513.4   514.2
``aclk``     565.0   569.7   572.8
============ ======= ======= =======

``res_ready`` into the tiles stays the worst path at global route
(-48.8 ps). The tile views now carry the tile's own OCV in their setup
check, which took 23 ps from this path against the views of run
top-route-f (library setup time -28.7 ps against -5.3 ps), and the flat
comparison shows that those earlier views were 29.5 ps optimistic there.

4. Global route overflow
========================

The router names the gcell of its worst resource (``Bottleneck: (3, 42,
226)``: layer index, then x and y in gcells of 0.54 um). The last units of
overflow sat on M4 at the east edge of the west strip, where every tile's
operand pins take the horizontal tracks: at (21, 199) um in runs top-grt-h
and top-grt-i, and at (22.7, 122) um in run top-grt-j, whose new west-strip
straps put a pair 1.2 um from the tile column. With the straps ending 3 um
short of the column, run top-grt-k routed with no overflow, and detailed
routing started from it. A closing strap pair at that 3 um line (run
top-grt-l) brought one unit back, at (22.7, 242) um, so it was not routed.

5. Constant outputs
===================

Run top-grt-k was routed (1,490 s, one short left on M6 at tile 8's west
edge, which ``route_fix`` cleared). Its setup stood at -14.1 ps before the
ECO, against -60.2 ps in run top-route-f, and two rounds of swaps left three
failing endpoints after 215 cells went to SLVT. The ECO then stopped on the
slew of the reserved read-data bits:

::

    s_axi_rdata[31]                       320.00  614.03 -294.03 (VIOLATED)
    s_axi_rdata[20]                       320.00  607.26 -287.26 (VIOLATED)
    ...
    [WARNING STA-0363] pin 's_axi_rdata\[26\]' not found.
    Error: top_eco.tcl, 169 TypeError in method 'sta_to_db_pin'

The misses were there from placement on (up to 995 ps at global route).
Synthesis drives each of the 25 reserved bits of ``s_axi_rdata`` through a
BUFx2 from one tie net, and those buffers belong to the sampler table, so
they followed it into its fence at mid-height, 210 um from their pins. The
tool repairs no constant net. In the north band they had stood beside their
pins. Placement now replaces each such buffer with a tie cell of the same
level at its pin (run top-grt-m), and no pin is over the slew limit at
placement or global route. The ECO now names a port over the limit instead
of failing to look it up.

6. Route and ECO of run top-route-m
===================================

Run top-grt-m was routed with 8 threads. Its stages are listed below.

=========== ======== ========================================================
Stage       Time, s  Result
=========== ======== ========================================================
route       1,823    Two markers left: an M2 spacing at tile 13's west edge
                     (``op_valid[14]``) and a short on M6 at tile 8's west
                     edge (``op_probes[26]``)
route_fix   1,002    The two markers' nets routed again; the M6 short of
                     ``op_probes[26]`` stays, 43 nm inside tile 8's outline
                     at (24.19, 192.70) um
eco         98       Setup -13.5 ps before, one round of 176 LVT-to-SLVT
                     swaps, +1.2 ps after; hold +3.9 ps; no endpoint within
                     the 3 ps hold margin and no pin over the slew limit, so
                     no buffer and no new route
=========== ======== ========================================================

The run of record of the first pass needed 466 swaps from -60.2 ps. The
clocks read as below once extracted (ps, the flow's own extraction).

============ ======= ======= ======= =======
Region       Corner  Min     Mean    Max
============ ======= ======= ======= =======
Tiles        SS      493.5   495.3   499.3
West strip   SS      462.3   491.0   525.3
Channels     SS      473.2   473.9   474.7
``aclk``     SS      517.6   521.7   524.8
Tiles        FF      312.0   313.7   316.4
West strip   FF      299.3   315.7   336.7
``aclk``     FF      309.6   312.7   314.7
============ ======= ======= ======= =======

The tiles now stand within 5 ps of the west strip's mean arrival at SS.
``aclk`` stands 31 ps after it at SS and 3 ps before it at FF.

7. The M6 short at tile 8
=========================

The router's last marker in run top-route-m, and the one open item of
sign-off's ``routing`` check, is a short on M6 between ``op_probes[26]``
and tile 8, 43 nm inside the tile's outline, where the net reaches the
tile's M4 pin ``op_probes[2]`` from above. Three repairs were tried on a
copy of the routed database (run top-route-n), each routing the marker's
nets again among the others.

================================================ ==========================
Repair                                           Short left at
================================================ ==========================
Net routed again (``route_fix`` of run m)        (24.19, 192.70) um
Blockage on M6 over the marker, 0.1 um larger     (24.19, 193.09) um
Blockage on M6, 0.1 um wider and 1 um longer at   (24.19, 194.05) um
each end
================================================ ==========================

Each time the router moved the via along the pin's edge and put its M6
landing inside the tile's outline again. The tile's abstract leaves M5 and
M6 open over its edge pins, so the router may reach an M4 pin from above.
The next fix is a routing blockage on M5 and M6 over the tiles' west-edge
pins before detailed routing, so that every operand pin is reached on M4.
It needs a new detailed route and was not run. The ``route_fix`` stage
keeps the blockage of the third attempt, which does no harm where no marker
is.

8. Clock slew in slice 3
========================

Sign-off's ``clocks`` check found two clock pins at 77.2 ps of slew at TT,
against 60 ps: the registers ``last`` and ``level`` of slice 3. They stand
at the north edge of the slice's fence, at y = 103.95 um, beside the
handshake pins at mid-height, while the other 14 loads of their leaf buffer
stand at (3 to 4, 17 to 26) um, 70 um away. The tool's sink clustering put
them on one leaf. The fix belongs to the clock tree stage (a leaf of their
own, or a cluster limit by distance) and was not run.

9. Sign-off of run top-route-m
==============================

The full ``signoff`` run of run top-route-m (at commit 013e7e3, 8 jobs,
with ``--record``) ended as below.

::

    FAIL  routing      5 of 6 items passed, 657 s
            fail rules/Short/M6: 1 in .../routing/violations.txt: inst:g_lane[8].u_lane and op_probes[26] at 24.213 192.720 um
    FAIL  clocks       14 of 16 items passed, 1978 s
            fail slew/func/TT: 77.243 ps (at most 60), g_sample[3].u_slice/last$_DFF_P_/CLK; 2 of 5202 pins over
    FAIL  drc          3 of 4 items passed, 3329 s
            fail pending/rule/M5.S.2: nothing fails under the pending row matsu_tfu:drc:rule/M5.S.2: remove the row
    SIGNOFF FAIL matsu_tfu (not signed off): 25 passed; failed: routing, drc, slack, clocks, electrical; not applicable: frozen, antenna, faults, record

``slack`` and ``electrical`` failed in the same way as ``drc``, only on
rows of the pending list under which nothing failed: the hold miss of
``scan_in[55]`` is gone with its ports on ``aclk``, the slew pin with the
``scan_en`` spines, and the M5.S.2 markers with the shorter north pins.
Those rows are removed. Setup is +1.2 ps and hold +2.3 ps, ``ir`` passes
with 1.74% on ``VDD`` and 1.28% on ``VSS``, ``lvs`` passes, and the goals,
the outline's 95,407 um2 among them, are met. The power at TT is 183.7 mW.

The own checks ran on the same layout and on sign-off's netlist and
parasitics. Their results are below.

================= ======= =======================================================
Check             Result  Figures
================= ======= =======================================================
slvt_share        PASS    Top 3.6%, tile 6.9%, flat 6.7%
outline           PASS    224.64 x 424.71 um, every target met
x_after_reset     PASS    No unknown control output after reset
scan_shift        PASS    56 chains of 85 to 731 flops, 37,826 flops
clock_tree        FAIL    Trunk 300.1 ps against 285 ps; port register
                          ``g_sample[0].u_slice/texel[83]`` 33.0 ps before the
                          mean against 30 ps; insertion 565 ps, skew 63 ps
flat_timing       FAIL    Every flat slack met (SS setup +1.2 ps, FF hold
                          +2.1 ps); tile views up to 2.0 ps above flat on input
                          setup and 4.0 ps on output hold at SS, against 1 ps
liberty_views     PASS    0.7 ps at SS, TT and FF
ir_spread         PASS    1.00% on ``VDD``, 1.22% on ``VSS``
================= ======= =======================================================

The tile views' optimism is the same 1.9 to 2.0 ps at every input pin of
every group at SS, with the guard band of 2 ps already in, so it is an
offset of the views and not of one path; its cause was not found. The
trunk exceeds its budget because each tile's leaf now carries a pad, which
balanced the tiles with the west strip's registers; the slices' trees,
whose spread of 63 ps sets both that pad and the port register's offset,
are the next work on the clock.

With the pending list as it now stands, a run of the checks concerned
(``--only lock,routing,electrical,slack,clocks``, own output folder) passed
``electrical`` and ``slack`` and left ``routing`` and ``clocks`` OPEN on
their rows (SIGNOFF PARTIAL). ``drc`` was not run again. The tile's
``signoff run --release`` gave SIGNOFF PASS with 27 checks.

``make signoff`` was not run from a clean checkout at the final commit.
The tile, rebuilt in this session from global placement with 8 threads,
gave the same 9_route.odb, final DEF, GDS and netlist as run tile-route-b.
