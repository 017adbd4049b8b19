.. ===========================================================================
.. design_review.rst: review findings against the plan and their cover
.. ===========================================================================

==========================
Matsu-TFU design review
==========================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second set of cases was taken
later from a reading of the plan and the requirements. Each finding is listed
below with its failing case, its severity, the fix now in the specification
and the test or run that covers it. Bench runs are named by their plusargs
(section 2 of the testbench's own document lists them).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Trilinear RGBA16 white with two probes: each blended term needs 40 bits,
       so a second probe wraps a 40-bit sum and the result reads about 0.5.
     - serious
     - The blend returns a 32-bit term; the 40-bit sum holds it with 4 bits
       for 16 probes and headroom for later exponents; a term that still does
       not fit saturates before the add.
     - ``+test=numeric``: 16 probes of white RGBA16 and RGBA8, bilinear and
       trilinear, each exactly 1.0.
   * - R2
     - RGBA16F probes of 2^-10 then 1.0: the second term aligned to the first
       probe's exponent overflows and wraps; an all-zero first probe makes
       every later probe shift far left.
     - serious
     - Headroom and saturation of R1, the exponent of an all-zero footprint
       fixed at 0, and the placement and floor of S1.
     - ``+test=numeric``: probes rising by 1, 3 and 4 exponent steps, falling
       sequences, a black first probe.
   * - R3
     - RGBA16F level 0 at 1.0 and level 1 at 2.0, lod 128: sums with
       different shared exponents added unaligned give 1.0 or 2.0, not 1.5.
     - serious
     - The blend shifts the level with the smaller exponent right and keeps
       the larger exponent.
     - ``+test=numeric``: level exponents 1 apart (1.5 expected) and more
       than 32 apart.
   * - R4
     - RGBA8 white scaled only by powers of two reads 65535/65536 or
       0.99609375, never 1.0.
     - serious
     - UNORM mantissas are numerators over 65,535 (RGBA8 times 257) and
       ``fp32_round`` divides exactly by 65,535 with a sticky remainder.
     - ``+test=numeric``: white, black and every RGBA8 code through point
       weights against v/255 rounded to nearest even.
   * - R5
     - A pop input on the tile's west edge would make each ``res_ready``
       branch about 600 um long inside its 370 ps.
     - minor
     - The tile's ``res_ready`` pin is on its east edge beside ``res_data``.
     - Floorplan check in CI (pin sides); placed timing of ``res_ready`` at
       SS.
   * - R6
     - An AXI write to an entry between the level-0 and level-1 footprints of
       a trilinear quad changes the format mid-lookup.
     - minor
     - Each sample reads its entry at its quad's first footprint and keeps it
       to ``last``.
     - ``+test=race``: writes racing trilinear and anisotropic quads, each
       quad checked against the table that it read.
   * - R7
     - A one-cycle ``rst_n`` pulse while words leave: the control unit leaves
       reset before the tiles flush and ends with more credits than entries.
     - serious
     - Equal-depth reset stages to the control unit and every tile; pops are
       ignored while any reset copy is asserted.
     - ``+test=core_reset``: pulses of one and several cycles with full FIFOs
       and ``res_ready`` high, then full backpressure.
   * - R8
     - After ``rst_n`` alone in mid-quad, or with a quad that starts at level
       1, the blend and the sum read registers with no reset.
     - serious
     - Quad-open, level-0-held and exponent-set flags are reset; the clear
       follows the quad-open flag; level 1 with no level 0 blends with zero.
     - ``+test=core_reset`` (first footprint after reset is level 1, probe 3,
       last); ``+test=numeric`` (malformed quads); gate-level runs from
       random starts.
   * - R9
     - ``aresetn`` alone in mid-traffic: footprints keep being filtered with
       the table's reset values, and an open trilinear quad loses level 1.
     - serious
     - ``tex_ready`` falls while the AXI domain is in reset; the table clears
       one ``aclk`` cycle later; open quads keep their entries.
     - ``+test=axi_reset``.
   * - R10
     - FIFOs full, link idle, ``rst_n`` for 8 cycles: gated FIFO pointers
       never see the reset and stale words leave afterwards.
     - serious
     - Every clock-gate enable includes the domain's reset copy; valid bits
       are never gated.
     - ``+test=idle_reset``.
   * - R11
     - A registered AXI ready is still high in the cycle in which
       ``aresetn`` is first sampled; forcing it low needs a port-to-port path
       longer than the period.
     - minor
     - The interface states that a ready may be high in that cycle and that
       a transfer then is discarded, for both resets.
     - ``+test=reset_edges``.
   * - R12
     - Hold at FF on a wire-only path from the top's operand register to a
       tile register.
     - serious
     - The tile's format decode stands between its pins and its first
       register; the tile's input budgets have a minimum delay; tile views
       are written without ``set_driving_cell``.
     - Flat timing across the hierarchy at FF; hold buffer count at the top.
   * - R13
     - Clock insertion: stock trees on this kit reach 480 ps inside a tile,
       730 ps in all against 595 ps.
     - serious
     - Trunk at most 230 ps of BUFx24 stages; tile tree at most 250 ps with
       the clock wire RC of M5 and BUFx12-class buffers.
     - The insertion and skew script on each level and flat, both clocks.
   * - R14
     - SDFHx1 clock-to-output plus setup is 77 to 96 ps at SS, so the stage
       budget was 20 ps too generous.
     - minor
     - About 720 ps of logic per stage.
     - Placed timing at SS within 45 ps of the period.
   * - R15
     - The credit loop was not counted; 16 entries leave no spare.
     - minor
     - The loop is counted (17 cycles) and the FIFO has 18 entries.
     - ``+test=workload``: 1.0 bilinear quad per cycle; ``+test=backpressure``.
   * - R16
     - Registers on port paths must lie within 44 ps of the mean arrival;
       gated input branches have shown 84 ps on this kit.
     - minor
     - Port registers within 30 ps of the mean; gated input branches
       balanced by hand.
     - Sign-off clocks check at the top; flat port-register timing.
   * - S1
     - RGBA16F, two probes, first all 2^-10 then all 1.0: with 3 bits of
       headroom the second probe saturates and the result reads 0.008
       instead of 0.5005; the reverse order is right.
     - serious
     - Multi-probe float terms are placed 16 bits lower (19 bits of
       headroom) and the first probe's exponent is floored at 2^-4, so every
       finite RGBA16F probe fits.
     - ``+test=numeric``: the pair in both orders (0.50048828125), black first
       probe, rising sequences.
   * - S2
     - ``clk`` and ``aclk`` skew at the macro pins has no budget; a
       crossing closed at zero slack fails hold on the chip, and the Liberty
       model hides it.
     - serious
     - A 30 ps pin skew is specified; it is added to the uncertainty of every
       path between the clocks in both directions, and the integration notes
       make it a chip-level check.
     - Sign-off timing of the macro with the added uncertainty.
   * - S3
     - RGBA16F infinities and NaNs decoded as finite mantissas give finite
       colours; a NaN in a depth compare has no stated result.
     - serious
     - Each texel carries a class (finite, +inf, -inf, NaN) through the sum,
       blend and accumulator to the rounding; zero weights exclude a texel;
       compares follow IEEE rules.
     - ``+test=numeric``: +inf, NaN, zero-weight infinity, opposite
       infinities, NaN depth and reference with every compare function.

2. Closure findings
===================

A reading of the records, constraints and scripts of the first routed top
(run top-route-f) gave the findings below. Each changed the plan where its
fix is given, and the run or check that shows the result is named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Finding
     - Fix
     - Cover
   * - C1
     - The ports of chain 55, which holds the ``aclk`` registers, were
       timed against ``clk``, so ``scan_in[55]`` was a crossing at the port
       with 38 ps of hold uncertainty (-2.9 ps at SS).
     - ``scan_in[55]`` and ``scan_out[55]`` are timed against ``aclk`` in
       both modes (Matsu-TFU interface, section 6).
     - Sign-off timing of the top: hold +2.3 ps (run top-route-m).
   * - C2
     - Flat hold was -11.4 ps at SS where the tile views showed none: a
       tile view held one clock insertion and one clock-to-output value,
       without the 5% OCV of the tile's own tree.
     - The tile views carry the tile tree's derates in their checks and an
       early clock-to-output arc (section 10.4 of the specification).
     - ``flat_timing``, which prints its worst paths, and the view-against-
       flat table per port group: flat hold +2.1 ps at FF; the views still
       read up to 2.0 ps (setup) and 4.0 ps (output hold) above flat at SS
       (run top-route-m), an open item.
   * - C3
     - The sampler table stood in the north band, about 400 um from the far
       end of the southern slice.
     - The table has its own fence at mid-height of the west strip
       (specification, section 6.1).
     - Placement and global route of the top: no table path among the
       worst forty at global route, and 176 swaps in the ECO against 466
       (run top-route-m).
   * - C4
     - ``aclk`` was padded to land 60 ps before ``clk``, so hold repair put
       chains of HB4 cells on the table's paths into the slices, which then
       missed setup by 60 ps once routed.
     - Every crossing runs from ``aclk`` to ``clk``, so ``aclk`` is padded
       to 20 ps after the ``clk`` target on the tree's estimate
       (specification, section 7.3), and placement's ideal clocks take 20 ps
       of lag.
     - Hold and setup of the table's paths at the tree and after routing.
   * - C5
     - The top's grid was thin where the current is: the west strip reached
       2.86% in ``ir_spread``.
     - The grid is derived from each region's current (specification,
       section 8).
     - Sign-off's ``ir`` (1.74%) and ``ir_spread`` (1.22%), run
       top-route-m.
   * - C6
     - The scan enable's branch to the control unit was a 200 um wire with no
       repeater (381 ps of slew).
     - One tree per region with repeaters every 80 um along two spines,
       built at placement (specification, section 9).
     - Sign-off's electrical checks: no pin over the limit (run
       top-route-m).
   * - C7
     - 16 M5.S.2 markers at the north pins: the M5 pads of the grid's via
       stacks on the top rail ended 3 nm below each 0.24 um pin.
     - North pins are 0.144 um long (specification, section 6.3).
     - Sign-off's ``drc``: no M5.S.2 marker (run top-route-m).
   * - C8
     - The trunk took 254.9 ps against a budget of 230 ps that kept no
       margin for the chip.
     - The budget is derived again from the 595 ps limit (specification,
       section 7.2) and held by ``clock_tree``.
     - ``clock_tree``: 300.1 ps in run top-route-m, over the budget since
       the tiles' leaves were padded (C12), an open item.
   * - C9
     - The flow-only multicycle on ``scan_en`` had no proof.
     - ``shift`` leaves ``scan_en`` free and times every path that the
       exception covers at 4.0 ns with no exception (specification,
       section 11).
     - Sign-off's ``shift`` mode at both levels; ``flat_timing``.
   * - C10
     - The scan shift simulation failed once to compile at 8 jobs.
     - Verilation and compilation run as two steps.
     - ``scan_shift`` at 8 jobs from an empty build folder.
   * - C11
     - The 25 reserved bits of ``s_axi_rdata`` are driven by buffers from a
       tie net. They moved with the sampler table to mid-height, 210 um
       from their pins, and reached 995 ps of slew, which the tool does not
       repair on a constant net.
     - Placement replaces each with a tie cell at its pin.
     - Electrical reports of the flow; sign-off's electrical checks.
   * - C12
     - The tiles' registers were balanced to the top's on the tree's
       estimate, but once routed the trunk on M7 came out 24 ps faster and
       the slices' trees spread 60 ps above their target, so the tiles stood
       40 to 55 ps before the mean arrival from which ``res_ready`` counts.
     - The tiles' leaves are padded to 20 ps after the west strip's mean on
       the estimate (specification, section 7.2).
     - Global route of the top; ``clock_tree``.
   * - C13
     - The tool's clustering left two input registers of slice 3 (``last``
       and ``level``) 77 and 86 um from their leaf buffer, at 77.2 ps of
       clock slew at TT against 60 ps (run top-route-m).
     - Sinks more than 40 um from their buffer get a copy of it beside
       them, up the tool's tree to the first buffer below a gate or a tap
       (specification, section 7.2).
     - Sign-off's ``clocks`` check passes (runs top-route-q, top-route-r
       and top-route-w, 25.8 ps at most). In run top-route-w ``last``
       stood 46.5 ps before the mean arrival at SS (see C15); in run
       top-route-ad ``clock_tree`` passes.
   * - C14
     - The top's M7 track at 24.208 um lies 16 nm inside the tiles' west
       edge, and its via to M6 put M6 43 nm into tile 8 (the short of
       ``op_probes[26]``, runs top-route-m and n).
     - M7's two tracks at each tile side edge are blocked while the
       detailed router runs (specification, section 6.5).
     - Sign-off's ``routing`` check: no M6 short in runs top-route-q,
       top-route-r and top-route-w. Run top-route-r failed on one M2
       spacing marker at tile 13; with the M3 tracks beside the edges
       blocked as well, run top-route-w has no violation.
   * - C15
     - The tree stage padded every branch and the tiles up to the latest
       branch on its estimate, slice 3's gated input registers (324
       registers, 527.7 ps against the tiles' goal of 495.6 ps). Routed,
       that group came 30 ps before the mean arrival, and the trunk took
       314.6 ps against 285 ps (runs top-route-r and top-route-w).
     - The target is 20 ps short of the tiles' estimated arrival, and a
       later branch is left as it is (commit 61088c7, specification,
       section 7.2). Its first try (runs top-route-v and x) kept M6 shorts
       into tiles 10 and 13, which the repair of C17 now clears; a target
       8 ps higher (run top-route-ab) took the trunk to 296.4 ps, since
       the tiles were then padded too.
     - ``clock_tree`` in the clean build of record (run top-route-ad):
       PASS, trunk 267.5 ps, port registers within 27.3 ps.
   * - C16
     - The tile views read the inputs' setup and the outputs' hold up to
       4.0 ps better than flat at SS (``flat_timing``, runs top-route-m,
       r and w). ``write_timing_model`` gives each input pin its most
       capacitance only: 7.46 fF on the clock pin at SS against 6.32 fF
       at the least, so the top's early clock reached the tiles 3.1 ps
       late on the views.
     - The view writers give each input pin its load range from the
       block's own net, in the tile's views (commit cf63278) and in the
       macro's (ad4288b); specification, section 10.4.
     - ``flat_timing`` in the clean build of record (run top-route-ad):
       PASS, optimism 0.3, 0.3 and 0.4 ps at SS, TT and FF (4.0, 2.6 and
       1.8 ps in run top-route-w).
   * - C17
     - A net whose pins lie within 0.7 um of the west strip's edge ran its
       vertical stretch on M7 over tile 10 and came back to its pins on M6
       through the tile's obstruction (``g_sample[2].u_slice/_0319_``, run
       top-route-v). The repair's blockage of the marker alone moved the
       short 1.6 um north.
     - The repair of the router's markers also blocks M7 over the tile
       from its side edge to 1 um inside it, along the nets' pins
       (commit 44fa35a, specification, section 6.5).
     - ``route_fix`` on run top-route-v's routed database: 0 markers left.
       Not met in a clean build since: runs top-route-aa to ad had no
       router marker on M5 or above.
   * - C18
     - The ECO's hold buffer before a tile's ``res_ready`` pin stopped the
       run (RSZ-3017, run top-route-aa): the ``res_ready`` spine is held
       dont_touch, so no repair could buffer it, and the ranged tile views
       had brought its hold to -2.9 ps.
     - The ECO frees a held net for the insertion alone and holds both
       parts again (commit 66433ee).
     - Runs top-route-ab and top-route-ac: two buffers on the spine, hold
       +4.5 ps, SIGNOFF PASS.
   * - C19
     - Sign-off times the top on the tile views, where the tiles' registers
       are none, so its port delays count from a strip register; flat
       timing counts them from the register nearest the mean of all
       registers, the tiles' among them. With the tiles padded (run
       top-route-ab) the two differed, and flat setup from ``res_ready``
       into tile 15 read -2.85 ps where sign-off read +0.99 ps.
     - No change to the convention; the tiles stand near the strip's mean
       arrival with the target of C15.
     - ``flat_timing`` and ``clock_tree`` in run top-route-ad.

3. Release 1.1 and power recovery
=================================

A reading of the plan for release 1.1 and for the power recovery of
release 1.2, against the statement of work, the records and the sign-off
help, gave the findings below. H1 to H3 are covered in release 1.1. H4
and H5 concern the power recovery, which starts from release 1.1 and is
covered in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Finding
     - Fix
     - Cover
   * - H1
     - A check of the route repair that reroutes the nets without the
       tile-edge blockages sends the router back to the edge tracks
       (``op_probes[26]`` and ``op_valid[14]`` in runs top-route-m to q),
       and a bare checker run reports false markers at the tiles' edges;
       either stops a routing that sign-off passes.
     - ``route_fix`` removes only its own marker blockages, keeps the
       tile-edge blockages, and in a session of its own runs one
       incremental detailed route with no wire destroyed; any marker of
       that pass stops the stage (commit c01a278, specification,
       section 6.5).
     - ``route_fix`` on run top-route-ad's routed database: the repair
       left 24 markers inside its own M4 blockage, the check's pass left 0.
       ``make top-route-fix-probe``, with a ``VSS`` wire planted on M1 over
       ``aclk_branch/Y``: the stage stopped on the one short. The clean
       build of run top-route-ae: see ``runs/matsu_tfu-closure-6.rst``.
   * - H2
     - An array check that asks the straps of neighbours to meet fails at
       any legal pitch (gaps of 2.16 um and 7.29 um), and one that
       compares neighbours' nets can never fail; at 232.2 um side by side
       the east copies' ``VSS`` straps lie on the grid's ``VDD`` lines
       unseen.
     - Each copy's M8 and M9 straps are checked against the chip's 10.8 um
       grid laid over a 2 x 2 array in the south-west copy's phase (own
       check ``array``, integration notes, section 4.1).
     - ``array`` fails at 232.2 um side by side (M9) and at 437.4 um one
       above the other (M8) on run top-route-ad's GDS, and passes at
       226.8 x 432.0 um in the clean build of run top-route-ae.
   * - H3
     - Sign-off counts sixteen copies of lane 0, its bench's named
       instance, so savings in lanes of other channels, such as a D32F
       sample's constant channels 1 to 3, never reach ``power_mw``, and a
       tile power goal cannot move.
     - The macro's power is measured flat with every tile at its own
       activity (own check ``power_corners``); sign-off's ``power_mw`` is
       given beside it (integration notes, section 10.1).
     - ``power_corners`` at SS, TT and FF in the clean build of run
       top-route-ae; it fails with tile 5's activity left out
       (``OWN_POWER_DROP_TILE=5`` on run top-route-ad: 0.0% annotated).
   * - H4
     - A new enable or gated clock has no activity in the old simulation,
       and a placed design has no clock tree, so power ideas judged at
       placement on old activity read no saving.
     - Each candidate's netlist is simulated again over the same window,
       and clock ideas are judged after the clock tree.
     - The three changes of the power recovery were each simulated on
       their own netlists and judged after the clock tree (runs
       top-cts-ag, tile-cts-k and tile-route-l, ``runs/power-recovery.rst``,
       section 2); the new gates' activity is in each figure.
   * - H5
     - A missed power goal in the pending list makes the top SIGNOFF OPEN
       and ``--release`` fails, so release 1.2 could only go out unsigned
       after a signed-off release 1.1.
     - The 10% is the power recovery's own aim, outside any bounded goal
       of sign-off; a release is tagged only from SIGNOFF PASS, and a miss
       is reported with its best figure and attempts.
     - Release 1.2's clean build (runs tile-route-r and top-route-ay,
       ``runs/power-recovery.rst``, section 10) gives SIGNOFF PASS at both
       levels, ``--release`` passes at both, and every own check passes;
       the aim is met by ``power_corners`` (11.2% below release 1.1 at
       TT), and release 1.2 is tagged from that build. The earlier builds
       (sections 3, 6 and 8 of that record) were not tagged.

4. Spare cells
==============

A reading of the plan for release 1.3, which adds spare cells for a later
fix in metal only, gave the findings below. The cover names the test or
run that covers each, so far as it has been run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Finding
     - Fix
     - Cover
   * - J1
     - The routed tile of release 1.2 fills its held core to 61.7%, and
       the floorplan target bounds it at 62%, so spares of about 1% would
       fail the target.
     - The target is the tile's start, 58% within one point, judged on
       the logic alone at placement, and the utilization with spares,
       taps and tie cells is reported beside it (Matsu-TFU
       specification, sections 6.2 and 12.2).
     - ``check_targets.py`` on run tile-route-t's placed tile: logic
       58.0%, 58.8% with spares, taps and ties, and 61.9% and 62.7%
       routed; CI's target check on the placed tile, and its expected
       failure on the tile's area before scan (54.8%).
   * - J2
     - The top closes at +0.4 ps of setup only by threshold swaps, which
       a metal-only change cannot make, and a trial on the tile alone
       would not show it.
     - The top's ECO aims at +5 ps of setup at SS and +5 ps of hold at
       FF (specification, section 12.3), and the trial is made at both
       levels.
     - Run top-route-az's ECO reaches +6.5 ps of setup and +7.1 ps of
       hold on its own extraction; its sign-off gives +6.2 ps at SS and
       +8.2 ps at FF (``SIGNOFF PASS matsu_tfu: 30 passed``). The trial
       change was made at both levels on runs tile-route-t and
       top-route-az, the top's beside its worst setup paths, routed with
       every other wire held, and left both levels' timing as released
       (``runs/spares.rst``, sections 2.3 and 3).
   * - J3
     - The top's ``repair_tie_fanout`` would stop on a dont_touch spare
       gate (ODB-0370).
     - Spare gates, their tie cells and tie nets are dont_touch, which
       the command passes by.
     - The top's placement of runs top-place-az and top-route-az ran
       ``repair_tie_fanout`` on every tie cell kind with the spares in
       place.
   * - J4
     - Spares beside the control's fence would stand in the channel, with
       their flop on a far sink of the root's channel.
     - The control's cluster stands in its fence, named under
       ``u_control``, and buffer clusters move out of any fence.
     - Own check ``spares`` on run top-route-az's routed database: every
       spare in its region and every spare flop clocked and in a chain;
       it found a channel cluster in the control's fence in run
       top-place-az before the fix.
   * - J5
     - A bench run for each surviving mutant would take the bench past
       twelve runs.
     - Each survivor is killed by a case read by an existing run, or
       stands with a committed comparison.
     - ``tb/runs.txt`` keeps eleven runs; ``tb/README.rst``, section 5,
       names the run or comparison for each mutant. Tile mutant 23 is
       still a survivor (24 in the draw of release 1.4's RTL).
