.. ===========================================================================
.. runs.rst: table of Matsu-TFU implementation runs
.. ===========================================================================

=====================
Matsu-TFU run table
=====================

Each row is one run of the flow, named by its level, the stage that it
reached and a letter. The commit is the one whose files the run read. Slacks
are at SS for setup and at FF for hold, in ps, with scan flops, clock gates,
5% OCV and the uncertainty in. Overflow and DRC counts apply from global and
detailed routing on. Area is the standard-cell area in um2, taps excluded.
Records of the runs that decided something are listed below the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area
   * - tile-synth-a
     - e434c88
     - synthesis
     - 67.3
     - 0
     - -15.7
     - n/a
     - n/a
     - 19,021
     - 2,433
   * - tile-place-a
     - e434c88
     - placement
     - 1.6
     - 0
     - 10.8
     - n/a
     - n/a
     - 18,431
     - 2,566
   * - tile-route-a
     - b0bf8b9
     - detailed route
     - -16.5
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - n/a
   * - tile-place-b
     - b0bf8b9
     - placement
     - 4.9
     - 0
     - 10.9
     - n/a
     - n/a
     - 18,428
     - 2,566
   * - tile-route-b
     - b0bf8b9
     - sign-off (SIGNOFF PASS)
     - 21.7
     - 0
     - 5.9
     - 0
     - 0
     - 19,982
     - 2,734
   * - top-synth-a
     - e434c88
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,653
     - 2,263
   * - top-place-a
     - b69457a
     - placement
     - -32.6
     - -46.6
     - 9.9
     - n/a
     - n/a
     - 18,595
     - 3,023
   * - top-place-b
     - 017c48d
     - placement, routed tile views
     - -64.1
     - -609.3
     - 12.1
     - n/a
     - n/a
     - 19,300
     - 3,286
   * - top-cts-b
     - 017c48d
     - clock tree
     - -49.4
     - -450.3
     - 4.9
     - n/a
     - n/a
     - 21,772
     - 3,620
   * - top-grt-b
     - 017c48d
     - global route
     - -291.1
     - -39,543
     - -3.2
     - 383
     - n/a
     - 21,772
     - 3,620

   * - top-grt-c
     - dbc78de, changed
     - global route
     - -63.6
     - n/a
     - -21.2
     - 24
     - n/a
     - 21,278
     - 3,558
   * - top-grt-d
     - dbc78de, changed
     - global route
     - -58.7
     - -12,973
     - -5.3
     - 18
     - n/a
     - 22,067
     - 3,658
   * - top-grt-e
     - dbc78de, changed
     - global route
     - -70.1
     - -10,210
     - -4.2
     - 12
     - n/a
     - 21,860
     - 3,637
   * - top-grt-f
     - dcbe324
     - global route
     - -45.6
     - -11,644
     - 3.2
     - 1
     - n/a
     - 22,554
     - 3,703
   * - top-grt-g
     - 1687bda
     - global route
     - -44.3
     - -7,050
     - 4.2
     - 5
     - n/a
     - 22,793
     - 3,732

   * - top-route-f
     - dcbe324 to f8c62b1
     - sign-off (SIGNOFF FAIL)
     - 1.5
     - 0
     - -2.9 at SS, 0.8 at FF
     - 1
     - 16 (deck)
     - 22,557
     - 3,704
   * - top-grt-h
     - 74ad2da, uncommitted changes
     - global route
     - -60.6
     - -2,394
     - 1.0
     - 4
     - n/a
     - 23,409
     - 3,788

   * - top-grt-i
     - 74ad2da, uncommitted changes
     - global route
     - -41.6
     - -6,323
     - 1.4
     - 1
     - n/a
     - 22,783
     - 3,725

   * - top-grt-j
     - 74ad2da, uncommitted changes
     - global route
     - -56.0
     - -2,063
     - -3.0
     - 5
     - n/a
     - 23,056
     - 3,752

   * - top-grt-k
     - 784fa98
     - global route
     - -48.8
     - -2,381
     - 2.9
     - 0
     - n/a
     - 23,088
     - 3,756

   * - top-route-k
     - 784fa98 to 9343629
     - ECO (stopped on port slew)
     - -14.1 before the ECO
     - -455
     - 3.8
     - 0
     - 0 (router)
     - n/a
     - n/a

   * - top-grt-l
     - 784fa98, closing strap pair not committed
     - global route
     - -48.6
     - -2,438
     - -1.1
     - 1
     - n/a
     - 23,088
     - 3,756

   * - top-grt-m
     - a1f3f7e
     - global route
     - -48.8
     - -2,372
     - 2.9
     - 0
     - n/a
     - 23,063
     - 3,754
   * - top-route-m
     - a1f3f7e
     - sign-off (SIGNOFF FAIL)
     - 1.2
     - 0
     - 2.3
     - 0
     - 1 (router, M6 short)
     - 23,063
     - 3,754

   * - top-route-n
     - 013e7e3 (route_fix of run m again)
     - route_fix and ECO
     - 1.2
     - 0
     - 3.9
     - 0
     - 1 (router, M6 short)
     - 23,063
     - 3,754

   * - top-grt-p
     - f1123d3
     - global route
     - -41.5
     - -3,490
     - 1.6
     - 0
     - n/a
     - 23,234
     - 3,773
   * - top-route-p
     - f1123d3
     - detailed route (stopped in route_fix)
     - n/a
     - n/a
     - n/a
     - 0
     - 3 (router, M6 shorts)
     - 23,234
     - 3,773
   * - top-grt-q
     - 665c74b
     - global route (M7 blockages given to it)
     - -41.2
     - -3,312
     - 2.1
     - 3
     - n/a
     - 23,234
     - 3,773
   * - top-route-q
     - 01848bd, on the global route of top-grt-p
     - GDS
     - 0.4 (ECO)
     - 0
     - 4.6 (ECO)
     - 0
     - 1 (router, M2 spacing)
     - 23,236
     - 3,773
   * - top-route-s
     - 01848bd, M3 and M5 blockages not committed
     - detailed route (stopped)
     - n/a
     - n/a
     - n/a
     - 0
     - 2 (router, M6 shorts)
     - 23,234
     - 3,773
   * - tile-route-c
     - f1123d3 to fa7737c, clean build
     - sign-off (SIGNOFF PASS)
     - 21.7
     - 0
     - 5.9
     - 0
     - 0
     - 19,982
     - 2,734
   * - top-route-r
     - f1123d3 to fa7737c, clean build
     - sign-off (SIGNOFF FAIL, routing)
     - 0.4
     - 0
     - 4.6
     - 0
     - 1 (router, M2 spacing)
     - 23,236
     - 3,773
   * - top-route-t
     - fa7737c, route_fix's script on run r's ECO database
     - route_fix (not a flow stage)
     - n/a
     - n/a
     - n/a
     - 0
     - 1 (router, M2 spacing)
     - 23,236
     - 3,773

   * - top-route-u
     - after v1.0 (M3 and M7 edge tracks), on the global route of top-grt-p
     - sign-off (FAIL on levels and record, no tile sign-off folder; both pass with it)
     - 0.4
     - 0
     - 4.6
     - 0
     - 0
     - 23,236
     - 3,773
   * - tile-route-d
     - fe2d291, clean build
     - sign-off (SIGNOFF PASS)
     - 21.7
     - 0
     - 5.9
     - 0
     - 0
     - 19,982
     - 2,734
   * - top-route-w
     - fe2d291, clean build
     - sign-off (SIGNOFF PASS)
     - 0.4
     - 0
     - 4.6
     - 0
     - 0
     - 23,236
     - 3,773
   * - top-route-v
     - d3a75d7 (balance target, reverted in 7cd03fd), 4 threads, on the placement of top-route-r
     - GDS, no sign-off run
     - 3.3
     - 0
     - 4.3
     - 0
     - 1 (router, M6 short at tile 10)
     - 22,656
     - 3,715
   * - top-route-x
     - d3a75d7, fresh checkout, tile and top placement copied from tile-route-d and top-route-w
     - detailed route (stopped in route_fix)
     - n/a
     - n/a
     - n/a
     - 0
     - 3 (router, M6 shorts at tiles 10 and 13, one V6 spacing)
     - 22,653
     - 3,715
   * - top-grt-y
     - d3a75d7 with the strip's fences 0.972 um short of the tile column (not committed), 8 threads
     - global route (stopped, overflow)
     - -47.9
     - -2,087
     - 3.0
     - 2
     - n/a
     - 22,276
     - 3,674
   * - tile-route-e
     - cf63278, clean build
     - sign-off (SIGNOFF PASS)
     - 21.7
     - 0
     - 5.9
     - 0
     - 0
     - 19,982
     - 2,734
   * - top-route-z
     - cf63278, clean build
     - detailed route (stopped in the ECO)
     - -50.8 (global route)
     - -2,291
     - 2.1
     - 0
     - 1 (router); 27 counted in route_fix, 24 of them in its own M4 blockage
     - 23,274
     - 3,776
   * - top-route-aa
     - 8fbbf7d, clean build (tile-route-f as tile-route-e)
     - ECO (stopped, RSZ-3017 on the held res_ready spine)
     - -13.2 (before the ECO)
     - -168
     - -2.9
     - 0
     - 0
     - 22,487
     - 3,695
   * - top-route-ab
     - 66433ee, the ECO onwards on top-route-aa's build
     - sign-off (SIGNOFF PASS)
     - 1.0
     - 0
     - 4.5
     - 0
     - 0
     - 22,490
     - 3,695
   * - top-route-ac
     - 66433ee, clean build (tile-route-g as tile-route-e)
     - sign-off (SIGNOFF PASS), byte for byte as top-route-ab
     - 1.0
     - 0
     - 4.5
     - 0
     - 0
     - 22,490
     - 3,695
   * - tile-route-h
     - 61088c7, clean build
     - sign-off (SIGNOFF PASS), as tile-route-e
     - 21.7
     - 0
     - 5.9
     - 0
     - 0
     - 19,982
     - 2,734
   * - top-route-ad
     - 61088c7, clean build
     - sign-off (SIGNOFF PASS)
     - 1.4
     - 0
     - 4.5
     - 0
     - 0
     - 22,599
     - 3,709
   * - tile-route-i
     - 25cd1b8, clean build (release 1.1)
     - sign-off (SIGNOFF PASS), as tile-route-h
     - 21.7
     - 0
     - 5.9
     - 0
     - 0
     - 19,982
     - 2,734
   * - top-route-ae
     - 25cd1b8, clean build; sign-off at 0ded9fe (release 1.1)
     - sign-off (SIGNOFF PASS)
     - 1.4
     - 0
     - 4.5
     - 0
     - 0
     - 22,599
     - 3,709
   * - tile-route-j
     - 0ded9fe, rebuilt (release 1.1)
     - route, as tile-route-i
     - 25.4
     - 0
     - 2.9
     - 0
     - 0
     - 19,982
     - 2,734
   * - top-route-af
     - 0ded9fe, rebuilt (release 1.1)
     - final, as top-route-ae
     - 1.4
     - 0
     - 4.5
     - 0
     - 0
     - 22,599
     - 3,709
   * - top-cts-ag
     - 98d37f8 (slice operand gates), tile-route-j's views
     - clock tree
     - -29.7
     - -176.9
     - 4.0
     -
     -
     - 23,930
     - 3,878
   * - tile-cts-k
     - 9cc2f21 with 8c31395's tile_cts.tcl
     - clock tree
     - 1.6
     - 0
     - 9.3
     -
     -
     - 20,100
     - 2,733
   * - tile-route-l
     - e917a1a (blend bypass)
     - route
     - 20.7
     - 0
     - 5.7
     - 0
     - 0
     - 20,168
     - 2,747
   * - tile-route-m
     - e917a1a, make signoff
     - sign-off (SIGNOFF FAIL: electrical, 3 pins at 320.3 ps at FF)
     - 20.7
     - 0
     - 5.7
     - 0
     - 0
     - 20,168
     - 2,747
   * - top-grt-ah
     - e917a1a, make signoff, tile-route-m's views
     - global route (stopped: 13 of overflow)
     - -444.0
     - -4,703.3
     - 3.2
     - 13
     -
     - 23,872
     - 3,872
   * - tile-route-n
     - 1870b00 (slew margin 10%)
     - route, as tile-route-m (195.102 um wide)
     - 20.7
     - 0
     - 5.7
     - 0
     - 0
     - 20,168
     - 2,747
   * - top-grt-ai
     - 1870b00, tile-route-n's views
     - global route (stopped: 13 of overflow), as top-grt-ah
     - -444.0
     - -4,703.3
     - 3.2
     - 13
     -
     - 23,872
     - 3,872
   * - top-grt-aj
     - 1870b00 and chains by clock branch, tile-route-n's views
     - global route (stopped: 16 of overflow)
     - -347.4
     - -2,959.8
     - -4.8
     - 16
     -
     - 23,172
     - 3,801
   * - tile-route-o
     - 0d305ed (width 194.4 um, slew margin 25%)
     - route; sign-off's electrical, slack and routing pass
     - 16.2
     - 0
     - 3.8
     - 0
     - 0
     - 20,137
     - 2,745
   * - top-grt-ak
     - 0d305ed, tile-route-o's views
     - global route (stopped: 1 of overflow)
     - -75.5
     - -1,730.1
     - 3.9
     - 1
     -
     - 23,182
     - 3,800
   * - top-grt-al
     - ec2b262, tile-route-o's views (tiles padded alike)
     - global route (stopped: 1 of overflow)
     - -75.5
     - -1,730.1
     - 3.9
     - 1
     -
     - 23,184
     - 3,801
   * - top-grt-am
     - ec2b262 and the control's cells padded, tile-route-o's views, 4
       threads
     - global route
     - -69.0
     - -1,706.3
     - -0.8
     - 0
     -
     - 23,184
     - 3,800
   * - top-grt-an
     - ec2b262 and chains along each run (by clock net alone)
     - stopped at the clock tree: chains unchanged
     -
     -
     -
     -
     -
     -
     -
   * - top-grt-ao
     - as top-grt-am, timing-driven global route (2%)
     - global route (stopped: 3 of overflow)
     - -57.9
     - -1,899.4
     - 3.2
     - 3
     -
     - 23,177
     - 3,800
   * - top-grt-ap
     - 73d5d87 (chains by clock net and fence, timing-driven global
       route), tile-route-o's views, 4 threads
     - global route
     - -58.0
     - -1,897.5
     - 3.1
     - 0
     -
     - 23,178
     - 3,800
   * - tile-route-p
     - ed907fd, release 1.2's build (empty folder)
     - sign-off: SIGNOFF PASS, 26 checks (27 with ``--release``)
     - 10.8
     - 0
     - 7.1
     - 0
     - 0
     - 20,137
     - 2,745
   * - top-route-aq
     - 73d5d87 to the route repair, 1c8f8b8 from the ECO, tile-route-p's
       views
     - sign-off: SIGNOFF PASS, 30 checks; own check clock_tree fails
     - 0.5
     - 0
     - 3.6
     - 0
     - 0
     - 23,184
     - 3,801
   * - top-grt-ar
     - top-grt-ap with the tiles' pads at 32 ps (not committed)
     - global route (stopped: 4 of overflow)
     - -93.8
     - -2,445.4
     - 3.1
     - 4
     -
     - 23,158
     - 3,799
   * - top-grt-as
     - top-grt-ap with one BUFx12f pad a tile (not committed), 8 threads
     - global route (stopped: 4 of overflow)
     - -79.3
     - -2,138.4
     - 3.6
     - 4
     -
     - 23,176
     - 3,803
   * - top-grt-at
     - 9565424 with the tiles' pads gone, late slice gates a level up, and
       each group of four tiles fed from its middle (not committed), 8
       threads
     - global route
     - -73.8
     - -2,165.6
     - 0.1
     - 0
     -
     - 22,000
     - 3,680
   * - top-grt-au
     - as top-grt-at, with a repeater halfway to the farther groups (not
       committed), 8 threads
     - global route
     - -65.4
     - -1,869.0
     - 0.2
     - 0
     -
     - 22,000
     - 3,680
   * - top-grt-av
     - as top-grt-au, the strip's target 35 ps short of the tiles (not
       committed), 8 threads
     - global route
     - -60.6
     - -2,064.5
     - -7.3
     - 0
     -
     - 22,878
     - 3,772
   * - top-grt-aw
     - e12774b (top-grt-au with SLVT spine buffers), 6 threads
     - global route
     - -56.8
     - -1,725.8
     - 0.2
     - 0
     -
     - 22,000
     - 3,680
   * - tile-route-q
     - e12774b, release 1.2's second build (empty folder; its stages
       stood at e9b00d5)
     - sign-off: SIGNOFF PASS, 26 checks (27 with ``--release``)
     - 10.8
     - 0
     - 7.1
     - 0
     - 0
     - 20,137
     - 2,745
   * - top-route-ax
     - e12774b to the detailed route, e9b00d5 from the route repair,
       feab0b4 for the views; tile-route-q's views
     - sign-off: SIGNOFF PASS, 30 checks (31 with ``--release``); own
       check clock_tree fails at e9b00d5, liberty_views at feab0b4
     - 0.4
     - 0
     - 4.1
     - 0
     - 0
     - 22,001
     - 3,680
   * - tile-route-r
     - e664e11, release 1.2's clean build (empty folder, one make signoff)
     - sign-off: SIGNOFF PASS, 26 checks (27 with ``--release``)
     - 10.8
     - 0
     - 7.1
     - 0
     - 0
     - 20,137
     - 2,745
   * - top-route-ay
     - e664e11, own checks at 6d249ba; tile-route-r's views
     - sign-off: SIGNOFF PASS, 30 checks (31 with ``--release``); every
       own check passes (release 1.2)
     - 0.4
     - 0
     - 4.1
     - 0
     - 0
     - 22,001
     - 3,680
   * - tile-route-s
     - 3668b51 without the tie nets' names; spares, first try
     - sign-off: SIGNOFF FAIL (tie cell and tie net of one name; slew
       327.0 ps at FF on a 110-load net)
     - 7.5
     - 0
     - 6.4
     - 0
     - 0
     - 20,451
     - 2,771
   * - top-place-az
     - 3668b51 without the band's pins and the fence rule; tile-route-s's
       views, scratch folder
     - placement; own check spares fails (north band, channel cluster in
       the control's fence)
     - -0.1
     - -0.2
     - 10.3
     - n/a
     - n/a
     - 20,888
     - 3,424
   * - top-grt-ax
     - as top-place-az; tile-route-s's views
     - global route, stopped on 3 of overflow on M3
     - -36.2
     - -1,676
     - 1.7
     - 3
     - n/a
     - 23,240
     - 3,772
   * - tile-route-t
     - 3668b51 (spares, tie nets ``_tied``, fanout 64 at placement)
     - sign-off: SIGNOFF PASS, 28 checks
     - 17.7
     - 0
     - 6.8
     - 0
     - 0
     - 20,493
     - 2,779
   * - top-route-az
     - 3668b51 with the band's pins and the fence rule, ECO fix of
       7787fee; tile-route-t's views; 1 of overflow allowed
     - sign-off: SIGNOFF PASS, 30 checks; every own check passes
     - 6.2
     - 0
     - 8.2
     - 1
     - 0
     - 23,402
     - 3,786
   * - tile-route-u
     - 469e019, clean build (mended RTL and SDC; spare list renewed in
       a691c8e)
     - sign-off: SIGNOFF PASS, 28 checks with ``--release`` (release 1.4)
     - 9.8
     - 0
     - 9.0
     - 0
     - 0
     - 20,474
     - 2,772
   * - top-route-ba
     - 469e019, clean build; tile-route-u's views
     - route repair: its check left 1 M4 spacing marker at tile 13's
       west edge; stopped there
     - -72.4 (global route)
     - -1,812 (global route)
     - -4.0 (global route)
     - 1
     - 1
     - 23,361
     - 3,781
   * - top-route-bb
     - top-route-ba's routed database, route repair of commit bf37407
     - route repair: 1 M4 spacing marker at tile 13's west edge after
       40 passes, 0.96 um north of the blocked track; stopped
     - n/a
     - n/a
     - n/a
     - 1
     - 1
     - 23,361
     - 3,781
   * - top-route-bc
     - top-route-ba's routed database, route repair of commit 89897aa;
       spare list renewed in c760204
     - sign-off: SIGNOFF PASS, 31 checks with ``--release``; every own
       check passes (release 1.4)
     - 6.6
     - 0
     - 8.2
     - 1
     - 0
     - 23,378
     - 3,782

Records:

- first-synthesis.rst: cell count at the first synthesis and the lane count.
- spares.rst: spare cells at both levels, ahead of release 1.3: runs
  tile-route-s, tile-route-t, top-place-az, top-grt-ax and top-route-az,
  the trial change at both levels, the single parasitics read of the own
  checks, every own check on the build, and release 1.3's clean build,
  which rebuilt runs tile-route-t and top-route-az.
- tile-place.rst: the tile's first placement.
- top-place.rst: the top's first placement on the tile's views.
- tfu_lane-route.rst: the tile's clock tree, routes (a) and (b) and its
  sign-off run.
- matsu_tfu-route.rst: the top's clock tree and routes on the routed tile's
  views.
- matsu_tfu-closure.rst: the top's global routes c to g, the route of run
  f, its repair, the ECO and the sign-off run.
- matsu_tfu-closure-2.rst: the top's second closure pass, global routes h to m,
  the route of run m, its ECO and the sign-off run.
- matsu_tfu-closure-3.rst: the third closure pass, the far clock sinks,
  the repairs at the tiles' edges (runs p to u) and the clean build of
  runs tile-route-c and top-route-r.
- matsu_tfu-closure-4.rst: the fourth closure pass, the clean builds of
  runs tile-route-d and top-route-w, the clock tree's balance target (run
  top-route-v), run top-route-x, stopped after detailed routing, and the
  fence experiment of run top-grt-y.
- matsu_tfu-closure-5.rst: the fifth closure pass, the clean builds of
  runs top-route-z to top-route-ad, the run of record being tile-route-h
  and top-route-ad.
- matsu_tfu-closure-6.rst: the sixth closure pass, the route repair's own
  check, the array check, power at every corner, the clock insertion
  table, and the clean build of release 1.1 (runs tile-route-i and
  top-route-ae).
- power-recovery.rst: the power split of release 1.1 (runs tile-route-j
  and top-route-af), the three changes judged after the clock tree (runs
  top-cts-ag, tile-cts-k and tile-route-l), the first build of release
  1.2 (runs tile-route-m and top-grt-ah), the repairs after it (runs
  tile-route-n to top-grt-al), the control's channel (runs top-grt-am
  to top-grt-ap), release 1.2's first signed-off build (runs tile-route-p,
  top-route-aq, top-grt-ar and top-grt-as), the top's tree balanced
  again (runs top-grt-at to top-grt-aw), release 1.2's second build (runs
  tile-route-q and top-route-ax), the views' parasitics and the own
  check liberty_views, and release 1.2's clean build (runs tile-route-r
  and top-route-ay).
- scan-enable.rst: the scan enable timed in ``shift`` at both levels on
  the layout of the release 1.3 build, before and after the constraints'
  change, with the views and own checks that carry its arcs.
- mended-build.rst: release 1.4's build of the mended RTL and
  constraints (runs tile-route-u and top-route-ba to top-route-bc), the
  tile's trial change on it, the top's route repair, both levels'
  sign-off and the own checks.
