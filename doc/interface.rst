.. ===========================================================================
.. interface.rst: Matsu-TFU ports, registers and reset behaviour
.. ===========================================================================

=========================
Matsu-TFU interface
=========================

1. Overview
===========

The macro ``matsu_tfu`` has four interfaces: the footprint link from the
texture cache on the west edge, the result link to the shader core on the
east edge, an AXI4-Lite configuration slave on the north edge, and the
clock, reset and scan pins, also on the north edge. Every port is
synchronous to ``clk`` except the AXI4-Lite slave and ``aresetn``, which are
synchronous to ``aclk``. ``aclk`` is ``clk`` divided by two, and its rising
edges coincide with every other rising edge of ``clk``.

In this document a cycle is one period of ``clk``, from one rising edge to
the next. A transfer on a valid/ready link happens in a cycle in which both
signals are high, and takes effect at the edge that ends that cycle. A
register loaded at the end of cycle *n* holds its value in cycle *n* + 1.

2. Ports
========

2.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed in the table below.

============ ===== ====== =====================================================
Port         Dir   Width  Description
============ ===== ====== =====================================================
clk          in    1      Core clock, 889 ps
aclk         in    1      AXI4-Lite clock, 1,778 ps, rising with every other
                          rising edge of ``clk``
rst_n        in    1      Core reset, active low, synchronous to ``clk``
aresetn      in    1      AXI reset, active low, synchronous to ``aclk``
scan_en      in    1      Scan shift enable, also the test enable of every
                          clock gate
scan_in      in    56     Scan chain inputs
scan_out     out   56     Scan chain outputs
============ ===== ====== =====================================================

Chains 3\ *i* to 3\ *i* + 2 belong to lane tile *i* (0 to 15). Chains 48
to 54 hold the ``clk`` registers of the top and chain 55 the ``aclk``
registers. Until the chains are stitched, ``scan_out`` is driven low and
``scan_in`` is not read.

The two clocks must reach the macro pins within 30 ps of each other at
every corner. The macro's own timing assumes this skew on every path
between the two clocks (section 6).

2.2 Footprint link (west)
-------------------------

One footprint is transferred per cycle. The fields are listed below. Sample
*s* (0 to 3) has its fields at the given offsets.

================ ===== ====== ================================================
Port             Dir   Width  Description
================ ===== ====== ================================================
tex_valid        in    1      Footprint valid
tex_ready        out   1      Footprint accepted at this edge if valid
tex_texel        in    1024   Texel 4\ *s* + *k* at bits [64(4\ *s*\ +\ *k*)
                              +63 : 64(4\ *s*\ +\ *k*)]
tex_frac_u       in    32     Sample *s* at [8\ *s*\ +7 : 8\ *s*], unsigned
tex_frac_v       in    32     Sample *s* at [8\ *s*\ +7 : 8\ *s*], unsigned
tex_lod_frac     in    32     Sample *s* at [8\ *s*\ +7 : 8\ *s*], unsigned
tex_probes       in    12     Sample *s* at [3\ *s*\ +2 : 3\ *s*], log2 of
                              the probe count
tex_depth_ref    in    128    Sample *s* at [32\ *s*\ +31 : 32\ *s*], FP32
tex_sampler      in    12     Sample *s* at [3\ *s*\ +2 : 3\ *s*], sampler
                              table index
tex_level        in    1      Mip level of this footprint, 0 or 1
tex_probe        in    4      Probe index of this footprint
tex_last         in    1      Last footprint of the quad
================ ===== ====== ================================================

Texel slot *k* of a sample is its position in the 2x2 footprint:

===== =========== ==================================
Slot  Position    Bilinear weight
===== =========== ==================================
0     (u0, v0)    (256 - frac_u) x (256 - frac_v)
1     (u1, v0)    frac_u x (256 - frac_v)
2     (u0, v1)    (256 - frac_u) x frac_v
3     (u1, v1)    frac_u x frac_v
===== =========== ==================================

A 64-bit texel holds its channels as follows. Channel *c* is 0 to 3 (R, G,
B, A).

======== ======================== =============================================
Format   Channel *c* bits          Value
======== ======================== =============================================
RGBA8    [8\ *c*\ +7 : 8\ *c*]     UNORM, *v* / 255
RGBA16   [16\ *c*\ +15 : 16\ *c*]  UNORM, *v* / 65,535
RGBA16F  [16\ *c*\ +15 : 16\ *c*]  IEEE binary16
D32F     [31 : 0]                  IEEE binary32 depth, in channel 0; channels
                                   1 and 2 read as 0.0 and channel 3 as 1.0 in
                                   every texel
======== ======================== =============================================

Bits of a texel that its format does not use are ignored.

2.3 Result link (east)
----------------------

One 512-bit result word leaves per quad, in the order in which the quads'
last footprints were accepted.

============ ===== ====== =====================================================
Port         Dir   Width  Description
============ ===== ====== =====================================================
res_valid    out   1      Result word valid
res_ready    in    1      Result word taken at this edge if valid
res_data     out   512    Lane *i* at [32\ *i*\ +31 : 32\ *i*], FP32
============ ===== ====== =====================================================

Lane *i* filters channel *i* mod 4 of sample *i* / 4 (integer division).

2.4 Configuration slave (north)
-------------------------------

The AXI4-Lite slave has 32-bit data and an 8-bit byte address. It has no
protection or cache signals.

=============== ===== ====== =================================================
Port            Dir   Width  Description
=============== ===== ====== =================================================
s_axi_awaddr    in    8      Write address
s_axi_awvalid   in    1
s_axi_awready   out   1
s_axi_wdata     in    32
s_axi_wstrb     in    4      Byte strobes
s_axi_wvalid    in    1
s_axi_wready    out   1
s_axi_bresp     out   2      OKAY (00) or DECERR (11)
s_axi_bvalid    out   1
s_axi_bready    in    1
s_axi_araddr    in    8      Read address
s_axi_arvalid   in    1
s_axi_arready   out   1
s_axi_rdata     out   32
s_axi_rresp     out   2      OKAY (00) or DECERR (11)
s_axi_rvalid    out   1
s_axi_rready    in    1
=============== ===== ====== =================================================

3. Registers
============

The sampler table has eight entries, one 32-bit register each, at byte
addresses 0x00 to 0x1C. Address bits [1:0] are ignored. An access to 0x20 or
above returns DECERR whatever its strobes: a write there changes nothing and
a read returns 0.

Each entry holds the fields below. Bits 31 to 7 are reserved, read as 0 and
ignore writes. Only ``wstrb[0]`` matters for a write, since every field is in
byte 0. A write with ``wstrb[0]`` low changes nothing and returns OKAY.

====== =============== ======= ===============================================
Bits   Field           Reset   Description
====== =============== ======= ===============================================
1:0    format          0       0 RGBA8, 1 RGBA16, 2 RGBA16F, 3 D32F
2      trilinear       0       Blend two mip levels
3      compare         0       Shadow compare, D32F only
6:4    compare_func    0       0 never, 1 less, 2 equal, 3 lequal,
                               4 greater, 5 notequal, 6 gequal, 7 always
31:7   reserved        0
====== =============== ======= ===============================================

4. Transfers
============

4.1 Footprints and quads
------------------------

A quad is the sequence of footprints from the first footprint accepted after
a footprint with ``tex_last`` set, or after reset, up to and including the
next footprint with ``tex_last`` set. The first footprint of a quad starts
it whatever its ``tex_level`` and ``tex_probe`` hold.

At the first footprint of a quad each sample reads its sampler entry (by
``tex_sampler``) and its ``tex_probes`` field, and keeps both until the
quad's last footprint. The same fields of later footprints in the quad are
ignored. ``tex_frac_u``, ``tex_frac_v``, ``tex_lod_frac`` and
``tex_depth_ref`` are taken from every footprint. Only transferred
footprints are taken, so ``tex_valid`` may fall, and the footprint change,
in a cycle without a transfer.

Sample *s* uses a footprint when ``tex_probe`` is below 2^P, where *P* is the
sample's kept ``tex_probes`` value, and, for ``tex_level`` = 1, when its kept
entry has ``trilinear`` set. A footprint that a sample does not use leaves
that sample's lanes unchanged, except that a last footprint still ends the
quad and drops a held level 0. The arithmetic of a used footprint is
specified in the specification, section "Numeric formats".

A well-formed trilinear quad sends, for each probe in order, its level-0
footprint and then its level-1 footprint. A bilinear quad sends one level-0
footprint a probe. Every other order is legal and its outcome is defined in
the specification, section "Malformed sequences".

4.2 Results and latency
-----------------------

The last footprint of a quad makes one result word. A quad whose last
footprint is transferred in cycle *n* has its word on ``res_data`` with
``res_valid`` high in cycle *n* + 15, or in the cycle after the word ahead
of it is taken, whichever is later. Words leave in the
order of their quads. The result link never stalls the lanes: ``tex_ready``
falls before the FIFO could overflow, and with ``res_ready`` held high the
macro accepts one footprint per cycle indefinitely.

``tex_ready`` is high in cycle *n* when no reset is active and *W* is at most
17, where *W* counts the last footprints transferred before cycle *n* less
the result words transferred before cycle *n* - 1. Each lane's result FIFO
holds 18 words.

4.3 Sampler writes racing with quads
------------------------------------

A write takes effect at the edge at which the slave sets
``s_axi_bvalid``, so the new entry is in place from the first cycle in which
``s_axi_bvalid`` is high. A quad whose first footprint is transferred in the
cycle just before that one, or later, reads the new entry. A quad whose first
footprint was transferred earlier keeps the old entry to its end, including
a quad that spans the write.

4.4 Reads and writes of one register
------------------------------------

The read and write channels are independent. A read returns the entry as it
stood in the ``aclk`` cycle of its read address transfer. A write that takes effect
at the end of that same cycle is not seen by that read.

The slave accepts the write address and the write data in either order or
together. Each of ``s_axi_awready`` and ``s_axi_wready`` falls after its
own transfer and rises again in the ``aclk`` cycle after the write response
transfer. The
write takes effect at the end of the ``aclk`` cycle in which the second of
the two transfers happens, and ``s_axi_bvalid`` is high from the next
``aclk`` cycle until the response is taken. ``s_axi_rvalid`` is high from
the ``aclk`` cycle after the read address transfer until the read data is
taken. ``s_axi_arready`` falls after a read address transfer
and rises again in the ``aclk`` cycle after the read data transfer. At most one write and
one read are outstanding.

5. Resets
=========

Both resets are synchronous and active low. Each resets its own domain alone.
No port accepts a transfer while the logic behind it is in reset. A ready
output is a register, so it can be high in the one cycle at whose end its
reset is first sampled; a transfer at that edge is discarded.

5.1 Core reset (rst_n)
----------------------

Let cycle *E* be the first cycle in which ``rst_n`` is sampled low. Then:

- a footprint transfer in cycle *E* is discarded;
- ``tex_ready`` and ``res_valid`` are low from cycle *E* + 1 until the reset
  ends;
- a result transfer in cycle *E* is delivered normally, and no word follows
  it until after the reset;
- every footprint transferred before cycle *E*, every open quad and every
  result word not yet taken is dropped, and no word of theirs appears after
  the reset;
- the sampler table and the AXI4-Lite slave are not affected.

Let cycle *F* be the first cycle after *E* in which ``rst_n`` is sampled high
(a reset of one cycle has *F* = *E* + 1). Then ``tex_ready`` is high from
cycle *F* + 3 on, unless the AXI reset or the FIFO credits hold it low, so
the first footprint can be transferred in cycle *F* + 3. That footprint
starts a quad.

Inside the macro the reset reaches the control registers of the top and of
every lane tile through two register stages. All of them are cleared at the
end of cycle *E* + 2 and run normally from cycle *F* + 3.

5.2 AXI reset (aresetn)
-----------------------

``aresetn`` is sampled at the ends of the ``clk`` cycles that end with an
``aclk`` edge. Let cycle *A* be the first such cycle in which it is sampled
low. Then:

- AXI transfers in cycle *A* are discarded, and every AXI ready and valid
  output is low from cycle *A* + 1 until the reset ends;
- ``tex_ready`` is low from cycle *A* + 2; a footprint transferred in cycle
  *A* + 1 is processed normally, with the old sampler entries;
- the sampler table is cleared at the end of cycle *A* + 2 (the next
  ``aclk`` edge), so every footprint transferred before ``tex_ready`` fell
  has read the old entries;
- quads already open keep the entries that they read, and the core
  pipeline and the result link go on.

Let cycle *B* be the first such cycle after *A* in which ``aresetn`` is
sampled high. Then the AXI ready outputs are high from cycle *B* + 1, so the
first AXI transfer can happen in the ``aclk`` cycle made of cycles *B* + 1
and *B* + 2, and a write there takes effect. ``tex_ready`` is high from
cycle *B* + 2, unless the core reset or the FIFO credits hold it low.

6. Timing at the ports
======================

The budgets below are given against the mean clock arrival at the macro's
registers. Outputs are driven by registers with no logic behind them except
the port buffer.

=================== ====== =========== ===========================================
Interface           Clock  Input delay Output delay
=================== ====== =========== ===========================================
tex_*               clk    400 ps      400 ps
res_*               clk    445 ps      445 ps
s_axi_*, aresetn    aclk   980 ps      980 ps
rst_n               clk    400 ps
scan_en, scan_in,   clk    400 ps      400 ps
scan_out (func)
scan_in[55],        aclk   400 ps      400 ps
scan_out[55] (func)
scan_* (shift)      clk    1.0 ns      1.0 ns
scan_in[55],        aclk   1.0 ns      1.0 ns
scan_out[55]
(shift)
=================== ====== =========== ===========================================

Chain 55 holds the ``aclk`` registers, so its two ports are timed against
``aclk`` in both modes. Timed against ``clk``, its input would be a crossing
between the clocks at the port, with the 30 ps of pin skew in its hold
check.

Paths between ``clk`` and ``aclk`` are timed with 30 ps added to the
uncertainty in both directions, which covers the allowed skew between the
two clock pins (section 2.1). A chip-level timing check must confirm that
skew, since the macro's Liberty model has port arcs only and does not show
the paths between the two clock pins.
