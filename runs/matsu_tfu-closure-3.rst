.. ===========================================================================
.. matsu_tfu-closure-3.rst: third closure pass of the macro top
.. ===========================================================================

==========================================
Macro top closure, third pass
==========================================

Run top-route-m left two items open in its sign-off run: one short on M6
between ``op_probes[26]`` and tile 8, and two clock pins of slice 3 at
77.2 ps of slew at TT against 60 ps. This pass changes the clock tree
stage for the slew and the routing stages for the short, and ends in a
``make signoff`` from an empty build folder. Every run used 8 threads.
Setup is at SS and hold at FF, in ps.

1. Far clock sinks
==================

The tool's leaf buffer ``clkbuf_leaf_12`` of slice 3's gated ``input_clk``
stood at (6.0, 34.8) um and drove, among 16 sinks, the registers ``last``
and ``level`` at the north edge of the slice's fence, 86 and 77 um away.
Every other register of the macro lies within 30 um of its leaf (measured
on the routed database of run top-route-m; the trunk's and the taps'
placed buffers excepted, which drive long wires by design).

The tree stage now gives sinks more than 40 um from their buffer a copy of
that buffer at their centre, driven from the buffer's own input net, so
that they stay at its level of the tree. The copy is then a far load of
the net above, whose buffer is copied in turn, up to the first buffer of
the tool's tree below a gate or a tap. The long wire thus ends on the net
of ``clkbuf_0`` (three loads, a BUFx12f) rather than on a leaf's net of 16
loads or on the slice's ICGx1. In run top-route-p the stage made two
copies:

::

    far sinks: 2 of clknet_leaf_12_g_sample\[3\].u_slice\/input_clk moved to a copy at (18.6, 104.1) um
    far sinks: 1 of clknet_1_0__leaf_g_sample\[3\].u_slice\/input_clk moved to a copy at (18.6, 104.2) um

On the global route's parasitics at SS, the copy's input reads 54.6 ps of
slew and the two registers' clock pins 8.8 ps (a probe of the database,
not a sign-off figure). The two registers are now the latest of the west
strip, so they set the balance target, 527.7 ps against 520.6 ps in run
top-route-m: the slices' and the control's branches took 80 pads against
68, the tiles 30 against 16, and the tiles' leaves land 9 ps later.

2. Short at the tiles' west edge
================================

The tiles take M1 to M6 as obstructions, and the top crosses them on M7.
M7's tracks lie at x = 0.016 + 0.064 *k* um, so the track at 24.208 um is
16 nm inside the tiles' west edge (24.192 um). A net held on that track
can only leave it by a via down to M6, whose M6 pad reaches from 24.181 to
24.235 um, 43 nm into the tile: the marker of run top-route-m. Each repair
below was a separate run.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Change
     - Result
   * - top-route-m
     - ``route_fix`` routes the marker's net again
     - The short comes back at (24.19, 192.70) um
   * - top-route-n
     - The same with an M5-and-up blockage over the marker, then one
       1 um longer at each end
     - The short moves 0.35 um, then 1.3 um north along the same track
   * - top-route-p
     - M6 blockages 0.1 um either side of every tile's side edges during
       detailed routing
     - Three markers: the short at tile 8 again (198.46 um), now also into
       the blockage, and a second net into the blockage at tile 4
   * - top-grt-q
     - M7 blockages over the two tracks at each side edge (24.144 and
       24.208 um on the west), set for global and detailed routing
     - Global route with 3 of overflow on M4 beside the column (none
       without the blockages); not routed
   * - top-route-q
     - The same blockages for detailed routing only
     - No short; two M2 spacing markers 13 nm from tiles 5 and 13 (as in
       run top-route-m's first route); ``route_fix`` left one, on
       ``op_valid[14]`` at tile 13
   * - top-route-r
     - ``route_fix`` also blocks M2 to M4 over the 0.1 um outside a tile's
       edge at such a marker, where the rows end in edge tap cells, which
       have no signal pin; the stage leaves the blockage out if a cell
       with a signal pin reaches into it
     - The marker moves 3 um north along tile 13's edge, to another net
       (``net4554``), and stays after the ECO's route (section 4)
   * - top-route-s
     - Not committed: the blockages of run top-route-q extended to the
       tracks of M3 and M5 whose vias' pads would come within spacing of a
       tile's edge (M3's at 24.165 um, 27 nm outside, ends its via's M2
       pad 13 nm from the tile: the M2 marker); routed from the same
       global route
     - Two shorts on M6 into tile 13, 0.17 and 0.24 um inside, on the nets
       of two of its M6 pins (``op_texel[1766]`` and ``[1769]``): the
       blocked M5 tracks served those pins' vias. Stopped after the route;
       the change was taken back
   * - top-route-t
     - Not a flow stage: ``route_fix``'s script run once more on the ECO's
       database of run top-route-r, whose route of two hold buffers had
       brought the marker back
     - The marker moves 1.5 um south on the same net

The M7 blockages are set before each detailed route (route, ``route_fix``
and the ECO's) and removed before the database is written.

The M2 marker that remains lies 13 nm west of tile 13's edge, against the
18 nm of M2 spacing to the tile's obstruction, which covers the whole tile.
Sign-off's ``routing`` check, which holds the technology LEF's rules and
looks for opens and shorts, found nothing on the same kind of marker in
run top-route-q (``signoff run --only routing,clocks``: both checks failed
only on their stale pending rows, ``nothing fails under the pending
row``), and the deck's ``drc`` judges the merged GDS, in which the tile's
own shapes stand (section 4).

3. Run top-route-q
==================

Run top-route-q took the clock tree of run top-route-p (its global route
is the same, byte for byte) and the detailed route with the M7 blockages.

=========== ======== ========================================================
Stage       Time, s  Result
=========== ======== ========================================================
route       1,794    Two M2 spacing markers, 13 nm west of tiles 5 and 13
route_fix   1,085    One left: ``op_valid[14]`` on M2 at (24.18, 58.73) um
eco         842      Setup -16.5 ps before, 117 LVT-to-SLVT swaps; two
                     endpoints within the 3 ps hold margin got a hold
                     buffer each, routed again without a marker; setup
                     +0.4 ps and hold +4.6 ps after
=========== ======== ========================================================

4. Clean build (runs tile-route-c and top-route-r)
==================================================

``make signoff SIGNOFF_THREADS=8`` ran in a fresh clone with an empty
build folder. It was started at commit f1123d3. While the tile's stages
ran, the top's routing stages were changed (665c74b), and while the top's
synthesis ran, again (01848bd); each time the clone was brought forward
before any top stage after synthesis had started, so those stages read the
new files. When the route had left two M2 markers, the run was stopped in
``route_fix``, the clone brought forward to 1f5e51c, and ``make signoff``
started again in the same folder: the content stamps ran ``route_fix`` and
every later stage again and nothing before it. Before sign-off began, the
clone took fa7737c, which changes only ``signoff/pending`` and the
specification. No stage's inputs differ between the commit it ran at and
fa7737c.

The tile's netlist, views and LEF came out identical, byte for byte, to
those of run tile-route-b, and its SPEF in all but its date line. The top's
placement, global route and detailed route were identical to those of runs
top-route-p and top-route-q.

=========== ======== ========================================================
Stage       Time, s  Result
=========== ======== ========================================================
tile        about    Synthesis to views; route 1,419 s
            2,150
top, to     about    Synthesis 29 s, grid 79 s, placement 236 s, tree
global      1,050    555 s, global route 146 s (no overflow)
route
route       1,806    Two M2 spacing markers at tiles 5 and 13, as in run
                     top-route-q
route_fix   993      M2 blockages outside the edges; one marker left, on
                     ``net4554`` at tile 13
eco         1,057    Setup -16.5 ps before, 117 swaps, two hold buffers,
                     routed again: one M2 marker at tile 13, 1.5 um north;
                     setup +0.4 ps and hold +4.6 ps after
abstract    802      Early and late Liberty at SS, TT and FF, one session a
                     corner; LEF
=========== ======== ========================================================

Sign-off, with ``--record`` (``runs/signoff.csv``):

- ``tfu_lane``: SIGNOFF PASS, 26 checks.
- ``matsu_tfu``: SIGNOFF FAIL, 29 checks pass; ``routing`` fails on the
  M2 marker (``rules/Metal_Spacing/M2: 1 ... inst:g_lane[13].u_lane and
  net4554 at 24.185 61.947 um``). Setup +0.4 ps at SS, hold +4.6 ps at FF,
  drop 1.7359% on VDD and 1.2804% on VSS, the clock slew 25.8 ps at TT at
  most (``0 of 5202 pins over``), power 183.8 mW at TT, and ``drc`` passes
  in 2,848 s.

The own checks and the release runs are in section 5.

5. Own checks and release runs
==============================

``make own-checks``, the last step of ``make signoff``, on the clean
build's final views:

============= ====== ==========================================================
Check         Result Figures
============= ====== ==========================================================
slvt_share    PASS   Tile 6.9%, top 3.5%, flat 6.7%, against 25%
outline       PASS   224.64 x 424.71 um, 4,142 targets met
x_after_reset PASS   No unknown control output from cycle 4 to 39
scan_shift    PASS   56 chains of 85 to 731 flops, 37,826 of 37,826 flops
clock_tree    FAIL   Trunk 314.6 ps against 285 ps; ``last`` of slice 3
                     46.5 ps before the mean at SS against 30 ps; insertion
                     571 ps (``clk``) and 564 ps (``aclk``), skew 68 ps
flat_timing   FAIL   Every flat slack met (SS setup +0.4 ps, FF hold
                     +4.7 ps); tile views up to 2.0 ps optimistic on input
                     setup and 4.0 ps on output hold at SS, against 1 ps
liberty_views PASS   Macro views within 0.7 ps of flat at SS, TT and FF
ir_spread     PASS   VDD 0.98%, VSS 1.16%, against 2%
============= ====== ==========================================================

The register ``last`` was the latest of the west strip on the tree's
estimate with the wire of M5, so it set the balance target; routed, the
63 um wire to its copied buffers came out faster than that estimate, and
the register now stands early. Sign-off's port skew check passes it
(37.9 ps against 44.5 ps). The views' figures in ``flat_timing`` are those
of run top-route-m to 0.1 ps, although the tiles' leaves carry 30 pads
here against 16 there, so the offset does not come from the pads at the
tile pins.

``signoff run --release`` on the clean build: ``tfu_lane`` SIGNOFF PASS,
27 checks; ``matsu_tfu`` SIGNOFF FAIL, 30 checks pass (``record``, which
the normal run leaves out, among them), ``routing`` fails on the same M2
marker.

6. After release 1.0: run top-route-u
=====================================

The M2 marker of run top-route-r is the M2 pad of a via on M3's track at
24.165 um, 27 nm outside tile 13's west edge: VIA23's M2 pad reaches
14 nm, and ends 13 nm from the tile's obstruction against 18 nm of
spacing; VIA34's M4 pad, 20 nm, would end 7 nm from it. The tracks of M3
are therefore blocked like those of M7, where a pad of a via on them would
come within spacing of a tile's side edge, computed from the technology's
vias (44 nm on M3, 59 nm on M7). M5 stays free, since its blocked tracks
took the vias of the tiles' M6 pins in run top-route-s.

Run top-route-u routed the global route of runs top-route-p to r (the
same, byte for byte) in a separate work tree with these blockages, the
tile of run tile-route-c, and 8 threads. The committed script differs from
the one it ran in its comments only.

=========== ======== ========================================================
Stage       Time, s  Result
=========== ======== ========================================================
route       1,727    No marker
route_fix   36       Nothing to repair
eco         835      Setup -16.5 ps before, 117 swaps, two hold buffers,
                     routed again without a marker; setup +0.4 ps and hold
                     +4.6 ps after
=========== ======== ========================================================

A full ``signoff`` run of the top on this database (``-j 6``) ended
SIGNOFF FAIL with 29 checks passing, ``routing``, ``clocks``, ``slack``,
``drc`` and ``lvs`` among them. It failed ``levels`` (``tfu_lane: no run
of its own has judged this GDS``) and ``record`` (``power_mw: 23.568``):
the work tree held no sign-off folder of the tile, so the tile's own run
was not found and its 10.02 mW a copy was not counted. With the clean
build's tile sign-off folder linked into the work tree, ``signoff run
--only levels,power,record`` passed all three (``power_mw=183.84``,
SIGNOFF PARTIAL). No single run of this database has given SIGNOFF PASS.

No clean ``make signoff`` has been run at this commit.
