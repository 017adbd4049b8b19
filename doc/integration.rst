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
SRAM. One copy is placed beside each shader core.

The macro is 224.6 x 424.7 um (Matsu-TFU specification, section 6.1). It
is routed, its GDS holds the sixteen tile layouts, and its views are
written from the routed database. It is not signed off: the open items of
its last sign-off run are listed in the README.

2. Views
========

The views that the chip needs are listed below with their present state.

================ ============= ================================================
View             Variants      State
================ ============= ================================================
GDS                            ``final.gds``, the top with the tile GDS merged
LEF                            ``matsu_tfu.lef``, pins and blockages of the
                               routed macro, M1 to M9 blocked over the core
Liberty          SS, TT, FF    ``matsu_tfu_{ss,tt,ff}.lib``, func mode, one
                               corner a session
Netlist                        ``final.v`` of the top and of the tile
SPEF                           ``final.spef`` of the top and of the tile, one
                               extraction each
SDC              func, shift   ``constraints/matsu_tfu.sdc``, the mode chosen
                               by ``SIGNOFF_MODE``
Pin-order file                 Not produced; the LEF gives every pin
================ ============= ================================================

Every view is built by ``make signoff`` into ``build/matsu_tfu`` and
``build/tfu_lane``. The Liberty views carry port arcs and clock latency,
and must agree with flat timing of the routed macro within 10 ps at every
corner (Matsu-TFU specification, section 10.4). Two kinds of arc miss that
limit, as measured by the own check ``liberty_views``. Each output has one
clock-to-output value, the late one, so output hold in the view is 24 to
29 ps optimistic at SS. The scan inputs into the tiles follow the tile views,
whose check arcs do not vary with slew. The views do not contain the paths
between the two clock pins (section 4).

3. Pins
=======

The pin sides and layers are given below. The positions are in the
Matsu-TFU specification, section 6.3.

================================ ====== ======
Pins                             Edge   Layer
================================ ====== ======
``tex_*``                        West   M4
``res_*``                        East   M4
``s_axi_*``                      North  M5
Clocks and resets                North  M5
Scan ports                       North  M5
``VDD``, ``VSS``                 Area   M9
================================ ====== ======

Lane group *i* (``tex_texel[64i+63:64i]``, and for *i* = 4\ *s* the request
fields of sample *s*) and ``res_data[32i+31:32i]`` share the vertical span
of tile *i*, with lane 0 northmost. ``tex_valid``, ``tex_ready``,
``res_valid`` and ``res_ready`` are at mid-height. The macro routes on M1 to
M7 and uses M8 and M9 for its supply grid.

4. Clocks
=========

``clk`` (889 ps) and ``aclk`` (1,778 ps, rising with every other rising edge
of ``clk``) enter on the north edge above the centre line of the tile
column, ``aclk`` just west of ``clk``. The macro times every path between
the two clocks as synchronous, with 30 ps added to the uncertainty for the
skew between the pins.

The chip must check that the two clock pins arrive within 30 ps of each
other at every corner (Matsu-TFU interface, section 2.1). The Liberty model
has port arcs but not the paths between the two clock pins, so a chip-level
timing run on the model cannot show a violation of this skew. The check is
made on the chip's own clock arrival at the two pins.

Inside the macro the insertion delay of either clock is at most 595 ps from
the pin to any flop at SS, and the skew is within 100 ps. The chip balances
the macro against the texture cache and the shader core, with the clock
latency of the Liberty views.

5. Port timing
==============

The port budgets are those of the Matsu-TFU interface, section 6. They are
given against the mean clock arrival at the macro's registers, which the
chip aligns with the registers of the texture cache and the shader core when
it balances the clock. The budgets assume that every input is driven by a
BUFx4_ASAP7_75t_L and that every output drives 10 fF.

6. Resets
=========

``rst_n`` (core domain, on ``clk``) and ``aresetn`` (AXI domain, on
``aclk``) are synchronous and active low, and each resets its own domain
alone. The chip drives each as a synchronous input within its port budget.
A reset of one domain leaves the other running, and no port accepts a
transfer while the logic behind it is in reset. The behaviour at the ports
and its cycle counts are in the Matsu-TFU interface, section 5.

7. Power
========

``VDD`` and ``VSS`` are pins on M9 over the whole macro, and the chip grid
connects to them there. The static drop limit is 3% of the supply on each
rail, counted from the M9 pins. The macro divides it as 2% for the top and 1%
for each tile, since the drops of the two levels add. The drop of the chip
grid up to the pins is outside this limit.

8. Scan
=======

The scan ports are ``scan_en``, ``scan_in[55:0]`` and ``scan_out[55:0]``
(Matsu-TFU interface, section 2.1). Chains 3\ *i* to 3\ *i* + 2 are in tile
*i*, chains 48 to 54 hold the top's ``clk`` flops and chain 55 its ``aclk``
flops. Each chain holds at most 1,200 flops. Every flop is an SDFHx1, whose
output is inverted, so a chain of *n* flops returns its input inverted when
*n* is odd. Until the chains are stitched, ``scan_out`` is driven low.

The two modes are given below.

====== ========= ======== ======== ==========================================
Mode   scan_en   clk      aclk     Port budgets
====== ========= ======== ======== ==========================================
func   Low       889 ps   1,778 ps Matsu-TFU interface, section 6
shift  High      4.0 ns   4.0 ns   1.0 ns in and out on every port
====== ========= ======== ======== ==========================================

In ``shift`` every clock gate is open, because ``scan_en`` is the test
enable of every gate.

9. Latency
==========

The shader core reserves a return slot 16 cycles after a quad's last
footprint. With the result FIFO empty, the macro's word for a quad is valid
on ``res_data`` 15 cycles after its last footprint is transferred
(Matsu-TFU interface, section 4.2). The testbench measures this latency in
its workload run, and the sign-off goal holds it to 16 cycles at most.
