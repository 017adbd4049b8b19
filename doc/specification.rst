.. ===========================================================================
.. specification.rst: Matsu-TFU design specification
.. ===========================================================================

===========================
Matsu-TFU specification
===========================

1. Design
=========

Matsu-TFU is the filter array of a GPU texture unit, built as an ASAP7 hard
macro for a core clock of 1.125 GHz (889 ps) at the slow corner. The texture
cache delivers one quad footprint per cycle on the west edge. The top
registers it, reads each sample's sampler entry, forms the bilinear weights
and passes each of sixteen lane tiles the operands of one channel of one
sample. Each lane unpacks its texels, filters them, blends two mip levels,
accumulates anisotropic probes, rounds the result to FP32 and queues it. The
sixteen lanes return one 512-bit word per quad on the east edge. The macro
holds no SRAM.

The ports, registers, transfer rules and reset behaviour are given in the
interface document ("Matsu-TFU interface"). This document gives the
arithmetic, the pipeline and the physical plan.

=========== ============================================================
Item        Value
=========== ============================================================
Top level   ``matsu_tfu``
Lane tile   ``tfu_lane``, 16 instances, parameter ``LANES`` = 16
Core clock  ``clk``, 889 ps
AXI clock   ``aclk``, 1,778 ps, ``clk`` divided by two, synchronous
Modes       ``func``, and ``shift`` (scan shift, both clocks at 4.0 ns)
Corners     SS, TT and FF, LVT and SLVT cells
=========== ============================================================

The RTL is frozen at commit b69457a: the files of ``rtl/`` as they stand
there are the source of both netlists. A later change to ``rtl/`` must give
its reason in its commit message, taken from a report, a review finding or
a failing test.

2. Throughput and latency
=========================

With ``LANES`` = 16 each lane owns one (sample, channel) job, so one
bilinear quad (one footprint) is filtered per cycle and one trilinear quad
(two footprints) every two cycles. A quad's word is valid 15 cycles after
its last footprint is accepted, within the 16 cycles that the shader core
reserves.

3. Numeric formats
==================

All values below are integers. ``x >> n`` is floor(x / 2^n) for a signed
*x* (an arithmetic shift), and ``x << n`` is x * 2^n. Each lane works on one
channel *c* of one sample.

3.1 Channel select (top)
------------------------

The sample slice passes the lane four 32-bit slices *t*\ :sub:`k`, one per
texel slot *k*: ``texel[8c+7:8c]`` zero-extended for RGBA8,
``texel[16c+15:16c]`` zero-extended for RGBA16 and RGBA16F, and
``texel[31:0]`` for D32F.

The weights are *w*\ :sub:`0` = (256 - fu)(256 - fv), *w*\ :sub:`1` =
fu(256 - fv), *w*\ :sub:`2` = (256 - fu)fv and *w*\ :sub:`3` = fu fv, 17
bits each, so that their sum is exactly 65,536.

3.2 Unpack
----------

Each footprint gives a lane four signed texel mantissas
*m*\ :sub:`k` (16-bit magnitude and a sign), one shared exponent *X* (8
bits), a kind (UNORM or FLOAT) and a special class for each texel (finite,
+inf, -inf or NaN).

================================ ======= ====================================
Case                             Kind    Mantissa and exponent
================================ ======= ====================================
RGBA8                            UNORM   m = v x 257, X = 0
RGBA16                           UNORM   m = v, X = 0
D32F, channel 0, compare set     UNORM   m = 65,535 if the compare passes,
                                         else 0; X = 0
D32F, channels 1 and 2           UNORM   m = 0, X = 0
D32F, channel 3                  UNORM   m = 65,535, X = 0
RGBA16F                          FLOAT   section 3.3
D32F, channel 0, compare clear   FLOAT   section 3.3
================================ ======= ====================================

UNORM texels are never special. The ``compare`` bit is ignored for formats
other than D32F.

3.3 Float decode
----------------

Each texel is decoded to a sign, a class, a biased exponent *e* (the FP32
bias of 127) and a 24-bit significand *g*.

=================== ================ =================== =====================
Source              Exponent field   e                   g
=================== ================ =================== =====================
binary16 (E, F)     E = 0            113                 F << 13
binary16            1 to 30          E + 112             (1024 + F) << 13
binary16            31               special             (F = 0: inf, else NaN)
binary32 (E, F)     E = 0            1                   F
binary32            1 to 254         E                   2^23 + F
binary32            255              special             (F = 0: inf, else NaN)
=================== ================ =================== =====================

The shared exponent *X* is the largest *e* among the footprint's finite
texels with *g* not zero and a non-zero weight *w*\ :sub:`k` (section 3.1).
A footprint with no such texel has *X* = 0. Each such texel gets
m = g >> (8 + X - e), which is 0 when the shift is 24 or more. A texel with
a zero weight, a zero texel and each special texel get m = 0. The value of a
finite texel with a non-zero weight is then m x 2^(X - 142) to within the
bits dropped by the shift, which are truncated.

3.4 Shadow compare
------------------

With D32F and ``compare`` set, channel 0 compares the reference *r*
(``tex_depth_ref`` of the sample, FP32) with each texel *d* by IEEE rules:
-0 equals +0, and every order relation with a NaN is false. The functions
are never (false), less (r < d), equal (r = d), lequal (r <= d), greater
(r > d), notequal (not r = d, so true with a NaN), gequal (r >= d) and always
(true).

3.5 Weighted sum
----------------

The sum of a footprint is S = sum over k of (-1)^sign\ :sub:`k` x
w\ :sub:`k` x m\ :sub:`k`, exact, so that \|S\| < 2^32 (a 33-bit signed
value). It carries the footprint's *X* and kind.

Its class follows from the texels with a non-zero weight only: NaN if any is
NaN or if both +inf and -inf appear, else +inf or -inf if one of them
appears, else finite. A texel with a zero weight never affects the sum, the
class or the shared exponent of section 3.3.

3.6 Mip blend
-------------

Each lane keeps one held level-0 sum (S0, X0, class0) and a flag that says
it is held. For a used footprint:

- trilinear, level 0: the footprint's sum is held, replacing any held one.
  No term is made.
- trilinear, level 1: let (S0, X0, class0) be the held sum, or (0, 0,
  finite) if none is held, and *l* the footprint's ``tex_lod_frac``. With
  Xm = max(X0, X1) for *l* not 0 and Xm = X0 for *l* = 0, the term is

  T = ((256 - l) x (S0 >> (Xm - X0)) + l x (S1 >> (Xm - X1))) >> 8

  with exponent XT = Xm. A shift of 33 or more leaves 0 or -1. At *l* = 0
  level 1 has no weight, so the term is S0 with exponent X0 whatever S1 and
  X1 are. The class combines class0 with class1, and class1 only if *l* is
  not 0. The held flag is cleared.
- bilinear, level 0: the term is T = S with XT = X and the footprint's
  class.

The held flag is also cleared by the last footprint of a quad after that
footprint's own step, so a level-0 sum left without its level 1 is dropped.
Classes combine as in section 3.5: NaN if either is NaN or the two are
opposite infinities, else an infinity if either is one.

T always lies in [-2^32, 2^32 - 1].

3.7 Probe accumulator
---------------------

Each lane keeps a 40-bit two's complement sum *A*, an exponent *XA*, a class
and a flag that says *XA* is set. The first footprint of a quad starts from
A = 0, a finite class and the flag clear; later footprints start from the
kept values.

The placement of terms depends on the quad's kind and kept probe count *P*:

================================== ========= =========
Quad                               lower     floor
================================== ========= =========
FLOAT with P >= 1                  16        123
FLOAT with P = 0, and every UNORM  0         0
================================== ========= =========

For a footprint that makes a term (T, XT):

1. If the flag is clear, XA = max(XT, floor) and the flag is set.
2. d = XT - XA - lower. For d >= 0 the aligned term is T << d, saturated to
   [-2^35, 2^35 - 1]; for d < 0 it is T >> -d.
3. A = A + aligned term, modulo 2^40.
4. The class combines with the term's class.

Placing a multi-probe float term 16 bits lower leaves 19 bits of headroom
above the first probe, and the floor of 123 (2^-4) sets the scale for a
first probe that is small or black. Together they hold every finite
RGBA16F value of every later probe without saturation. Each term keeps only
its bits at and above 2^(XA + lower - 158) of its value, 2^-19 when the
floor applies, so a probe below 2^-19 adds nothing. Sixteen aligned terms fit the 40 bits
exactly. More terms are possible only in a malformed quad, and then the sum
wraps.

3.8 Rounding to FP32
--------------------

The last footprint of a quad rounds the sum:

- class NaN gives 0x7FC00000, +inf gives 0x7F800000 and -inf 0xFF800000;
- otherwise the exact value is
  V = A / (65,535 x 2^(16 + P)) for UNORM and
  V = A x 2^(XA - 158 + lower - P) for FLOAT,
  and the result is V rounded to binary32, round to nearest, ties to even,
  with subnormal results and overflow to infinity as IEEE 754 defines them.
  V = 0 gives +0, and a negative V that rounds to zero gives -0.

Rounding is specified, as in "Formally Verifying IEEE Compliance of
Floating-Point Hardware" (section "Specifying IEEE Compliance of Hardware"),
by integer inequalities between the result and the exact value: the result
*R* is the representable value for which \|V - R\| is least, and of two
equally near, the one with an even significand. No other result passes.

A quad in which a lane makes no term returns +0 for that lane.

3.9 Malformed sequences
-----------------------

Every sequence is legal and has the result that sections 3.5 to 3.8 give.
The cases below follow from them.

=========================================== ===================================
Sequence                                    Outcome
=========================================== ===================================
First footprint after reset is level 1      Blends with zero (no level 0 held)
Level 1 without a level 0 before it         Blends with zero
Two level-0 footprints in a row             The second replaces the first
Level 0 left without level 1 at ``last``    Dropped
Probe indices out of order or repeated      Accumulated in issue order
Probe index at or above 2^P                 Footprint not used by that sample
``tex_probes`` of 5 to 7                    Every probe index is used; the
                                            sum is divided by 2^P
More than 16 terms in a quad                The 40-bit sum wraps
Level 1 for a bilinear sampler              Not used
A quad with no used footprint               +0 in every lane of the sample
=========================================== ===================================

4. Pipeline
===========

4.1 Stages
----------

The stages below are counted from cycle 0, in which a footprint is
transferred. A register of cycle *n* is loaded at the end of cycle *n* - 1
and holds the footprint in cycle *n*.

====== ====== ===================== =========================================
Cycle  Level  Unit                  Work
====== ====== ===================== =========================================
1      top    ``sample_slice``      Input register, gated by ``tex_valid``
2      top    ``sample_slice``      Sampler entry, weights, channel select,
                                    lane operand register
3-4    tile   ``unpack``,           Format decode ahead of the tile's first
              ``depth_compare``     register, shared exponent, compare
5-7    tile   ``weighted_sum``      Four 16 x 17 products and their sum
8-9    tile   ``mip_blend``         Level alignment and blend
10-11  tile   ``probe_accumulator`` Alignment and saturation, then the 40-bit
                                    add behind the clear mux in one cycle
12-14  tile   ``fp32_round``        Division by 65,535, scale, normalize,
                                    round, pack
15     tile   ``result_fifo``       18 words of 32 bits; the head register
                                    drives ``res_data``
====== ====== ===================== =========================================

4.2 Lane tile ports
-------------------

The lane operand register of the top drives the tile's west pins with no
logic between. The tile's format decode stands between those pins and its
first register.

================== ===== ====== ================================================
Port               Dir   Width  Description
================== ===== ====== ================================================
clk                in    1
rst_n              in    1      First stage of the core reset, active low
op_valid           in    1      Footprint valid
op_use             in    1      The sample uses this footprint
op_level           in    1      Mip level
op_last            in    1      Last footprint of the quad
op_texel           in    128    Slot *k* at [32\ *k*\ +31 : 32\ *k*]
op_weight          in    68     Slot *k* at [17\ *k*\ +16 : 17\ *k*]
op_lod_frac        in    8      Forced to 0 for a bilinear sampler
op_depth_ref       in    32
op_format          in    2      Kept sampler entry
op_trilinear       in    1      Kept sampler entry
op_compare         in    1      Kept sampler entry
op_compare_func    in    3      Kept sampler entry
op_probes          in    3      Kept log2 probe count *P*
op_channel         in    2      Channel *c* of this lane
res_ready          in    1      Pop of the result FIFO (east edge)
res_data           out   32     Head of the result FIFO (east edge)
scan_en            in    1
scan_in            in    3
scan_out           out   3
================== ===== ====== ================================================

4.3 Flow control
----------------

The control unit counts the result words owed (*W*), increments it for every
accepted last footprint, decrements it one cycle after each word leaves, and
drives ``tex_ready`` (a register) high only while *W* is at most 17. Each
lane pops its FIFO when ``res_ready`` is high and the FIFO is not empty, so
the lanes move in lockstep. The control unit follows the lanes' pushes with
a one-bit delay line of the pipeline's depth and drives ``res_valid`` from
its own count of words held.

With ``res_ready`` high, the word of a last footprint transferred in cycle 0
counts in *W* from cycle 1 to cycle 16, so *W* stays at 16 and the macro
accepts a footprint every cycle. At that rate the eighteenth FIFO entry is a
spare; under a stall all eighteen fill.

5. Clocks and resets
====================

5.1 Reset distribution
----------------------

``rst_n`` is registered once in the north band (stage 1), and stage 1 drives
a second register (stage 2) in the control unit, in each sample slice and in
each lane tile. Every control register of the core domain takes stage 2 as a
synchronous reset, so all of them flush at the same edge. The input
register's valid bits are the exception: the raw port value gates them, and
``tex_ready`` stays low until stage 2 is released. ``tex_ready`` and
``res_valid`` also take the port value and stage 1 directly, and the FIFO
word count ignores pops while any copy is asserted.

``aresetn`` resets the AXI4-Lite slave directly and is registered once in the
``aclk`` domain. That register holds ``tex_ready`` low and, one ``aclk``
cycle later, clears the sampler table.

5.2 Clock gating
----------------

Every clock gate is an ICG cell behind the wrapper ``clock_gate``, with its
test enable on ``scan_en``. The enable of a gate includes its domain's reset
copy, so a synchronous reset always reaches the registers behind it. Valid
bits are never behind a functional gate. Datapath registers have no reset.

5.3 Clock domains
-----------------

The ``aclk`` domain holds the AXI4-Lite slave, the sampler table and the
table reset register. Its paths into the ``clk`` domain are the table
entries, which the sample slices read, and the table reset, which holds
``tex_ready`` low. No path runs from ``clk`` to ``aclk``. The crossings are
timed as synchronous paths, with the added uncertainty given in the
Matsu-TFU interface, section 6.

6. Floorplan
============

6.1 Regions
-----------

The floorplan follows the data flow from west to east. Footprints enter on
the west edge, pass the sample slices in the west strip and reach each
tile's west pins at the height of that tile. Results leave each tile on its
east edge and cross the narrow east strip to pins at the same height. The
regions and their first sizes are listed below.

============= ============================ =======================================
Region        First size                   Contents
============= ============================ =======================================
West strip    15 um wide, full height      Four sample slices, slice *s* beside
                                           tiles 4\ *s* to 4\ *s* + 3
North band    10 um tall, full width       Clock entry, port buffers of the
                                           north pins
Tile column   16 tiles of 203 x 23.5 um    Lanes 0 to 15 stacked north to south,
                                           lane 0 northmost, orientation R0
Channels      About 2 um, at most 10 um    Leaf clock buffers, reset and scan
                                           repeaters, and the control unit with
                                           reset stage 1 in the channel between
                                           tiles 7 and 8
East strip    3 um wide                    Output port buffers, ``res_ready``
                                           spines
============= ============================ =======================================

The AXI4-Lite slave and the sampler table have a fence of their own,
32 rows (8.6 um) tall across the west strip and centred on the channel
between tiles 7 and 8, between the fences of the second and third slices.
The table feeds every slice, and from the north band its paths to the far
end of the southern slice were about 400 um long and missed setup by 60 ps
after routing (run top-route-f); from mid-height the longest is about
210 um. The AXI ports stay on the north edge, whose 980 ps budget leaves
time for the 210 um down the strip. The control unit has a fence of its own, 40 um wide, east of the clock root in
the channel between tiles 7 and 8, halfway between the handshake pins on
the two edges. The rows that run along a tile's north or south edge hold no
cells over the tile's width, because their rails can take no via from the
straps above the tile.

Global routing resized the strips. The west strip is 24 um wide, so that
the slice logic beside the tiles' operand pins fits the horizontal tracks,
and the east strip is 6 um wide. The macro is 224.6 x 424.7 um (run
top-grt-f).

6.2 Sizes
---------

The first sizes follow from the estimate of about 24,000 cells a tile, with
every flop counted at the size of its scan flop. The arithmetic is shown
below.

==================== ====================================== ===============
Quantity             Derivation                             Value
==================== ====================================== ===============
Tile cell area       24,000 cells after scan                2,700 um2
Tile core area       2,700 / 0.58                           4,650 um2
Tile core height     85 rows of 0.27 um                     22.95 um
Tile core width      4,650 / 22.95                          203 um
Tile outline         87 rows, 4 sites of margin each side   203 x 23.5 um
Tile pitch           23.49 + 2, rounded up to 2.16 um       25.92 um
Tile column          15 x 25.92 + 23.49                     412 um
Macro width          15 + 203 + 3                           221 um
Macro height         412 + 10 + 2.16 + 0.27                 425 um
Aspect ratio         425 / 221                              1.92
==================== ====================================== ===============

The tile's top and bottom rows stay empty, so that its edge rails keep clear
of the top's rows in the channels, and its core has 85 of the 87 rows. Tile
origins sit on a vertical grid of 2.16 um, on which the rows and the M4 pin
tracks of both levels line up, so the 2 um channel rounds up to about
2.4 um. The column starts one grid step above the south edge of the macro.

The first synthesis resizes these figures. The tile outline follows the
synthesized cell area at 58% utilization, and the macro follows the tile.
The figures of the current run are in the run records.

The tile's core has been held at release 1.1's width of 194.4 um since
that release, so that the macro keeps its outline and LEF. The tile must
start at 58% utilization within one point. At the floorplan its
synthesized cells, with scan flops in place of the plain ones, must fill
the held core to that figure, or the stage stops, and the placed tile's
logic is judged against it. The tree and timing repair add about four
points after placement. Spare cells (section 12), taps and tie cells are
left out of that figure, because they follow the core's area and the spare
rule rather than the logic, and the utilization with them is stated beside
it. With the spares it lies about 0.8 points above the logic's own figure.

6.3 Macro pins
--------------

Requests and texels are on the west edge and results on the east edge, both
on M4. Lane group *i* has its west pins in the vertical span of tile *i*,
and ``res_data[32i+31:32i]`` lies in the same span on the east edge. Texel
*j* of sample *s* is lane group 4\ *s* + *j*, and the request fields of
sample *s* (``tex_frac_u``, ``tex_frac_v``, ``tex_lod_frac``,
``tex_probes``, ``tex_depth_ref`` and ``tex_sampler``) join group 4\ *s*.
The handshakes and the footprint's own fields (``tex_level``, ``tex_probe``
and ``tex_last``) sit at mid-height, in the channel between tiles 7 and 8.
The pin groups are listed below.

============================== ====== ====== =====================================
Pins                           Edge   Layer  Position
============================== ====== ====== =====================================
``tex_texel[64i+63:64i]``      West   M4     Span of tile *i*
Request fields of sample *s*   West   M4     Span of tile 4\ *s*
``tex_valid``, ``tex_ready``   West   M4     Channel between tiles 7 and 8
Footprint fields               West   M4     Channel between tiles 7 and 8
``res_data[32i+31:32i]``       East   M4     Span of tile *i*
``res_valid``, ``res_ready``   East   M4     Channel between tiles 7 and 8
``s_axi_*``                    North  M5     West of the clock pins
``aclk``, ``clk``              North  M5     Above the tile column's centre line,
                                             ``aclk`` just west of ``clk``
Resets, ``scan_en``            North  M5     Just east of ``clk``
``scan_in``, ``scan_out``      North  M5     Tile chains above their tile pins,
                                             the top's chains above the west strip
``VDD``, ``VSS``               Area   M9     Straps over the whole macro
============================== ====== ====== =====================================

North pins are 0.024 x 0.144 um on every other M5 track. The M5 pads of
the grid's via stacks on the top rail end 0.243 um below the north edge,
and a pin reaching 0.24 um into the macro stood 3 nm above them, against
the deck's 40 nm vertical spacing on M5. West and east pins are 0.24 x
0.024 um on M4.

6.4 Tile pins
-------------

The tile's operand inputs are on its west edge, and ``res_data`` and the pop
input ``res_ready`` are on its east edge, on the horizontal layers M4 and
M6. Clock, reset and scan pins are on the north edge on M5. The order along
each edge is fixed in the tile, as listed below.

============================ ====== ======= =====================================
Pins                         Edge   Layer   Order or position
============================ ====== ======= =====================================
``op_*``                     West   M4, M6  Control fields northmost, then
                                            ``op_lod_frac``, ``op_depth_ref``
                                            and each texel slot beside its weight
``res_data``, ``res_ready``  East   M4, M6  ``res_ready`` at mid-height
``clk``                      North  M5      Middle of the edge
``rst_n``, ``scan_en``       North  M5      2 um west and 2 um east of ``clk``
``scan_in[k]``               North  M5      West end of the *k*-th third
``scan_out[k]``              North  M5      East end of the *k*-th third
``VDD``, ``VSS``             Area   M6      Supply straps along the core
============================ ====== ======= =====================================

6.5 Layers
----------

Tiles route on M1 to M6. The top routes on M1 to M7 and crosses the tiles
only on M7, which runs vertically, so horizontal top-level signals stay in
the strips and channels. M8 and M9 carry power alone.

The tiles' LEF obstructs M1 to M6 over the whole outline. A top-level wire
on a vertical track just beside a tile's side edge can leave that track
only by a via, whose pad on the horizontal layer below or above reaches
towards the tile. While the detailed router runs (in the routing stages,
the repair of the router's markers and the ECO), every track of M3 and M7
on which such a pad would come within that layer's spacing of a side edge
is blocked, two tracks a layer at each edge: within 44 nm on M3 (the M4
pad of VIA34, 20 nm, and 24 nm of spacing) and 59 nm on M7 (the M6 pad of
VIA67, 27 nm, and 32 nm). The blockages are removed before each database
is written. On the west edge (24.192 um) these are M3's tracks at 24.165
and 24.201 um and M7's at 24.144 and 24.208 um. A via from M7's inner
track put M6 43 nm into tile 8 (run top-route-m), and one from M3's outer
track ended M2 13 nm from tile 13 (runs top-route-q and top-route-r).
M5's tracks are left free: blocked as well, they took the vias of the
tiles' M6 pins, and two nets shorted into tile 13 on M6 (run top-route-s).
The global router does not get the blockages: given those of M7, it left
3 units of overflow on M4 beside the column.

The repair of the router's markers routes the nets at each marker again.
For a marker on M5 or above at a tile it also blocks M7 over the tile,
from the side edge to 1 um inside it, along the nets' pins and 2 um
beyond them north and south, for that repair alone. A net whose pins lie
close to the strip's edge otherwise runs its vertical stretch on M7 over
the tile and comes back to its pins on M6 through the tile's obstruction:
``g_sample[2].u_slice/_0319_`` at tile 10, whose three pins lie within
0.7 um of the edge and 14 um apart (run top-route-v). The tiles' pins are
on M6 and below, so none loses its access.

The repair's blockages go once it has routed, and in a session of its own
the router repairs the routing once more as it stands, with the tile-edge
blockages in place and no wire destroyed. A marker left by that pass stops
the flow. Counted with its blockages still in place, the repair of run
top-route-ad left 24 markers, all of them wires into tile 5's pins inside
its own M4 blockage, and the pass after it left none. A second pass in the
same session is not used, because the router keeps its first design there,
removed blockages included.

7. Clock tree
=============

7.1 Core clock
--------------

The ``clk`` pin is on the north edge above the centre line of the tile
column, which is also the line of every tile's clock pin. A placed trunk
runs down that line on M7 as a balanced binary tree. Its root is at
mid-height, its branch points are at the quarters, eighths and sixteenths of
the column, and it drops into the channel above each tile, where a leaf
buffer drives the tile's ``clk`` pin. The longest trunk path is about
420 um (216 um from the pin to the root, then 103, 52, 26 and up to 26 um),
which takes about four BUFx24 stages about 100 um apart. The tile's own tree
is built by the tool from its ``clk`` pin. The sample slices and the north
band take branches of the trunk balanced to the tiles' mean flop arrival.

7.2 Insertion budget
--------------------

The kit's stock estimate for clock wire (51 ohm/um) gives tile trees near
480 ps. The tile's tree is therefore built with the wire RC of M5
(19 ohm/um) and BUFx12-class buffers, and its clock nets are routed on M5
and M6 so that the routed tree keeps that estimate.

The budget starts from the limit of 595 ps at SS from the macro pin to any
flop, which holds with 5% OCV, so 567 ps are left for the nominal path. Of
these, the tile tree takes at most 250 ps (226 ps in run tile-route-b), and
30 ps are kept for the chip, whose own tree is balanced against the
macro's insertion and must absorb a later change of the macro's clock tree
by an ECO without a new chip-level balance. The trunk takes the rest,
rounded down, as listed below.

================================== =====================================
Item                               Value
================================== =====================================
Limit, macro pin to any flop       595 ps with 5% OCV, 567 ps nominal
Tile tree, tile pin to flop        250 ps at most
Margin kept for the chip           30 ps
Trunk, ``clk`` pin to tile pin     285 ps at most
Sum with 5% OCV                    About 562 ps
Skew between any two flops         Under 100 ps
Registers on port paths            Within 30 ps of the mean arrival
================================== =====================================

The branches of the slices and the control are padded to 20 ps short of
the tiles' estimated register arrival; a branch that is later on the
estimate is left as it is. A target 8 ps higher (run top-route-ab) took
the trunk to 296.4 ps and put slice 3's input registers 38.8 ps before
the mean arrival, since the tiles, padded to the strip's mean arrival and
20 ps, took 15 pads and their registers set the mean. Until run top-route-r the latest branch set the
target where it was later: there it was slice 3's gated input registers,
32 ps above the tiles' goal on the estimate and about 25 ps before the
mean arrival once routed, and padding every other branch and the tiles up
to it took the trunk to 314.6 ps. The
trunk, routed on M7, then reads about 24 ps faster than the estimate with
the wire of M5, while the slices' trees keep their estimate and spread their
registers over about 60 ps. The tiles' leaves are therefore padded last, to
20 ps after the west strip's mean register arrival on the estimate, so that
the tiles stand near the mean arrival from which the port delays count.

The first budget gave the trunk 230 ps, from a tile tree of 250 ps and a
sum of 480 ps, and kept no margin for the chip. The routed trunk took
254.9 ps in run top-route-f, five BUFx24 stages on 420 um of wire, which
meets the budget above.

A register that the tool's clustering leaves more than 40 um from its leaf
buffer gets a copy of that buffer beside it, driven from the leaf's input,
and so on up the tool's tree to the first buffer below a gate or a tap, so
that its level in the tree stays the same and the long wire hangs on a net
of two or three loads. In run top-route-m two input registers of slice 3
stood 77 and 86 um from their leaf and had 77.2 ps of clock slew at TT
against 60 ps.

The gated branches of the input registers (section 5.2) are balanced by
hand, because the tool's own balancing has left such branches up to 84 ps
off the mean on this kit (Matsu-TFU design review, section 1, finding R16).

7.3 AXI clock
-------------

``aclk`` enters beside ``clk``, follows the trunk's line down to the root's
channel at mid-height and runs west along it to a tap at the sampler table.
Its branches are padded to the ``clk`` arrival at the crossing registers
(section 5.3), so that the crossings see only the skew between the two pins.
Every path between the two clocks runs from ``aclk`` to ``clk`` in
``func`` and ``shift``: the sampler table's entries and its reset register.
Those paths carry 38 ps of hold uncertainty, so ``aclk`` is padded to land
20 ps after the ``clk`` target on the estimate, and placement gives the
ideal ``aclk`` 20 ps of latency. Landing ``aclk`` 60 ps early instead made
hold repair pad the table's paths with delay cells, which then missed setup
after routing. The two pins must arrive within 30 ps of each other
(Matsu-TFU interface, section 2.1).

8. Power
========

8.1 Grid
--------

Inside a tile the grid ends in M6 straps, which are the tile's ``VDD`` and
``VSS`` pins (section 6.4). The top's grid runs from the rails of its own
rows to the macro's pins, which are M9 straps over the whole macro. Every
M7 strap of the top that crosses a tile meets the tile's M6 pins of its
net. The top's layers are listed below.

======== ===================== ========= ============= ============================
Layer    Shape                 Width     Pitch a net   Extent
======== ===================== ========= ============= ============================
M1, M2   Rails on every row    0.018 um  0.54 um       Strips, band and channels
M7       Straps                0.288 um  4.24 um       West strip, five pairs
M7       Straps                0.544 um  10.8 um       Column, band and east strip
M8       Straps                1.6 um    10.8 um       Whole macro
M9       Straps, macro pins    1.6 um    10.8 um       Whole macro, edge to edge
======== ===================== ========= ============= ============================

The M9 straps run from the south edge to the north edge of the macro, so
that the chip's straps meet them across the gap between copies. The M8
straps already run from edge to edge, since the core spans the whole
width, while the rows stop 0.261 um short of the south and north edges.

Every M7 strap has a via stack to each rail of its net that it crosses. The
west strip's straps are spread evenly from its west edge to 3 um short of
the column, with ``VDD`` and ``VSS`` alternating, and each pair takes a
fifth of that width (4.24 um at a 24.2 um strip). The last 3 um hold the
M4 wires to the tiles' operand pins and get no strap. Over the column the
straps keep the pattern that starts at x = 1.0 um with 5.4 um between the
nets, so the clock trunk's tracks between x = 118.5 and 124.6 um still
share their space with one strap only, the ``VSS`` strap at x = 119.8 um.

The kit's layout rules set the via cuts. Cuts between M2 and M7 and between
M6 and M7 stand 0.078 um apart, so that V6 cuts keep 45 nm between them,
and cuts between M8 and M9 stand 0.114 um apart. On the 0.288 um straps V6
is made of four square cuts. The kit's single bar cut for that width is not
used, because no sign-off run has checked it.

8.2 Drop budget
---------------

The static drop on each rail must stay within 3% of the supply (18.9 mV at
0.63 V). The drops of the two levels add, so the limit is divided as 1% for
the tile, from its M6 pins, and 2% for the top, from its M9 pins. The drop
is solved at the typical corner, where 2% of 0.70 V is 14 mV on each net.

The current of each region is listed below, for the cells of run
top-route-f at the typical corner. The tile's figure is its own sign-off
power (run tile-route-b). The top's cells are taken at a vectorless
activity of 0.1 at the inputs, as in the drop check, which gives 36.5 mW
against 23.1 mW with the bench's activity.

============== ============== =============== ==================================
Region         Power          Current a net   Distribution
============== ============== =============== ==================================
Tiles          16 x 10.0 mW   16 x 14.3 mA    Five M6 pin straps a net in each
                                              tile, 194 um long
West strip     34.9 mW        49.9 mA         Up to 3.5 mA in 10.8 um of height
Channels       1.1 mW         1.6 mA          Leaf clock buffers, control unit
North band     0.5 mW         0.7 mA          AXI4-Lite slave, sampler table
East strip     Under 0.1 mW   Under 0.1 mA    Output buffers
============== ============== =============== ==================================

8.3 Derivation
--------------

A tile's current leaves each of its pin straps through 18 crossings of M7
straps of the same net, about 0.16 mA each, so the column keeps the M7
straps of the first grid. The north band, the channels and the east strip
draw too little to need more than the rails and those straps. The west
strip draws almost all of the top's current, through rails of 18 nm. The
drop of its densest 10.8 um of height is split below into the parts of
the path from a cell to the M9 pins, for an even load.

=========================== ================== ============== ==============
Part                        Formula            First grid     This grid
=========================== ================== ============== ==============
Rail between stacks         j r p^2 / 8        2.9 mV         0.4 mV
Rail end beyond its stack   j r e^2 / 2        4.9 mV         3.8 mV
Via stack                   j p R              1.5 mV         0.8 mV
M7 strap between M8 straps  j r q^2 / 8        6.9 mV         1.3 mV
M8 to the nearest M9 strap  I r L              7.1 mV         0.8 mV
Sum, inside the strip                          18.4 mV        3.3 mV
Sum, at a rail's end                           20.4 mV        6.7 mV
=========================== ================== ============== ==============

Each part is given for the worse of the two nets. In the formulas j is the
load per um of the conductor and r its resistance per um. The distance p
between one net's stacks on a rail is 10.8 um in the first grid and
4.24 um now. The length e of a rail beyond its last stack is 7.0 um
(``VDD``, east end) and 6.2 um (``VSS``, east end, beside the 3 um kept
free), and the distance q between one net's M8 straps is 21.6 and 10.8 um.
I is the current that one M7 strap hands to M8, and L its way along M8 to
an M9 strap of its net (9.8 and 5.2 um). The rail is M1 and M2 in parallel
(27.9 ohm/um), a via stack from M2 to M7 has 19.6 ohm under a 0.544 um
strap and 25.4 ohm under a 0.288 um strap, and M7 and M8 have 0.40 and
0.34 ohm a square. These are the values of the kit's extraction rules that
the drop check uses.

Single cells add to the even load. A driver of 50 uW halfway between two
stacks drops r p / 4 times its current on its own rail, 5.3 mV at 10.8 um
and 2.1 mV at 4.24 um. The rails therefore set the stack pitch, and denser
stacks help more than wider straps. Denser M8 and M9 alone, which cost no
signal track, took the check from 2.86% to 2.10% and were not enough.

8.4 Track cost
--------------

M8 and M9 carry no signals, so their denser mesh costs no track. Over the
column the M7 straps are unchanged and take about 22 of the 169 M7 tracks
in each 10.8 um. In the west strip the ten narrow straps take somewhat
more tracks than the first grid's five wide ones, as listed below for the
strip's 24.2 um. A via stack's landings on M3 and M5 are about as wide as
its strap and stand on every rail of its net, 0.54 um apart, so the
vertical tracks under a strap are lost there. On M4 and M6 a landing
blocks the track over its rail for the width of the strap.

======== ================ ==================== ====================
Layer    Tracks, strip    First grid           This grid
======== ================ ==================== ====================
M7       378              55 (5 straps x 11)   70 (10 straps x 7)
M5       504              60 (5 x 12)          70 (10 x 7)
M3       672              75 (5 x 15)          90 (10 x 9)
M4, M6   One over a rail  Cut at 5 places      Cut at 10 places
======== ================ ==================== ====================

8.5 Measured drop
-----------------

The own drop check was run on the cells, wires and parasitics of run
top-route-f, with the grid removed and built again by the top's grid
script, first as it stood and then as described here. The figures below
are the worst drop in each region, in percent of 0.70 V, given as ``VDD``
and ``VSS``, for the first grid and for this one. The check cuts each
tile's pin straps into pieces of 5.4 um and spreads the tile's current over
them. The last two columns come from the same check with the straps left
whole, so that a tile's current enters at the centre of each strap, as in
the sign-off tool's drop check.

============== ============== ============== ============== ==============
Region         Spread, first  Spread, this   Whole, first   Whole, this
============== ============== ============== ============== ==============
West strip     2.86, 2.52     1.02, 1.04     2.84, 2.52     1.02, 1.04
North band     0.43, 0.35     0.30, 0.36     1.18, 0.71     0.45, 0.36
Channels       0.71, 0.77     0.55, 0.58     1.74, 1.88     0.64, 0.82
East strip     0.15, 0.18     0.04, 0.06     0.04, 0.05     0.04, 0.06
Tile pins      0.24, 0.19     0.07, 0.08     2.72, 2.36     1.73, 1.28
============== ============== ============== ============== ==============

The sign-off tool's own figures for the first grid were 2.79% and 2.43% at
the tile pins and 1.81% and 1.94% in the top's cells (run top-route-f),
close to the whole-pin columns. On the routed layout of run top-route-m,
with this grid, the sign-off tool gave 1.74% on ``VDD`` and 1.28% on
``VSS``, and the own check with the pins cut into pieces 1.00% and 1.22%
in the west strip.

9. Scan
=======

Every flop is replaced by a scan flop after the floorplan. Synthesis maps
each flop to a DFFHQNx cell, and the replacement puts in an SDFHx1 of the
same threshold voltage on the same D, CLK and QN nets, with SE on
``scan_en``. SDFHx1 has only the inverted output, so the data inverts at
each flop, and a chain of *n* flops returns its input inverted when *n* is
odd. No flop has an asynchronous reset, and every clock gate takes
``scan_en`` as its test enable (section 5.2).

Chains are stitched by location after global placement. A chain holds at
most 1,200 flops, lies in one tile or in the top, and holds the flops of one
clock. Chain *k* of a tile takes the flops of the *k*-th third of its width,
in columns, so that it starts and ends near its pins on the north edge. The
chains are assigned as below.

=============== ================ ======= ======================== ========
Level           Flops            Chains  Macro ports              Clock
=============== ================ ======= ======================== ========
Tile *i*        About 2,300      3       ``scan_in[3i+2:3i]``     ``clk``
Top             About 6,000      7       ``scan_in[54:48]``       ``clk``
Top, AXI slave  ``aclk`` flops   1       ``scan_in[55]``          ``aclk``
=============== ================ ======= ======================== ========

Each chain ends on the ``scan_out`` bit of the same index. A tile's chains
are then about 770 flops long and the top's ``clk`` chains about 860. The
chains shift in the ``shift`` mode of section 11. The ports of chain 55 are
timed against ``aclk`` and all other scan ports against ``clk``
(Matsu-TFU interface, section 6).

``scan_en`` reaches about 5,200 scan flops and every clock gate of the top
and the 16 tiles' ``scan_en`` pins. It is distributed at placement as one
tree per region. Each fence (the four slices, the sampler table and the
control unit), each group of four tiles and the unfenced cells of each strip
get a buffer at the centre of their loads. Two spines carry the enable to
those buffers from its pin, one west along the north band and down the
middle of the west strip and one down the tiles' pin line, with a BUFx12f
repeater every 80 um. The tool's gain buffering builds the tree inside each
region.

10. Timing budgets
==================

10.1 Stage budget
-----------------

A pipeline stage has about 720 ps of logic at SS. The arithmetic is below.

=========================================================== ==========
Item                                                        ps
=========================================================== ==========
Period                                                      889
Setup uncertainty                                           -27
SDFHx1 clock-to-QN and setup at SS                          About -90
5% OCV on the logic                                         About -36
5% OCV on each side of the unshared clock (about 160 ps)    About -16
Logic                                                       About 720
=========================================================== ==========

The clock-to-QN and setup of SDFHx1 at SS range from 77 to 96 ps
(Matsu-TFU design review, section 1, finding R14). Before routing starts,
placed timing at SS must be within 45 ps (5%) of the period, that is, the
worst setup slack with estimated wires must be -45 ps or better.

10.2 Macro port paths
---------------------

The port budgets (Matsu-TFU interface, section 6) leave the paths inside
the macro given below. Each is counted against the mean clock arrival and
includes the launching register's clock-to-QN where there is one.

=============================== ====== ======== ============ =========== ==========
Path                            Period External Uncertainty  Setup, OCV  Inside
=============================== ====== ======== ============ =========== ==========
West input to input register    889    400      27           About 40    About 420
FIFO head to ``res_data`` pin   889    445      27           About 20    About 400
``res_ready`` to tile pop logic 889    445      27           About 45    About 370
=============================== ====== ======== ============ =========== ==========

The input registers sit beside their pins in the west strip. The output
path runs from the head register of a tile's FIFO through the port buffer in
the east strip. ``res_ready`` runs from its pin at mid-height through the
east-strip tree into every tile, to the pop logic of its FIFO, and is the
tightest path of the top.

10.3 Tile port budgets
----------------------

The tile is timed alone against budgets at its own pins, counted against its
mean clock arrival. Each budget splits a path of the macro between the top
and the tile. The tile's part is 889 - 27 ps less the maximum, before its own
setup and OCV.

================== ===== ===== ========================================= ========================
Port               Min   Max   Top's part of the maximum                 Tile's part
================== ===== ===== ========================================= ========================
``op_*``, in       20    250   Operand register to the tile pin          889 - 27 - 250 = 612 ps
``res_ready``, in  20    600   445 outside, 155 of east-strip tree       889 - 27 - 600 = 262 ps
``res_data``, out  0     550   105 of port buffer and wire, 445 outside  889 - 27 - 550 = 312 ps
``rst_n``, in      20    400   Stage 1 register to the tile pin          889 - 27 - 400 = 462 ps
================== ===== ===== ========================================= ========================

The operand register's clock-to-QN at SS is about 90 ps. Up to 100 ps of
skew between the slice's branch and the tile's mean arrival is allowed,
which leaves about 60 ps for the wire and any buffer from the slice to the
pin. The tile's 612 ps cover its format decode ahead of its first register.
The minimum of 20 ps is the operand register's clock-to-QN at FF, about
30 ps, less 10 ps of early clock at the slice. The maximum can afford the
whole skew limit but the minimum cannot, so the minimum rests on the balance
of the slice branches to the tiles' mean arrival (section 7.1). ``res_ready``
and ``rst_n`` take the same minimum, which the east-strip tree and the reset
repeaters exceed at FF.

The tile's part of ``res_ready`` (262 ps) and the top's 155 ps, less setup
and OCV, give the 370 ps of section 10.2. ``rst_n`` comes from stage 1 in
the north band through the repeaters in the channels, about 400 um to the
southernmost tile. In ``func`` mode ``scan_en`` is held low, so the scan
ports have no functional path. In ``shift`` mode every tile port has 1.0 ns
in and out.

10.4 Hold and timing views
--------------------------

Hold is checked at FF. The path from the top's operand register to the tile
is not a bare wire, because the tile's format decode stands between its
pins and its first register (section 4.2). The tile's hold repair works
against the 20 ps minimum with 10 ps of margin, and flat timing at FF across
the hierarchy checks the boundary.

The tile's Liberty views (SS, TT and FF) are written from its SDC without
``set_driving_cell``, one corner a session, in the flow's mode. Its
``scan_en`` is free there, so the views carry the setup and hold arcs of
``scan_en`` that the top times in ``shift`` (section 11). A driving cell
would be counted into every arc (about 25 ps on this kit), and with several
corners loaded every view would get the slow clock-to-output. Each input
pin, the clock among them, carries its load range
(``rise_capacitance_range`` and ``fall_capacitance_range``) from its net at
the least and the most, since ``write_timing_model`` writes the most alone:
on the tile's clock pin 7.46 fF at SS against 6.32 fF at the least, with
which the top's early clock reached the tiles 3.1 ps late on the views (run
top-route-w). The macro's views carry the same ranges (``clk`` 2.33 to 2.92
fF at SS).

The tile's views are internal to the top's closure. They serve the top's
placement, tree, repair and timing on views, and are judged only against
flat timing of the routed macro. Their setup and hold checks include the
tile's own 5% OCV on its clock tree and data paths, as tables over the
slews at the clock and data pins, plus a guard band of 2 ps on setup and
5 ps on hold for the boundary net's load. Their clock-to-output arcs carry
no derate, since the top derates them, and each output has a latest and an
earliest arc. Through every tile pin, in every pin group and at SS, TT and
FF, the slack on the views may be lower than flat but never higher by more
than 1 ps.

The macro's Liberty views are the hand-off views. They must agree with flat
timing of the routed macro within 10 ps in every port arc and in the clock
latency, at all three corners (Matsu-TFU integration notes, section 7).

11. Modes and corners
=====================

Two modes are timed, as below.

====== ======== ======== ========= ======================================
Mode   ``clk``  ``aclk`` scan_en   Port budgets
====== ======== ======== ========= ======================================
func   889 ps   1,778 ps Low       Matsu-TFU interface, section 6
shift  4.0 ns   4.0 ns   Free      1.0 ns in and out for every port
====== ======== ======== ========= ======================================

Setup and hold are checked in both modes at SS and FF, with 5% OCV and an
uncertainty of 27 ps for setup and 8 ps for hold.

``func`` holds ``scan_en`` low by case analysis, so no path from it is
timed there. ``shift`` leaves ``scan_en`` free, because a case value stops
every path from the pin that holds it, and with the kit's Liberty OpenSTA
passes no rising edge through a clock gate whose test enable is held high.
Every path from ``scan_en`` to the SE pin of a scan flop and to the test
enable of a clock gate is therefore timed in ``shift``, at 4.0 ns against
its 1.0 ns budget, with hold at the launch edge and no exception. The flops
behind the clock gates and the functional D paths are timed there at 4.0 ns
too. At the top, the paths into the tiles end on the tile views' arcs of
``scan_en``, and flat timing of the macro times them to every tile flop.

The flow itself times a third mode, ``flow``, which is ``func`` with
``scan_en`` left free, so that shift paths get hold repair with the
functional ones. Paths from ``scan_en`` get four ``clk`` cycles there (two
of ``aclk``), 3,556 ps, and hold at the launch edge. Sign-off never runs
this mode, and ``shift`` times the same paths without the exception.

The corners of the kit are listed below.

======= ======== ============ =============================================
Corner  Supply   Temperature  Use
======= ======== ============ =============================================
SS      0.63 V   100 C        Setup and hold, and the budgets of sections 7
                              and 10
TT      0.70 V   25 C         Typical Liberty views
FF      0.77 V   0 C          Setup and hold, and the hold budgets of
                              section 10
======= ======== ============ =============================================

Cells come from the kit's LVT and SLVT libraries. SLVT cells must be at most
25% of the cells of each level, counted by instance, and LVT is unrestricted.

12. Spare cells
===============

12.1 Clusters
-------------

Both levels carry spare cells in clusters, so that a late functional fix
can go in as a change of the metal layers alone: once in the tile for all
16 copies, and once in the top. A logic cluster holds the cells below,
enough for a fix of a few gates in either level's logic: inversion and
buffering of a weak and a strong net, the two-input functions, the AOI and
OAI forms that most of the synthesized logic uses, parity, a 2:1 select
and one register.

============ ======================= ========================================
Function     Cell                    Use
============ ======================= ========================================
inv_small    INVx1                   Inversion of a local net
inv_large    INVx4                   Inversion of a long or loaded net
buf_small    BUFx2                   Delay or isolation of a local net
buf_large    BUFx4                   Buffering of a long or loaded net
nand2        NAND2x1                 Two-input NAND, or AND with an inverter
nor2         NOR2x1                  Two-input NOR, or OR with an inverter
aoi21        AOI21x1                 AND-OR-invert
oai21        OAI21x1                 OR-AND-invert
xor2         XOR2x1                  Parity, comparison
xnor2        XNOR2x1                 Parity, comparison
select       AO22x1                  2:1 select, with select_inv
select_inv   INVx1                   Inverted select line of the AO22
flop         SDFHx1                  Register, the level's scan flop
============ ======================= ========================================

A buffer cluster holds only the first four. Every spare is LVT, as most
of each level's cells are. A later swap to SLVT would change the implant
layers and so is no metal-only change, and LVT leaks less where the spare
stays unused.

Each spare gate has a tie cell of its own beside it (TIELOx1), which holds
every input of the gate low. A change cuts the input that it uses from the
tie net and joins its own net there, and the gate's other inputs stay
tied. Gate outputs are left open. The gates, their tie cells and tie nets
are dont_touch, so that repair and the top's ``repair_tie_fanout`` pass
them by. That command would otherwise disconnect a dont_touch gate's pin
and stop (ODB-0370). ``global_connect`` skips dont_touch cells, so their
supply pins are joined to ``VDD`` and ``VSS`` when the cluster is made.

The spare flop has D on its own tie cell, SE on ``scan_en`` and its clock
from its region's ungated branch: ``clk`` ahead of every clock gate, and
``aclk`` in the sampler table's fence. It joins its region's scan chain,
so that a fix that uses it changes neither a chain nor the clock tree. It
is left free of dont_touch, because the clock tree builder stops on a
dont_touch sink.

12.2 Placement rule
-------------------

Every standard cell of a logic region must stand within 25 um, centre to
centre in x plus y, of a spare of each function of the logic cluster. The
logic regions are the tile's core and, at the top, the fences of the four
sample slices, the sampler table and the control, the north band and the
west strip. The channels between tiles and the east strip hold only clock,
repeater, port and hold buffers, so every cell there must stand within
25 um of a spare of each function of the buffer cluster. Taps, fillers,
decaps and the spares themselves are not counted.

Logic clusters are made after global placement and before the scan chains
are stitched, and are legalised with the other cells. Buffer clusters hold
no flop, and are made at the end of placement, after timing repair, when
the port, repair and hold buffers that they serve stand in the channels and
the east strip. The clock trunk and the tiles' leaf buffers come later,
with the tree, on the line of the tiles' clock pins, so a point on that line
counts as a cell of every channel. Cluster centres stand on
the region's centre line along its longer side, at a pitch that brings
every point of the region within 21 um of a centre. The 4 um left of the
rule covers the cluster's own spread, about 2.7 um across in three rows,
and legalisation. A centre is left out where no cell of its region within
21 um lacks a cluster of the same cells already. The regions are taken in
the order of the table below, so that a buffer region counts the logic
clusters near it. The control's cluster stands at the middle of its fence,
inside it and named under ``u_control``, so that its flop takes the
control's clock branch and scan run. A cluster beside the fence would
stand in the channel, 40 um from the fence's far end, with its flop on a
far sink of the root's channel.

The clusters of each region are listed below, as placed in runs
tile-route-t and top-route-az. A logic cluster holds 26 cells of about
2.17 um2 with its tie cells, and a buffer cluster 8 cells of about
0.48 um2.

======= =========================== ========== ============= ========== ===========
Level   Region                      Mix        Size, um      Clusters   Flop clock
======= =========================== ========== ============= ========== ===========
Tile    Core                        Logic      194.4 x 23.0  11         ``clk``
Top     Each slice fence            Logic      24.2 x 100    6 each     ``clk``
Top     Sampler table fence         Logic      24.2 x 8.6    1          ``aclk``
Top     Control fence               Logic      40 x 1.9      1          ``clk``
Top     North band                  Logic      224.6 x 10    7          ``clk``
Top     West strip, unfenced cells  Logic      24.2 x 415    0          ``clk``
Top     East strip                  Buffer     6 x 415       12         None
Top     Channels                    Buffer     203 x 2.4     49 in all  None
======= =========================== ========== ============= ========== ===========

The tile's 11 clusters take 23.9 um2, 0.9% of its cell area, and the top's
33 logic and 61 buffer clusters take 101.1 um2, 2.7% of its routed cell
area.
The top's share is larger because its fences are narrow and its buffer
regions long and thin, so each cluster serves less area, and because the
north band's port buffers spread over its whole width. The band's pins
count as its cells when its clusters are made, since their port buffers
come only at the end of placement. A buffer cluster whose centre falls in
a fence moves along its channel to 2 um past the fence's nearer end, so
that it does not join the fence. Every spare
flop is counted in its level's scan chains, which stay within 1,200 flops.

12.3 Timing room
----------------

A metal-only change can neither swap a cell's threshold voltage nor add a
cell, so the paths around a spare must keep some slack of their own. The
top's closure ends with threshold swaps and hold buffers on the routed
database, and these aim at +5 ps of setup at SS and +5 ps of hold at FF
rather than at zero. The aim is the release's own and bounds no sign-off
check. Where it is missed, the best figure and its limiting paths are
given with the release.
