.. ===========================================================================
.. integration.rst: Matsu-TFU notes for chip integration
.. ===========================================================================

=============================
Matsu-TFU integration notes
=============================

1. Macro
========

Matsu-TFU (``matsu_tfu``) is the filter array of a GPU texture unit, an
ASAP7 hard macro for a core clock of 889 ps at SS. It takes one quad
footprint a cycle from the texture cache on its west edge and returns one
512-bit result word a quad to the shader core on its east edge. It contains
sixteen hardened lane tiles (``tfu_lane``) and a control top, and holds no
SRAM. The chip places 64 copies, one beside each shader core.

The macro is 224.640 x 424.710 um (Matsu-TFU specification, section 6.1).
It is routed, its GDS holds the sixteen tile layouts, and its views are
written from the routed database. The runs of record are release 1.4's
build, runs tile-route-u and top-route-bc, which gave SIGNOFF PASS at both
levels with the release bars and every own check passing. Release 1.4
keeps release 1.1's outline, pins, pin order and M8 and M9 straps and
release 1.3's spare cells at both levels (section 13). Figures that name
an older run are marked so. The open items are listed in section 12.

2. Views
========

``make views`` collects the views of the run of record in ``build/views``,
and ``make signoff`` builds them after the macro's Liberty views. The files
are listed below.

======================================= ==========================================
File                                    Content
======================================= ==========================================
``matsu_tfu.gds``                       The macro, with the sixteen tile layouts
                                        merged
``matsu_tfu.lef``                       Outline, pins and blockages of the routed
                                        macro
``matsu_tfu_CORNER_early.lib``,         Early and late timing models at SS, TT
``matsu_tfu_CORNER_late.lib``           and FF (section 7)
``matsu_tfu.v``                         Netlist of the macro, with the sixteen
                                        instances of ``tfu_lane``
``tfu_lane.v``                          Netlist of the tile
``matsu_tfu.spef``, ``tfu_lane.spef``   Parasitics of the macro's top and of the
                                        tile, one extraction each, since the kit
                                        has one RC set
``matsu_tfu_func.sdc``,                 Constraints of each mode, written by the
``matsu_tfu_shift.sdc``                 timer
``tfu_lane.gds``, ``tfu_lane.lef``      Layout and abstract of the tile
``matsu_tfu_pins.txt``                  Pin order (section 3)
``matsu_tfu_spares.txt``,               Spare cells of each level (section 13)
``tfu_lane_spares.txt``
======================================= ==========================================

Each SDC file is written by OpenSTA (``write_sdc``) after the macro's own
constraints have been read with the mode set, on the routed macro with its
parasitics and all three corners loaded. Every clock, port delay and case
analysis is resolved, and nothing is sourced. Times are in ps and loads in
fF, the units of the kit's Liberty. The port delays count from the clock pin
of the register nearest the mean clock arrival at every corner
(``-reference_pin``), which is inside the macro, so these files serve timing
of the macro's netlist with its parasitics and not of the Liberty model. The
build checks that each file holds both clocks and a minimum and a maximum
delay at every port, that the ``func`` file holds ``scan_en`` low and the
``shift`` file leaves it free, and that ``shift`` times setup and hold from
``scan_en`` into the macro's own flops and all sixteen tiles. Read back in
OpenSTA on the netlist and SPEF of the hand-off at SS, the ``func`` file
gives a setup slack of +1.5 ps, as the sign-off run did.

The pin-order file is written by ``flow/scripts/pin_order.tcl`` from the
routed database. Its committed copy, ``views/matsu_tfu_pins.txt``, is held
equal to the one built from the layout by sign-off's ``rebuilt`` check.

3. Pins
=======

The pin groups are listed below by edge. Offsets are in um from the
macro's south-west corner to the pin's centre, along y on the west and east
edges and along x on the north edge. No pin is on the south edge.

====== ====== ============================================ ======= =================
Edge   Layer  Pins                                         Count   Offsets
====== ====== ============================================ ======= =================
West   M4     ``tex_*``                                    1,280   2.316 to 414.396
East   M4     ``res_*``                                    514     2.508 to 414.108
North  M5     ``scan_in``, ``scan_out``                    112     1.260 to 222.252
North  M5     ``s_axi_*``                                  98      25.644 to 114.924
North  M5     ``aclk``, ``clk``, ``rst_n``, ``aresetn``,   5       120.684 to 123.180
              ``scan_en``
West,  M8     Ends of the ``VDD`` and ``VSS`` straps       40 an   Section 4
east                                                       edge
Area   M9     ``VDD`` and ``VSS`` straps                   21      Section 4
====== ====== ============================================ ======= =================

The pin-order file gives every signal pin and supply strap with its edge,
layer and offset, in order along each edge. The macro routes on M1 to M7
and uses M8 and M9 for its supply grid.

3.1 Footprint and result links
------------------------------

Lane group *i* (``tex_texel[64i+63:64i]``, and for *i* = 4\ *s* the request
fields of sample *s*) and ``res_data[32i+31:32i]`` share the vertical span
of tile *i*, with lane 0 northmost. The spans are listed below as offsets
in um from the south edge, with the number of west pins in each group.

==== ==================== ============================ ====================
Tile Tile span            West pins                    East pins
==== ==================== ============================ ====================
0    390.960 to 414.450   126, 391.020 to 414.396      391.308 to 414.108
1    365.040 to 388.530   64, 365.196 to 388.380       365.388 to 388.188
2    339.120 to 362.610   64, 339.276 to 362.460       339.468 to 362.268
3    313.200 to 336.690   64, 313.356 to 336.540       313.548 to 336.348
4    287.280 to 310.770   126, 287.340 to 310.716      287.628 to 310.428
5    261.360 to 284.850   64, 261.516 to 284.700       261.708 to 284.508
6    235.440 to 258.930   64, 235.596 to 258.780       235.788 to 258.588
7    209.520 to 233.010   64, 209.676 to 232.860       209.868 to 232.668
8    183.600 to 207.090   126, 183.660 to 207.036      183.948 to 206.748
9    157.680 to 181.170   64, 157.836 to 181.020       158.028 to 180.828
10   131.760 to 155.250   64, 131.916 to 155.100       132.108 to 154.908
11   105.840 to 129.330   64, 105.996 to 129.180       106.188 to 128.988
12   79.920 to 103.410    126, 79.980 to 103.356       80.268 to 103.068
13   54.000 to 77.490     64, 54.156 to 77.340         54.348 to 77.148
14   28.080 to 51.570     64, 28.236 to 51.420         28.428 to 51.228
15   2.160 to 25.650      64, 2.316 to 25.500          2.508 to 25.308
==== ==================== ============================ ====================

West pins stand 0.336 to 0.384 um apart, and 0.144 to 0.192 um in the four
groups that carry request fields. East pins stand 0.720 to 0.768 um apart.
The handshakes and the footprint's own fields (``tex_level``,
``tex_probe`` and ``tex_last``) are at mid-height, between tiles 7 and 8.
``tex_last`` to ``tex_valid`` lie at 207.276 to 209.340 um on the west
edge, and ``res_ready`` at 207.708 um and ``res_valid`` at 208.908 um on
the east edge.

The texture cache abuts the west edge and the shader core the east edge.
Each places its pins of the link on M4 at the same offsets as the macro's,
so that every wire crosses the gap straight on its track, and keeps the
registers of the link near those pins. The port budgets (section 6) leave
400 ps outside the macro for the footprint link and 445 ps for the result
link.

3.2 North edge
--------------

The north pins are grouped as below, with offsets in um from the west
edge. Chain *k* of tile *i* (*k* = 0 to 2) is chain 3\ *i* + *k* of the
macro. Its ports stand above the ends of the *k*-th third of the tiles'
width, in the order of the tiles.

============================================ ===================
Pins                                         Offsets
============================================ ===================
``scan_in``, then ``scan_out`` of chains 48  1.260 to 22.860
to 55
``scan_in[3i]``                              20.460 to 31.884
``s_axi_*``                                  25.644 to 114.924
``scan_out[3i]``                             81.324 to 92.556
``scan_in[3i+1]``                            85.356 to 96.684
``aclk``, ``clk``, ``rst_n``, ``aresetn``,   120.684 to 123.180
``scan_en``, in this order
``scan_out[3i+1]``                           146.124 to 157.356
``scan_in[3i+2]``                            150.156 to 161.484
``scan_out[3i+2]``                           210.924 to 222.252
============================================ ===================

4. Placement in the array
=========================

The macro is placed in orientation R0 only, so that the footprint link
faces west, the result link faces east and the supply straps keep the
phase given below. Its M8 and M9 straps are listed below, as centres from
the south-west corner in um (run top-route-ae). Every strap is 1.6 um wide,
and the two supplies alternate every 5.4 um.

===== ========== ======= ============================ ============================ =========================
Layer Direction  Pitch   VSS                          VDD                          Extent
===== ========== ======= ============================ ============================ =========================
M9    Vertical   10.8    x = 2.0 + 10.8 *k*,          x = 7.4 + 10.8 *k*,          Full height, pins over
                         *k* = 0 to 20                *k* = 0 to 20                their length
M8    Horizontal 10.8    y = 2.27 + 10.8 *k*,         y = 7.67 + 10.8 *k*,         Full width, pins at the
                         *k* = 0 to 39                *k* = 0 to 38                west and east edges
===== ========== ======= ============================ ============================ =========================

The M9 straps run from the south edge to the north edge, so the pin order
file lists each of them on both edges as well. A chip strap that joins
them across the 7.29 um gap to the next copy ends on the macro's edge.

The chip's M8 and M9 grids over the array use the same pitch of 10.8 um and
the same phase, and every copy's origin lies on a multiple of 10.8 um from
the grid's origin in both directions. The M9 straps of copies one above the
other then meet across the gap on the same x, and the M8 straps of copies
side by side meet at the same y. The pitch from copy to copy is at least
226.8 um side by side (a gap of 2.16 um) and 432.0 um one above the other
(a gap of 7.29 um). A pitch that is an odd multiple of 5.4 um would put a
``VDD`` strap on a ``VSS`` strap. The width of each gap is set by what the
chip places in it, the texture cache and the shader core beside the macro
and the routes to the north pins above it.

The LEF blocks M1 to M9 and the threshold-voltage layers over the whole
outline, so the chip neither places nor routes over the macro and reaches
it only at its pins. The cut layers are not blocked. OpenROAD's abstract
writer blocks the extent of the macro's shapes, which starts at the lowest
route (y = 0.243 um) and left a strip along the south edge open, so
``flow/scripts/top_abstract.tcl`` widens every blockage to the die area.
No signal pin lies on that edge.

The macro's M1 and M2 rails end on the west and east edges as pins of the
supplies, ``VSS`` at y = 0.27 + 0.54 *n* and ``VDD`` at y = 0.54 + 0.54 *n*
um. Rows of the chip that abut those edges must carry the same supply at
each height, or end short of the edge. Copies one above the other keep the
rows' phase when their pitch is a multiple of 0.54 um.

4.1 Array check
---------------

The own check ``array`` places four copies of the macro's GDS and LEF in a
2 x 2 array in R0, at 226.8 um side by side and 432.0 um one above the
other unless other pitches are given. It lays the chip's M8 and M9 grid
over the array at 10.8 um, in the phase of the south-west copy's lowest
``VSS`` and ``VDD`` straps, and the chip's rows in the phase of that copy's
rails. Each copy is compared with the grid and the rows, not with its
neighbours, since copies that share a column or a row always agree with
each other. The net of each strap and rail is that of the LEF pin that
matches its pin shape in the GDS, and each label must name the net of the
pin under it. The conditions are listed below.

=================== =========================================================
Shapes              Condition
=================== =========================================================
M8 and M9 straps    A 1.6 um rectangle with pins of one supply, centred on a
                    grid line of that supply, reaching both edges of the copy
                    that its line crosses
M1 and M2 rail pins On the west or east edge, at a height of a row of its
                    supply, with pins of both supplies on each edge
Pin shapes          Every M1, M2, M8 and M9 pin shape of the GDS is a supply
                    pin of the LEF, and every such pin of the LEF is drawn
Outline             No shape of any layer outside the copy's outline, and
                    the LEF's size and the GDS's die area 224.640 x
                    424.710 um
LEF blockages       Every blockage covers the outline, and every metal layer
                    drawn in the GDS is blocked
=================== =========================================================

The results on the GDS and LEF of run top-route-ae (release 1.1) are
given below. Every run counts 4 copies, 168 M9 straps, 316 M8 straps,
25,152 rail pins and 13 blocked layers. On the builds of release 1.2
(run top-route-ay), release 1.3 (run top-route-az) and release 1.4 (run
top-route-bc) the check passes at 226.8 x 432.0 um with the same counts; the failing pitches were not run
again there.

=============== ======= ===================================================
Pitch (um)      Verdict Failures
=============== ======= ===================================================
226.8 x 432.0   PASS    None
232.2 x 432.0   FAIL    Each of the 84 M9 straps of the two east copies
                        lies on a grid line of the other supply
226.8 x 437.4   FAIL    Each of the 158 M8 straps of the two north copies
                        lies on a grid line of the other supply
=============== ======= ===================================================

On run top-route-ad's GDS, whose M9 straps ended 0.261 um inside the south
and north edges, the check failed at 226.8 x 432.0 um on every M9 strap,
and with that run's LEF, which left the strip below y = 0.243 um open, on
all 13 blockages as well.

The check reads shapes and pins only. No DRC is run on the abutted copies,
and the texture cache, the shader core and the chip's own cells are not
placed.

5. Clocks
=========

``clk`` (889 ps) and ``aclk`` (1,778 ps, rising with every other rising edge
of ``clk``) enter on the north edge above the centre line of the tile
column, ``aclk`` at 120.684 um and ``clk`` at 121.452 um from the west
edge. The macro times every path between the two clocks as synchronous,
with 30 ps added to the uncertainty for the skew between the pins.

The chip must bring the two clocks to their pins within 30 ps of each
other at every corner (Matsu-TFU interface, section 2.1). The Liberty model
has port arcs but not the paths between the two clock pins, so a
chip-level timing run on the model cannot show a violation of this skew.
The check is made on the chip's own clock arrival at the two pins.

The chip balances the macro against the texture cache and the shader core
on the clock arrival at the macro's registers. The earliest and latest
rising arrivals at the flops, the tiles' flops included, are listed below
in ps from the pin with 5% OCV (run top-route-bc, own check
``clock_tree``, ``clock_insertion.rpt``). They count from an ideal
transition at the pin with no driving cell, as the clock tree paths of the
early and the late Liberty views give them, so the chip's own driver and
the transition that it gives the pin are added by the chip's timing. Every
register of the macro takes the rising edge. The views also carry the
falling edge's paths, which no register uses.

====== =========== =========== ============ ============
Corner ``clk``     ``clk``     ``aclk``     ``aclk``
       earliest    latest      earliest     latest
====== =========== =========== ============ ============
SS     398.6       514.9       436.6        513.7
TT     312.2       400.2       328.8        384.7
FF     261.8       333.9       266.0        310.1
====== =========== =========== ============ ============

Inside the macro the insertion delay of either clock must be at most 595 ps
from the pin to any flop at SS with OCV, and the skew within 100 ps
(Matsu-TFU specification, section 7.2). The own check ``clock_tree``
measures it from the pin in the same way, flat at SS, TT and FF, and fails
if a rising clock tree path of the views differs from its own arrivals by
more than 1 ps. In run top-route-bc the views' paths agree with it within
0.00 ps on both edges at every corner, and the insertion at SS is 514.9 ps
for ``clk`` and 513.7 ps for ``aclk``, with 48 ps of skew on ``clk``.

The macro's SDC gives every input a ``BUFx4_ASAP7_75t_L`` as its driving
cell, which the port budgets of section 6 assume. Read with that driver
on release 1.1's build (run top-route-ad), the check gave 522.2 ps for
``clk`` and 537.9 ps for ``aclk`` at SS, 10.0 and 10.4 ps above the views. The driver adds its own delay at the pin, and
it slows the first buffer of each tree (``clk_trunk_entry`` and
``aclk_entry``), whose input transition rises from about 2 ps to 18 ps at
SS. Beyond those buffers the arrivals differ by 0.04 ps at most. Both sides
carry the same 5% derates, which scale the driver's share as well. Without
them the driver adds 8.2 ps to the earliest and 9.5 ps to the latest
arrival of ``clk`` at SS. The arrival that the driver adds in run
top-route-ad (release 1.1's tree, not measured again on release 1.2) is
listed below in ps, with the latest arrival divided between
the two causes.

====== ======== ======== ======== =============== =============
Corner Clock    Earliest Latest   Latest, driver  Latest, entry
                                  delay at pin    buffer
====== ======== ======== ======== =============== =============
SS     ``clk``  7.78     9.97     5.03            4.90
SS     ``aclk`` 8.15     10.36    5.34            4.99
TT     ``clk``  5.34     6.77     3.64            3.12
TT     ``aclk`` 5.57     7.02     3.85            3.15
FF     ``clk``  3.82     4.78     2.79            1.99
FF     ``aclk`` 3.96     4.94     2.94            1.99
====== ======== ======== ======== =============== =============

6. Port timing
==============

The port budgets are those of the Matsu-TFU interface, section 6. They are
given against the mean clock arrival at the macro's registers, which the
chip aligns with the registers of the texture cache and the shader core when
it balances the clock. The budgets assume that every input is driven by a
BUFx4_ASAP7_75t_L and that every output drives 10 fF. ``scan_in[55]`` and
``scan_out[55]`` are timed against ``aclk`` and every other scan port
against ``clk``.

7. Timing views
===============

The macro has an early and a late Liberty view at each of SS, TT and FF
(``matsu_tfu_CORNER_early.lib`` and ``matsu_tfu_CORNER_late.lib``). Both are
written from flat timing of the routed macro, with every tile netlist linked
in with its own parasitics, in ``func`` mode with ``scan_en`` left free. The
5% OCV of the Matsu-TFU specification is already in their values. Each input
pin, the clocks among them, carries its load range
(``rise_capacitance_range`` and ``fall_capacitance_range``) besides its most
capacitance. A chip timer reads the late view for max analysis and the early
view for min analysis, and does not derate the macro again. The arcs of the
two views are given below.

============================== ======================================= =======================================
Arc                            Late view                               Early view
============================== ======================================= =======================================
Setup at each input            Late data path, early clock path        Same value
Hold at each input             Early data path, late clock path        Same value
Clock-to-output at each output Late clock and data paths (latest)      Early clock and data paths (earliest)
Clock tree paths of ``clk``    Earliest and latest arrival at the      Earliest and latest arrival at the
and ``aclk``                   flops with the late derate              flops with the early derate
============================== ======================================= =======================================

Every arc counts from the clock at the macro's pin, includes the macro's own
clock tree and holds no clock uncertainty, which the chip adds. The clock
tree paths serve clock balancing only. The checks are single values and do
not vary with the slew at the pins. Each clock-to-output table gives the
timed value at the 10 fF of the port budgets and follows the slope of the
port's driver at other loads. ``scan_en`` has setup and hold arcs on
``clk`` and ``aclk``, which the chip times in ``shift``. In ``func`` the
chip holds ``scan_en`` low, so they are not timed there. ``scan_in[55]``
and ``scan_out[55]`` have their arcs on ``aclk``.

With one corner a session, OpenSTA reads the views as below, where
``u_tfu`` stands for the macro's instance in the chip.

.. code-block:: tcl

   read_liberty -max matsu_tfu_ss_late.lib
   read_liberty -min matsu_tfu_ss_early.lib
   # chip libraries, netlist, link_design, and the chip's SDC with its 5% OCV
   foreach type {-cell_delay -cell_check} {
       set_timing_derate -early $type 1.0 [get_cells u_tfu]
       set_timing_derate -late  $type 1.0 [get_cells u_tfu]
   }

The derate on the instance overrides the chip's global derates for the
macro's arcs alone, so the clock-to-output arcs are not derated twice. The
chip's own cells and nets keep their derates. With several corners in one
session, each pair is read with ``-corner`` (for example ``read_liberty
-corner ss -max matsu_tfu_ss_late.lib``). A timer that reads only one of the
two views is not supported, because it would see only the latest or only
the earliest clock-to-output.

The own check ``liberty_views`` reads the views in this way in a parent
netlist and compares every arc with flat timing of the routed macro. Both
sides have the same clocks, 5% derates, uncertainty and 10 fF loads. The
tile's own Liberty views are internal to the macro's closure and are not
part of the hand-off (Matsu-TFU specification, section 10.4).

8. Resets
=========

``rst_n`` (core domain, on ``clk``) and ``aresetn`` (AXI domain, on
``aclk``) are synchronous and active low, and each resets its own domain
alone. The chip drives each as a synchronous input within its port budget.
A reset of one domain leaves the other running, and no port accepts a
transfer while the logic behind it is in reset.

The behaviour at the ports is summarized below (Matsu-TFU interface,
section 5). Cycles are ``clk`` cycles. *E* is the first cycle in which
``rst_n`` is sampled low and *F* the first in which it is sampled high
again. *A* and *B* are the same for ``aresetn``, which is sampled at the
``aclk`` edges.

=========== ============================================== ==================================
Reset       While asserted                                 After release
=========== ============================================== ==================================
``rst_n``   A footprint in *E* is discarded. ``tex_ready`` ``tex_ready`` high from *F* + 3,
            and ``res_valid`` are low from *E* + 1. Open   unless ``aresetn`` or the FIFO
            quads and untaken result words are dropped.    credits hold it low
            The sampler table and the AXI slave run on.
``aresetn`` AXI transfers in *A* are discarded, and every  AXI ready outputs high from
            AXI ready and valid output is low from         *B* + 1, ``tex_ready`` high from
            *A* + 1. ``tex_ready`` is low from *A* + 2,    *B* + 2
            and the sampler table is cleared at the end
            of *A* + 2. Open quads keep their entries.
=========== ============================================== ==================================

At power-up the chip starts both clocks in their phase, holds ``scan_en``
low and asserts both resets. One cycle of ``rst_n`` sampled low clears
every control register of the core domain at the end of cycle *E* + 2,
through the two register stages that carry it. After ``aresetn`` every sampler entry
holds 0 (RGBA8, bilinear, no compare). The chip writes the entries it needs
over AXI4-Lite from cycle *B* + 1 and sends the first footprint once
``tex_ready`` is high.

9. Scan
=======

The scan ports are ``scan_en``, ``scan_in[55:0]`` and ``scan_out[55:0]``
(Matsu-TFU interface, section 2.1). Each chain starts on the ``scan_in``
bit of its index and ends on the ``scan_out`` bit of the same index. The
56 chains hold all 38,595 flops of the macro, the 209 spare flops among
them, as the flow stitched them in runs tile-route-u and top-route-bc.
Release 1.2's own check ``scan_shift`` counted 38,386 flops. The chains
are listed below.

============== =============================== ====== ======== ==========
Chains         Flops of                        Length Clock    Output
============== =============================== ====== ======== ==========
3\ *i* to      Tile *i*, each a third of its   695    ``clk``  Inverted
3\ *i* + 2     width
48 to 53       Top                             736    ``clk``  As shifted
                                                               in
54             Top                             733    ``clk``  Inverted
55             Top, AXI slave and sampler      86     ``aclk`` As shifted
               table                                           in
============== =============================== ====== ======== ==========

Every flop is an SDFHx1, whose output is inverted, so a chain of *n* flops
returns its input inverted when *n* is odd. ``scan_in[55]`` and
``scan_out[55]`` are referenced to ``aclk`` and the other scan ports to
``clk``.

The two modes are given below.

====== ========= ======== ======== ==========================================
Mode   scan_en   clk      aclk     Port budgets
====== ========= ======== ======== ==========================================
func   Low       889 ps   1,778 ps Matsu-TFU interface, section 6
shift  Free      4.0 ns   4.0 ns   1.0 ns in and out on every port
====== ========= ======== ======== ==========================================

The chains shift while ``scan_en`` is high, and every clock gate is then
open, because ``scan_en`` is the test enable of every gate. The ``shift``
constraints leave ``scan_en`` free, so that its own paths, to the scan
flops and the clock gates, are timed at 4.0 ns with its 1.0 ns budget.

10. Power and supply
====================

10.1 Power
----------

The power at the bench's workload (``func`` mode, 889 ps) is given below
for release 1.4's build, run top-route-bc with the tiles of run
tile-route-u. It was measured by the own check ``power_corners``. The
bench's ``+test=workload`` run was simulated on the routed netlists of the
top and of all sixteen tiles, and sta computed the power flat from its
activity over the whole run (2,219.8 ns), with each level's parasitics and
the libraries of the corner. Each tile therefore takes its own activity.
The activity comes from a zero-delay simulation, so glitch power is left
out. The current is the power over the corner's supply, and the leakage
is that of the whole macro.

====== ======= ======== ======== ========= =========== ======= ========
Corner Supply  Total    Tiles    Top cells Top's clock Leakage Current
====== ======= ======== ======== ========= =========== ======= ========
SS     0.63 V  135.5 mW 118.4 mW 17.1 mW   4.3 mW      5.78 mW 215 mA
TT     0.70 V  159.7 mW 139.3 mW 20.4 mW   5.4 mW      0.70 mW 228 mA
FF     0.77 V  211.8 mW 185.0 mW 26.7 mW   7.2 mW      0.41 mW 275 mA
====== ======= ======== ======== ========= =========== ======= ========

Release 1.3 (run top-route-az) took 136.2, 159.8 and 211.8 mW by the same
check, and release 1.2 (run top-route-ay) 135.2, 158.8 and 210.5 mW. The
spares take 0.30 mW at TT in release 1.3's build, nearly all in the clock
pins of the spare flops (``runs/spares.rst``, section 5). Release 1.1 (run
top-route-ae) took 151.0, 178.8 and 237.2 mW.
The leakage is highest at SS because the kit characterizes that corner at
100 C and FF at 0 C. The top's clock counts the cells of the top whose
outputs all carry a clock. At least 99.2% of each level's connected pins
take their activity from the simulation.

Sign-off measures TT only, and gave 171.58 mW for run top-route-bc
(171.74 mW for release 1.3). It counts each tile with the 9.451 mW of the
tile's own run, whose activity is that of lane 0 of sample 0
(``g_lane[0].u_lane``), and adds the top's cells. The tiles take 8.06 to
9.45 mW each flat at TT, because the lanes of channels 1 to 3 do less work
(a D32F sample's channels 1 to 3 return constants, and their operand
fields no longer load), so the tiles sum to 139.3 mW instead of 151.2 mW.

10.2 Supply drop
----------------

``VDD`` and ``VSS`` are pins on M9 over the whole macro (section 4), and
the chip grid connects to them there. The static drop limit is 3% of the
supply on each rail (18.9 mV at SS), counted from the M9 pins. The macro
takes the whole of it, 2% for the top from its M9 pins and 1% for each
tile from the tile's M6 pins, since the drops of the two levels add
(Matsu-TFU specification, section 8). The chip must therefore deliver the
corner's full supply at every M9 strap of the macro, the same on all of
them, as the drop analysis assumed. The drop of the chip grid up to the
pins comes out of the chip's own supply margin.

The measured drops are listed below, at TT.

=============================================== ======= ============ ============
Figure                                          VDD     VSS          Run
=============================================== ======= ============ ============
Top, sign-off, worst node, each tile's current  1.64%   1.21%        top-route-bc
entering at its pin shapes' centres
Top, own check ``ir_spread``, worst node, at a  1.30%   1.40%        top-route-bc
vectorless activity of 0.1 for the top's cells
Tile, sign-off, from its M6 pins                0.31%   0.30%        tile-route-u
=============================================== ======= ============ ============

The top stays within its 2% share and the tile within its 1%, so the macro
keeps within the 3%. The sign-off analysis gives each tile one node per
supply pin shape at the shape's centre, so its figure is highest at those
points. The own check spreads each tile's current along its pins.

11. Latency
===========

The shader core reserves a return slot 16 cycles after a quad's last
footprint. With the result FIFO empty, the macro's word for a quad is valid
on ``res_data`` 15 cycles after its last footprint is transferred
(Matsu-TFU interface, section 4.2). The testbench measures this latency in
its workload run, and the sign-off goal holds it to 16 cycles at most.

12. Not checked and open
========================

The runs of record, tile-route-u and top-route-bc, are release 1.4's
build. It gave SIGNOFF PASS at both levels with the release bars and
every own check passing. The items below are open in it or were not
checked at all.

- Release 1.1's views (run top-route-ae) were written with the top's
  parasitics read again after the tiles', which leaves the tiles' wires
  out of every net that crosses a tile's edge, and the own check
  ``liberty_views`` of that release read its flat side the same way, so
  it could not see the difference. On release 1.2's second build (run
  top-route-ax) that reading order made the scan ports' setup arcs up to
  126.8 ps shorter at SS, the result outputs' late clock-to-output up to
  9 ps shorter, and the tiles' flops up to 6.3 ps early. Release 1.1's
  own views were not timed against the corrected check, so those figures
  are inferred for them, not measured. Release 1.2's views and the check
  read each file once, the top's first (``runs/power-recovery.rst``,
  section 9).
- Up to release 1.2 the own checks ``flat_timing`` and ``clock_tree``
  read every parasitics file before their SDC and again after it, and
  rested on OpenSTA's caching not to count a tile's wires twice. They now
  read each file once, after the SDC, and take the registers at the mean
  clock arrival, from which the SDC counts the port delays, from a session
  of their own. On the build with spares (runs tile-route-t and
  top-route-az) ``clock_tree`` gave the same 551,037 figures and
  ``flat_timing`` the same 636 by both methods, to the 0.01 ps of their
  tables (``signoff/own/compare_outputs.py``).
  Release 1.2's own databases were not on the machine, so the two methods
  were not compared on them.
- The views give each input pin its load range (``clk`` 2.33 to 2.92 fF
  and ``aclk`` 2.52 to 3.11 fF in the SS views of run top-route-ad). A
  tool that reads only ``capacitance`` takes the most.
- Sign-off times the top on the tile views, where the tiles' registers
  are not seen, so its port delays count from a register of the west
  strip; flat timing counts them from the register nearest the mean of
  all registers, the tiles' among them. The two agree when the tiles
  stand near the strip's mean arrival, as in run top-route-ad; with the
  tiles padded later (run top-route-ab) flat setup from ``res_ready``
  read -2.85 ps where sign-off read +0.99 ps. In run top-route-bc flat
  setup from ``res_ready`` reads +2.5 ps and sign-off's +6.6 ps.
- The LEF carries no antenna figures for its pins, so the chip's antenna
  check cannot count the macro's side of a net.
- No DRC was run on the macro abutted to the texture cache, the shader core
  or another copy. The own check ``array`` places the straps and rail pins
  of a 2 x 2 array against the chip's grid and rows and passes (section
  4.1); it reads shapes only. The LEF does not block the cut layers.
- Power comes from a zero-delay simulation, so glitch power is left out.
  The pins that the simulation's activity does not reach (at most 0.8%
  of a level's pins in run top-route-bc, listed by the check) take the timer's propagated
  activity instead (section 10.1).
- Electromigration in the M9 pins was not measured.
- Sign-off's mutants pass at both levels. In runs tile-route-u and
  top-route-bc the survivors are tile 20 and 24 and top 22. Tile 20 and
  top 22 stand as equivalent by committed comparisons. Tile mutant 24 survives: it
  changes ``res_data`` only while ``res_valid`` is low, inside a core
  reset that cuts a quad, a value that the interface does not define
  (bench README, section 5).
- The stand-alone SDC files were read back in OpenSTA only.
- Releases 1.0 to 1.3 carry two faults that release 1.4 mends. In them a
  texel of zero weight, or a level 1 at ``tex_lod_frac`` 0, takes part in
  the shared exponent, and when its exponent lies 6 or more above that of
  a texel that carries the weight, the result loses low bits (a texel
  centre of 1.5 beside slots of 65,504 gives 1.0; RGBA16F and D32F
  without compare are affected). Their sign-off held ``scan_en`` by case
  analysis in both modes, so their views carry no ``scan_en`` arc and no
  path from it was signed off. In release 1.4 such a texel or level takes
  no part in the exponent (Matsu-TFU specification, sections 3.3, 3.5 and
  3.6), and ``shift`` leaves ``scan_en`` free: sign-off times every path
  from it, +1,868.3 ps of setup at SS in the tile and +1,477.7 ps in the
  top, and the views carry its arcs (section 7).
- A texel of zero weight in RGBA8 or RGBA16 gets m = 0 inside the lane,
  where the table of the Matsu-TFU specification, section 3.2, gives
  m = v x 257 or m = v for every UNORM texel. Its weighted product is 0
  either way, so no result differs; the lane's internal mantissa differs
  from the table, which section 3.3 states for the zero weight of a float
  texel only.
- A spare's open output pin is no obstacle to the router, so another
  net's wire may cross it. The trial change of section 13.2 holds every
  other wire as it stands and cannot move such a wire: on release
  1.4's tile (run tile-route-u) the tile's trial, with cluster 5's inverters,
  stopped with one M2 short between its new net and net ``_15477_`` on
  the output pin of ``spare_5_inv_large`` (``runs/mended-build.rst``,
  section 3.1). A change that meets such a wire must free that net as well,
  or take another cluster's spare.

13. Spare cells and metal-only changes
======================================

13.1 Spare map
--------------

Both levels carry clusters of spare cells for a functional fix in metal
only (Matsu-TFU specification, section 12). The tile's spares serve all 16
copies at once. Each spare is named after its cluster and function, as in
``spare_5_nand2`` in the tile and ``u_control/spare_0_flop`` or
``spare_channel_4_2_buf_large`` in the top. The spare lists give every
spare cell with its cell, the centre of its placed outline in um and its
region, as written by ``flow/scripts/spare_list.py`` from the routed
databases of runs tile-route-u and top-route-bc (release 1.3's lists
are those at its commit). They are committed as
``views/tfu_lane_spares.txt`` and ``views/matsu_tfu_spares.txt``, copied
to ``build/views`` by ``make views``, and held equal to each build by
sign-off's ``rebuilt`` check.

Each spare gate's inputs are tied low by a tie cell of its own beside it,
on a net named after the gate with ``_tied`` appended, and its output is
open. Each spare flop has D tied low, is clocked ahead of every clock gate
and sits in its region's scan chain, so it shifts with the chain and
captures 0 in ``func``.

13.2 Making a change
--------------------

A change is made on the routed databases of the release, one level at a
time, and the tile's change serves all 16 copies. The steps below are
those of the trial change (section 13.3), in ``eco/trial.mk`` and the
scripts beside it.

1. Read the routed database and its extracted parasitics, with the
   level's constraints, and choose the spares by the spare list and the
   slack on the nets to be changed.
2. Lift dont_touch from each spare used, cut its inputs from their tie
   net and connect the new nets. Destroy the wires of every net whose
   pins changed, the tie nets among them, and write the database and a
   DEF of it.
3. In a scratch session from that DEF, make every other routed net a
   special net, with its wires and vias copied as special shapes. The
   router then leaves those nets as they are and sees them as obstacles.
   Route the changed nets globally and in detail there.
4. Take the changed nets' wiring from the scratch session's DEF and add
   it to the database of step 2, which keeps its module hierarchy (a
   database read back from DEF is flat, and the top's parasitics then no
   longer match its netlist). Compare every other net's wires and every
   cell with the release's database.
5. Run the level's final stage, GDS and spare list on the new database,
   then sign-off with a ``[frozen]`` table that holds ``base_layers``,
   ``clock_tree``, ``pins``, ``pin_order`` and ``outline`` against the
   release's database, then the own checks ``clock_tree`` and
   ``flat_timing`` on both levels.

Run without step 3, the detailed router reworks the whole level: on the
tile it took 2,758 s and moved wires of nets that were not touched,
clock nets among them, and twice it stopped with DRT-1231 on pins that
the change had not touched. With the other wires held, each level's
change routed in about a minute (section 13.3). A spare flop that is used
changes neither a chain nor the tree, but its D and Q nets, and the hold
on them, are the change's own.

13.3 Trial change
-----------------

A trial change, not released, was made on the routed databases of runs
tile-route-t and top-route-az, the build ahead of release 1.3 (records,
``runs/spares.rst``, section 3). At each level a pair of spare inverters
was put ahead of one load of a net, which leaves the function as it is:
in the tile, net ``_08823_`` to ``_30994_/C`` with cluster 5's inverters;
in the top, net ``g_sample[3].u_slice/_2086_`` to
``g_sample[3].u_slice/_4056_/B``, 1.9 um from a cell of the 20 worst
setup paths at SS, with the inverters of that slice's cluster 5.

- Each change routed in about a minute with no violation. The wires of
  every other net (20,466 in the tile, 24,350 in the top) and every cell
  stayed as released, the clock nets among them. The flow took about 4
  minutes at the tile and 7 at the top on 4 threads.
- Sign-off with the ``[frozen]`` table (``signoff/tfu_lane_trial.toml``,
  ``signoff/matsu_tfu_trial.toml``) gives SIGNOFF PASS at both levels,
  29 and 32 checks, with base layers, clock tree, pins, pin order and
  outline held and the main figures within 2% of the release's: setup
  and hold as released (tile +17.7 and +6.8 ps, top +6.2 and +8.2 ps),
  ``power_mw`` as released.
- The own check ``clock_tree`` on both changes together passes, within
  0.08 ps of the released build at every flop.

On release 1.4's layout (runs tile-route-u and top-route-bc) the top's
trial, with cluster 2 of slice 3 on net ``g_sample[3].u_slice/_2035_``,
routed with no violation, changed no other net or cell and gives
``SIGNOFF PASS matsu_tfu: 32 passed`` with the ``[frozen]`` table, setup
+6.6 ps and hold +8.2 ps as released. The tile's trial stops with one M2
short (section 12). ``clock_tree`` was not run on these trials.
