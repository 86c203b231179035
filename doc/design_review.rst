======================
Talca-VE design review
======================

1. Findings
===========

The plan was reviewed before design work in three independent passes,
each given only the requirements and the plan. Each pass worked concrete
cases through the plan and reported faults that it could show. The table
below keeps every finding with its fix and the test or run that covers
it. Section 13 of the specification, the 133 MHz grade, and the plan of
run record 10 were reviewed once more in the same way against their
budgets (DR-29 to DR-36), and one fault of the grade came from its first
layout run (DR-37). Section 14, spare cells and the metal-only change,
and the plan of run record 15 were reviewed in the same way by a reviewer
who had no part in them (DR-38 to DR-48), and two faults of the change
came from its layout runs (DR-49 and DR-50). The review of release 1.2
found two weaknesses of the spare base (DR-51 and DR-52), and the plan of
the low-power revision, section 15 and run record 18, was reviewed by a
reviewer who had no part in it (DR-53 to DR-63). The long-range
derivative, section 16 with its floorplan and timing budget, was reviewed
in the same way (DR-64 to DR-68), and two faults came from its layout and
sign-off runs (DR-69 and DR-70). The review of release 1.4 and the plan of
the second low-power revision, section 17, gave DR-71 to DR-81, and its
layout runs DR-82 and DR-83. The plan of the improvement rule's ECO on the
second revision, section 17.7, was read by a reviewer who had no part in
it, with its first trial layout (DR-84 to DR-89), and its bench runs found
DR-90. The plan of the area-recovered base, section 18, was read by a
reviewer who had no part in it, with its floorplan trials and first full
layout (DR-91 to DR-101). The plan of the improvement rule's ECO on the
area-recovered base, section 19, was read in the same way with a first
run of its change stage (DR-102 to DR-107). Two faults of the APB
bridge's reset handling and one of the hand-off constraint views were
reported with failing cases after release 1.8 (DR-108 to DR-110), and the
new layouts of release 1.9 gave DR-111 and DR-112. Release 1.10 mends
DR-112 in the clock tree, and its layout gave DR-113. The status column says
whether that test or run exists and passes in the current tree, and
names the run record that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 26 26 22 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - serious
     - A first shot that ends early at gate 17 of 256 leaves gates 18 to
       255 with the previous batch's words, and later shots add onto
       them. With every shot short, the batch never ends.
     - A batch ends when its last shot ends, complete or early. Each set
       keeps a covered-gate count, and only covered gates are fitted
       (block specification, section 2.5).
     - Testbench case ``early_shots``: short first shot, every shot short, a
       shot with no complete gate, with results and ``EARLY`` matched to
       the reference model.
     - passes (run 04)

   * - DR-2
     - moderate
     - A gate count written for batch N+1 while batch N is being fitted
       makes the fit engine fit stale gates.
     - The covered-gate count belongs to the set and is copied at the
       change of roles (section 2.6).
     - Testbench case ``config_change``: ``GATES`` written during a batch and
       during a fit.
     - passes (run 04)

   * - DR-3
     - serious
     - ``presetn`` during a core write lets the master change address and
       data while the core samples them. ``rst_n`` after the acknowledge
       returns cleared data as OKAY.
     - The bridge holds address, direction and data in its own registers,
       returns read data from a ``pclk`` register, crossing data
       registers have no reset, and an access overlapped by a core reset
       ends with ``apb_pslverr`` (section 6).
     - Testbench runs ``core_reset_phases``, ``bridge_reset_phases`` and
       ``both_resets``: each reset in each ``pclk`` cycle of an access, from
       a random start state, and an access in the first cycle after each
       reset.
     - passes (run 04)

   * - DR-4
     - serious
     - In scan shift a 0 shifted into the core reset synchronizer clears
       the chains being shifted.
     - ``reset_sync`` selects its reset input when ``test_mode`` is 1
       (section 7).
     - Scan shift simulation through every chain with 0 and 1 in every
       synchronizer flop (``make scan-sim``).
     - passes on the final netlist (run 04)

   * - DR-5
     - moderate
     - A 15 ns ``rst_n`` pulse between two ``pclk`` edges resets the core
       but not the bridge's view, and ``apb_pready`` never rises.
     - The bridge senses ``rst_n`` through its own asynchronously
       asserted ``reset_sync``. Each reset has a minimum length (section
       6.3).
     - Testbench runs ``core_reset_phases`` and ``both_resets``: a 15 ns
       ``rst_n`` pulse in every cycle of an access, and resets at their
       minimum length alone and together.
     - passes (run 04)

   * - DR-6
     - moderate
     - APB outputs from ``clk`` flops and inputs read by ``clk`` flops
       leave the 10 ns budgets untimed or timed against an arbitrary edge.
     - Every ``apb_*`` output comes from a ``pclk`` flop and every input
       is captured in ``pclk``.
     - Sign-off timing of the ``apb_*`` budgets in ``func`` and the
       crossings check.
     - passes (run 04)

   * - DR-7
     - moderate
     - An improvement rule built from the base subtraction adds four gates
       after the borrow, and a saved cost of +0 wraps so that every trial
       is accepted.
     - The rule is formed beside the base compare in 33 bits and selected
       last. The base closes the damping loop with 1.0 ns of slack.
     - Damping loop slack in the placed and signed-off timing reports of
       both revisions, and an ECO testbench case with a saved cost of +0.
     - base: +2.118 ns on sign-off's parasitics (run 04); ECO case not yet written

   * - DR-8
     - moderate
     - The cell estimate leaves out SRAM tie cells, hold delay cells at
       the SRAM inputs and tree buffers.
     - One tie cell per SRAM, SRAM clocks ahead of their drivers, and
       trees counted in the estimate.
     - Cell counts at first synthesis and after routing, with ties,
       delay cells and buffers apart; hold at both corners.
     - run 01; hold met at every corner (run 04)

   * - DR-9
     - moderate
     - The normal equations keep about 36 values live, more than 32
       registers.
     - The w column is orthogonal to A and b, so the system splits into
       a 2x2 system and a scalar (section 3.1).
     - The assembler fails on a program that needs more than 32
       registers. Fit-cycle figure of the workload run.
     - passes; 29 registers, 3,876 cycles

   * - DR-10
     - moderate
     - The grid had no strap widths or pitches, so the 3% drop could not
       be estimated.
     - Starting grid of TopMetal1 and Metal5 straps with Metal5 along
       the SRAMs' supply pins.
     - Sign-off ``ir`` at the workload's power.
     - passes, 0.04% (run 04)

2. Faults found during implementation
=====================================

The faults below were found after the review, by tests, by sign-off or
while the units were written. None changed the architecture.

.. list-table::
   :header-rows: 1
   :widths: 6 8 26 26 22 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-11
     - moderate
     - ``LD`` and ``CVT`` named the lag in three bits, so at LAGS = 10 lags
       8 and 9 could not be read and synthesis removed the fifth lane.
     - The lag is imm[3:0] and the half select imm[4] (block
       specification, section 3.4).
     - Fit engine unit tests against the model; LAGS = 10 trial
       synthesis.
     - passes (run 01)
   * - DR-12
     - minor
     - One tie cell per SRAM cannot drive 207 constant pins within the
       kit's fanout limit of 8. Layout repair then gave every pin its own
       tie cell, 2,219 in all, most in the lane channels.
     - 9 tie-high and 18 tie-low cells per SRAM, each serving up to eight
       neighbouring pins, kept by layout (section 8).
     - Cell counts after placement; sign-off electrical check.
     - passes (run 04)
   * - DR-13
     - serious
     - ``presetn`` in the setup phase of a write left GATES at 0: the idle
       bridge reloaded its request registers at every edge, in reset too,
       while the csr was still reading them.
     - The request registers load only at the edge that raises the
       request (section 6.2).
     - Testbench run ``bridge_reset_phases``.
     - passes (run 04)
   * - DR-14
     - moderate
     - A core reset a few ns before the edge that completes an APB access
       ended it with OKAY and pre-reset data.
     - The completing edge takes the core reset sense directly. A reset
       after that edge cannot change a registered response, and the
       interface reference states that window.
     - Testbench run ``core_reset_phases``.
     - passes (run 04)
   * - DR-15
     - moderate
     - The csr's request synchronizer reset to 0, so a request that was
       high when the core left reset showed a rise and was served.
     - Both stages and the edge register reset to 1 (section 6.2).
     - Unit test of the bridge and csr; testbench reset runs.
     - passes (run 04)
   * - DR-16
     - minor
     - Chains ended on data flops without reset, so ``scan_out`` stayed
       unknown after reset in functional mode.
     - Each chain ends on a flop with a live reset. ``scan_out`` is not a
       control output in functional mode and is left out of the
       four-state rule.
     - Four-state run on the final netlist; scan shift simulation.
     - passes (run 04)
   * - DR-17
     - minor
     - With a NaN saved cost, an infinite trial cost would be accepted,
       because the unsigned compare orders NaN above infinity.
     - None needed: a NaN saved cost arises only from a NaN initial w,
       and every trial of that gate is then NaN too (section 3.6).
     - Model trace of the special-data case: 20 NaN against NaN
       decisions, none accepted.
     - passes (run 04)
   * - DR-18
     - moderate
     - The sequencer's program ROM, placed at the datapath's density,
       overflowed global routing by up to 13 tracks and left 3,061 router
       violations.
     - Routability-driven placement and five free sites beside each ROM
       cell (section 9.2).
     - Global route overflow and router violations of each run.
     - passes (runs 02 and 04)

3. ECO revision
===============

Section 12 of the block specification, the improvement rule, was reviewed
before its patch was written, by a reviewer given only the requirements,
that section and the sections it builds on (fit program, damping loop,
resets, accesses that meet and the register map). Each finding below was
worked through with the numbers given, and section 12 was then changed.
DR-27 and DR-28 were found later, in the ECO's layout runs.

.. list-table::
   :header-rows: 1
   :widths: 6 8 26 26 22 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-19
     - serious
     - Software written for the base revision writes ``CTRL`` = 1, which
       clears ``IMPROVE``. With S = 0x3F80_0000 and T = 0x3F7F_F000 the
       rule rejects the trial, but after that write it is accepted.
     - ``CTRL`` is written by read-modify-write, and a write of 0 to bit 1
       turns the rule off (section 12.4 and the interface's accesses that
       meet).
     - ECO case ``eco_rule_off``: ``CTRL`` = 1 gives the base model's
       results, which a model test compares.
     - passes (ECO bench, run 06)
   * - DR-20
     - moderate
     - The first text said that an accepted trial improves by more than
       2^-10 of S. For S = 1.0 the largest accepted T is 0x3F7F_DFFF, an
       improvement of 4.88e-4, just over 2^-11.
     - Section 12.1 gives 2^-11 to 2^-10 of S, by where S lies in its
       binade. LAMBDA is multiplied by four, not raised by four.
     - Unit bench of the rule and model tests: T = S - 2^13 and
       S - 2^13 - 1 at S = 1.0, 1.5 and 0x3FFF_FFFF. At the top level,
       ECO case ``eco_reset_default`` holds two gates whose decisions
       meet S - T = 8192 (rejected) and 8193 (accepted) exactly, so a rule
       constant off by one fails the bench.
     - passes (``make eco-unit``, ``make eco-checks``, ECO bench,
       run 09)
   * - DR-21
     - serious
     - The fit program takes FLAG from its own ``CMP`` of TCOST against
       SCOST to keep the trial's normal-equation sums and to pick the
       convergence part. With S = 0x3F80_0000 and T = 0x3F7F_F800 the rule
       rejects the trial while FLAG shows it accepted: the sums of the
       trial are kept beside the saved parameters, and the gate converges
       on a rejected trial.
     - That ``CMP`` takes the rule's decision when ``IMPROVE`` is set
       (section 12.2): imm[0] of one program word, and a select in front
       of the compare's flag register.
     - The reference model checks at every decision that FLAG of the cost
       compare equals the accept decision, in every ECO case; the unit
       bench checks the compare's select.
     - passes (``make eco-checks``, ``make eco-unit``)
   * - DR-22
     - moderate
     - A ``CTRL`` write that meets a decision has no defined outcome at
       the ports, because the cycle in which the csr takes the write moves
       by one ``clk`` cycle with the clocks' phase.
     - Section 12.4 allows either value in that cycle. The bench drives
       the clocks with known phases, and the model gives the exact cycle.
     - ECO case ``eco_switch_fit``: ``IMPROVE`` written during a fit,
       once inside an iteration's compare-to-decision window, where the
       model and the bench give FLAG of the old rule and the decision of
       the new one; the unit bench changes it between two decisions and
       while a compare is in flight.
     - partly: a write that lands in the very cycle of a decision is not
       exercised at the top level, since the model has no clock phases
       and the bench's crossing put the aimed write one cycle early or
       late (run 09)
   * - DR-23
     - minor
     - Writing ``IMPROVE`` when ``STATUS`` shows the fit engine idle does
       not hold the rule for a profile: a batch can end and start a fit
       before the write lands.
     - Section 12.4 gives a procedure: clear ``ENABLE``, wait for no open
       batch and an idle fit engine, write, set ``ENABLE`` again.
     - ECO case ``eco_switch_batch``: the procedure once, and a write
       within a batch once.
     - passes (ECO bench, run 06)
   * - DR-24
     - minor
     - Reading ``CTRL`` after a core reset does not tell the revisions
       apart once software has written it, and the host may not own
       ``rst_n``.
     - Section 12.4: write 1 to bit 1 and read it back; the base reads 0.
     - ECO case ``eco_reset_default`` and a ``CTRL`` check at the start
       of every ECO run: written, read back, kept by ``presetn``, and
       returned to 1 by a core reset.
     - passes (ECO bench, run 06)
   * - DR-25
     - minor
     - Encoding 2^13 is about 1.15e-41, and subnormal costs are flushed to
       zero, so the only reachable saved cost that accepts nothing is +0.
     - Section 12.1 says so.
     - Unit bench and model tests: S = 0, S = 2^13, S = 2^13 + 1 and
       S = 0x0080_0000.
     - passes (``make eco-unit``, ``make eco-checks``)
   * - DR-26
     - minor
     - A fit whose initial estimate lies within the rule's margin of the
       minimum rejects every trial and ends at its initial estimate,
       flagged as converged once the shrinking trials meet the 2^-20 test.
     - Section 12.3 states it. No change to the rule, which requirement 8
       fixes.
     - Iteration counts of the ECO cases against the base, in the case
       index: 91 of the base cases' 355 gates change, iterations rise from
       1,280 to 1,672, converged gates fall from 343 to 276, and no gate
       ends at its initial estimate. Noisy gates mostly end unconverged
       after 10 iterations, which section 12.3 now states.
     - passes (``make eco-checks``)
   * - DR-27
     - serious
     - The rule written as ``{0, T} + 2^13 < {0, S}`` was synthesized as a
       ripple of 17 gates (4.3 ns), which synthesis's 1.0 ns loop margin
       still passed, and the routed ECO missed the damping loop by
       0.607 ns (run 05).
     - A carry-save layer and a prefix tree like the base compare's
       (section 12.5).
     - Damping loop slack on sign-off's parasitics, ``make eco-measure``.
     - passes, +0.507 ns (run 07)
   * - DR-28
     - moderate
     - The rule's new gates read base nets, and three of them then drove
       11 to 14 pins against the cells' fanout limit of 8 (run 06).
     - The ECO stage buffers exactly the nets over the limit and fails on
       any limit left on the extracted layout.
     - Electrical check of the ECO sign-off.
     - passes (run 07)
   * - DR-29
     - moderate
     - The grade's layout kept the base's 1.0 ns aim on the damping loop.
       The improvement rule cost the loop 1.61 ns at 8.47 ns, logic delay
       that does not shrink with the period, so the rule added to the
       grade by ECO would leave 1.0 - 1.61 = -0.61 ns.
     - The grade's repair keeps 1.7 ns on the loop (``damping_slack_goal``
       in ``flow/settings_133.tcl``), section 13.3. The sign-off target
       stays non-negative slack.
     - Damping loop slack on sign-off's parasitics, ``make grade-measure``.
     - passes, +2.200 ns, 0.59 ns above the rule's 1.61 ns (run 11)
   * - DR-30
     - moderate
     - The grade's measurement read the base's floorplan log, so its
       starting utilization would read 53.8% whatever the grade's netlist.
       A netlist 5% larger starts at 54.6% and would have passed.
     - ``make grade-measure`` reads the grade's own floorplan log. The
       settings comment that said the grade starts above 54% is gone.
     - ``make grade-measure``, starting utilization within 54 +- 0.5%.
     - passes, 53.8% (run 11)
   * - DR-31
     - minor
     - Section 13.3 gave the ports 4.1 ns (samples) and 3.7 ns (results)
       inside the block, leaving out the 0.25 ns setup uncertainty that it
       took from register paths.
     - 3.85 ns and 3.45 ns, each less setup and the register's offset from
       the mean clock arrival.
     - Port paths in the sign-off slack check of the grade.
     - passes, +0.785 ns inputs, +2.465 ns outputs (run 11)
   * - DR-32
     - minor
     - The SRAM read path was left out of the budget. Its clock-to-output
       of up to 7.04 ns with derate fills the 7.25 ns window, so at
       7.50 ns the read data is in time only through the SRAM clock lead,
       which fell to about 0.5 ns in the grade's tree.
     - Section 13.3 states the read budget and that each 0.1 ns of lead
       costs 0.1 ns of read slack. No own fail bar on the lead was added,
       because the sign-off setup check times the read path with the lead
       that was built.
     - Sign-off slack of the grade, and the SRAM read class of run 11's
       endpoint table.
     - passes, SRAM read +0.511 ns, least lead 0.523 ns (run 11)
   * - DR-33
     - minor
     - The plan held useful skew in reserve only by capturing the operand
       registers late (0.14 ns), which cannot cover -0.486 ns. Launching
       ``iteration_q`` 0.95 ns and ``fields_q`` 0.50 ns early leaves
       +0.014, +0.039 and +0.112 ns on the paths that they join.
     - Run record 10 states both directions.
     - Not needed: the grade closed without useful skew (run 11).
     - text fixed (run 10)
   * - DR-34
     - minor
     - Section 13.3 said the placement regions and clock tree stay the
       base's, but a new netlist rebuilds them (damping region 347.5 x
       173.9 um against 341.3 x 177.7 um, other SRAM leads). Only the
       outline and pins are frozen.
     - Section 13.3 says which parts are the base's and which are built
       again with the base's settings.
     - Frozen check of the grade (ports, pins, pin order, outline) and the
       SRAM places compared in run 11.
     - passes, 8 SRAM places equal to the base's (run 11)
   * - DR-35
     - minor
     - The integration notes and the interface reference gave ``clk`` as
       8.47 ns only, and said that all revisions share one clock tree and
       one set of constraints.
     - Integration notes, section 7, and the ``clk`` row of the interface
       reference name the grade's 7.50 ns and its own views.
     - ``make views`` for the grade, functional SDC view at 7.50 ns.
     - passes, views built (run 11)
   * - DR-36
     - minor
     - Section 13.3 cited a crossing bound from section 6.2, which gave
       none, and section 13.1 said that sign-off takes every target from
       the grade's limits, which hold neither that bound nor a damping
       figure.
     - Section 6.2 states the bound of one ``clk`` period and why it
       holds. Section 13.3 says the damping figure is the project's own
       measurement.
     - Sign-off constrained and crossing checks of the grade.
     - passes (run 11)
   * - DR-37
     - serious
     - The grade's first layout placed its pins afresh, and the pin placer
       orders pins by the cells that they reach, so 153 pins moved and
       the frozen check failed on pins and pin order (run 11).
     - The base's pins stage writes its placement, and the grade's pins
       stage replays it.
     - Frozen check of the grade.
     - passes after the fix (run 11)
   * - DR-38
     - serious
     - The change's netlist has no spare flops in its chains, so the
       scratch session moved 18 hold buffers and 4 scan-output buffers of
       the spare base's shift paths, and the change cut 22 scan links and
       left 22 spare flops with nothing on Q. Sign-off compares with
       ``scan_en`` at 0 and passed.
     - Cells that serve the chains alone keep their pins, and the change
       script fails unless every chain of the spare base's chain file
       runs whole through the changed connections.
     - Chain check of ``flow/spare_change.py`` (it reported the 22 broken
       links of the earlier change), unit tests, ``make sp-eco-scan-sim``.
     - passes, 8 chains, 4,787 flops (run 16)
   * - DR-39
     - serious
     - The change cost the damping loop 3.05 to 3.25 ns in tries 2 to 6
       and 3.49 ns after its first pass, more than the 3.0 ns that the
       spare base's repair aims at. The sixth try closed only because
       repair left 4.09 ns, and a spare base at 1.0 ns passes its own
       sign-off target.
     - The plan requires 3.5 ns of the spare base on sign-off's
       parasitics, and ``make sp-measure`` fails below it. The change's
       last pass fails on a loop miss.
     - ``make sp-measure``, last pass of the change.
     - passes (run 16)
   * - DR-40
     - moderate
     - The change cost the compare paths into the convert unit 0.96 to
       1.25 ns of setup slack in tries 2 and 5, more than the spare base's
       0.8 ns repair margin.
     - None in this layout, where the change closed at +0.359 ns with
       0.824 ns in the spare base. The change's last pass fails on a setup
       miss, so a spare base too tight for the rule cannot pass unseen.
     - Last pass of the change.
     - open weakness, listed in the README
   * - DR-41
     - moderate
     - Only the change checked that a spare flop shares ``ctrl_q``'s clock
       leaf, after the spare base would have been taped out. The tree
       builder clusters sinks by place, so the spare flops could land on
       another leaf.
     - ``make sp-flop-check`` fails the spare base when no spare flop
       shares the leaf, as part of its layout checks.
     - ``make sp-flop-check``.
     - passes, 3 spare flops on the leaf (run 16)
   * - DR-42
     - moderate
     - No script puts the 41 spare delay cells to use, and the change
       stage did not fail on a setup, hold or loop miss.
     - The last pass fails on any miss. Hold repair from spare delay cells
       is not scripted. The change left hold at +0.129 ns, the spare
       base's figure.
     - Last pass of the change.
     - open weakness: no scripted hold repair, listed in the README
   * - DR-43
     - minor
     - No antenna repair stands behind the change: it may add no diode and
       the spare base has no spare diodes, while new nets reach 576 um.
     - None. The router cleared every net of the change without an antenna
       violation in all three passes of try 6.
     - Antenna check of the change stage and of sign-off.
     - passes; no fallback (run 15)
   * - DR-44
     - minor
     - The spare base's own change needed more ``inv_1``, ``nand2_1`` and
       ``nor2_1`` beside the control register than that place holds (6, 3
       and 4 against 5, 2 and 2), and 17 of its 18 cells took spares from
       other places, up to 224 um away.
     - None. The mix meets the plan's 1.5 times against release 1.0's
       change in every place. The record gives the spare base's own
       counts.
     - Run record 15.
     - documented
   * - DR-45
     - minor
     - The spare base's cost against the base was not given: 1,022 more
       cells besides the spares, hold cells up from 275 to 1,127, and 3%
       more power.
     - Run record 16 gives the cost table.
     - Run record 16.
     - documented
   * - DR-46
     - minor
     - Base cells that the change leaves unused are said to count as
       spares, but the assignment takes only cells named as spares.
     - The spare report lists them as the next change's extra spares.
       The assignment does not draw on them.
     - ``checks/spare_report.py``.
     - documented
   * - DR-47
     - minor
     - Only 5 spare tie-high cells stand in the core, none in the band or
       spread places. The change took one 224 um away.
     - None. A constant 1 may also come from a spare inverter on a tie
       net.
     - Run record 15.
     - documented
   * - DR-48
     - minor
     - The placement trial ran no repair after putting spares into the
       released placement, so its -3.8 ns recovery miss is the trial's.
     - Run record 15 says so. The decision rests on the tree, chains and
       routing being built again in either case.
     - Run record 15.
     - documented
   * - DR-49
     - serious
     - The change gave the spare flop's D net, a tie net, a new driver
       while its tie cell still drove it, and the new register never saw
       its input (run 15, first try).
     - Such pins move to a net of their own, and the change script fails
       on a touched net that ends undriven or driven twice.
     - ``checks/spare_report.py`` (it found the contention), unit tests.
     - passes (run 16)
   * - DR-50
     - serious
     - The change's constants were left out of the mapped modules, and
       sign-off's structure check failed on four undriven base pins (run
       15, sixth try).
     - Constants are outputs of the modules, each mapped to its own tie
       cell.
     - Sign-off structure check, unit tests.
     - passes (run 16)
   * - DR-51
     - moderate
     - The spread grid of the spare base leaves the lanes, multipliers 0
       and 3 and gate accumulators 0, 1, 6 and 7 without near spares:
       their median distance to a free spare of every logic type is 160
       to 896 um, and 57 to 98% of their cells lie beyond the 150 um
       pitch. Grid points in the channels of lanes 1 and 3 fall within
       the 20 um margin around the SRAM halos, the windows over the
       channels of lanes 0 and 2 count SRAM and halo area as empty and
       stay below 35%, and the six rows of whole windows leave the 130 um
       band along the north edge without a row. Section 14 had said that
       the spread covers the lanes and accumulators (review of release
       1.2).
     - None in the released spare base, whose layout stays as it is.
       Section 14.9 of the specification and the integration guide give
       the units and distances. A later spare base places clusters in
       the lane channels, judges a window's fill over its placeable area
       only, adds a row along the north edge, and fails its layout checks
       when a unit's median lies farther than the pitch from a free spare
       of a logic type.
     - Section 5 of the spare report, unit tests.
     - open weakness of the spare base, 10 of 28 units beyond 150 um
       (run 16)
   * - DR-52
     - minor
     - The spare base's routed repair round, started because setup slack
       (0.605 ns) fell short of its 0.8 ns margin while hold was met at
       +0.064 ns, padded every hold end to 0.1 ns and added 703 of its
       1,127 hold cells, 372 of them on scan shift paths. Run 16 had
       counted 743 on scan paths without saying how (review of release
       1.2).
     - A revision that counts every hold cell's power sets
       ``eco_hold_when_missed``: a routed round pads hold only when hold
       misses. The low-power revision sets it; the released layouts stay
       as they are.
     - ``flow/hold_trace.tcl`` (``make hold-trace``) on the spare base
       and on the low-power revision (run 19).
     - fixed in the low-power flow (run 19)
   * - DR-53
     - serious
     - The revision's repair may spend the room that the improvement rule
       needs. Power recovery after the tree's repair ran under the loop's
       2.0 ns aim plus the 0.1 ns margin, and from the tree stage to
       sign-off's extraction the loop lost 0.49 ns in the base and 0.63 ns
       in an early layout of the revision, which would land near 1.5 ns
       against the 1.7 ns needed. ``lp-measure``, the 1.7 ns check, was
       in no target.
     - Power recovery is not used in the signed-off flow, and ``make
       signoff`` runs ``lp-measure`` with the 1.7 ns bar.
     - ``make lp-measure`` on sign-off's parasitics.
     - passes, 2.405 ns (run 19)
   * - DR-54
     - moderate
     - The loop's budget and its measurement reach only the operand
       registers. The accept decision also ends at the clock-gate enables
       of SA, SB, SW and SCOST, LAMBDA and ACCF in the damping unit, and
       the rule's compare meets the path into ``u_convert.less1_q``; only
       the 0.1 ns setup margin holds these against slack spent on power.
     - None in the flow. Run 19 times these ends on sign-off's
       parasitics: the damping unit's enables keep 4.03 to 4.13 ns (base
       4.00 to 4.06), and ``less1_q`` keeps 1.062 ns (base 1.294). A trial
       of the rule on the revision would show whether 1.062 ns serves.
       ``checks/decision_ends.tcl`` now times both ends on sign-off's
       parasitics. On the second revision ``less1_q`` keeps 1.807 ns and
       the enables 4.414 ns; with the rule made on it, 0.971 ns and
       2.393 ns, while the loop keeps 0.695 ns (run 28).
     - ``make lp2-eco-decision-ends`` in ``make signoff`` for the second
       revision and its ECO; timing of the first revision's ends in run
       19 only.
     - judged on the second revision (run 28); the first revision's ECO
       is not made
   * - DR-55
     - serious
     - The tree stage of the revision stopped with ``scan_en tree: 796
       buffers and inverters, widest fanout 12``: setup repair that gives
       slack to power took buffers out of the ``scan_en`` tree, which is
       constant in functional timing, against the kit's fanout limit of 8.
       The ``test_mode`` tree, now on 113 gate enables, is exposed in the
       same way and not checked by the flow.
     - The electrical repair runs again after every setup repair of the
       revision (tree, global route and routed rounds).
     - The tree stage's check (``widest fanout 8``), sign-off's electrical
       check, which also covers ``test_mode``.
     - passes (run 19)
   * - DR-56
     - moderate
     - The product path lost most of its margin. The base's worst path
       into the product registers started at an operand register with
       1.224 ns at the slow corner; the revision's starts at the delay
       line, through its fanout buffers and the lag select from
       ``sample_valid``, and keeps 0.253 ns (sign-off's parasitics, without
       OCV). Closing more would cost part of the multipliers' saving.
     - Accepted with the margin recorded. A copy of the select for each
       multiplier would shorten the path if a later change needs it.
     - Sign-off setup at the slow corner (+0.111 ns with OCV), product
       paths in run 19.
     - open weakness
   * - DR-57
     - moderate
     - Fast-corner hold has little room. The tree's skew rose with its
       slew aim (0.17 ns at the tree stage against the specification's
       0.15 ns target, 0.325 ns at sign-off against the base's 0.212), CTS
       found 371 hold misses, the worst at ``port_i[4]`` behind its new
       gate, and the routed round no longer keeps the 0.1 ns hold margin
       where hold is met.
     - The tree and global-route stages keep the 0.1 ns hold margin; the
       specification (section 15.4) records the skew above the target.
     - Sign-off hold at every corner and its clock check.
     - passes, +0.037 ns at the fast corner (run 19); small margin listed
   * - DR-58
     - minor
     - The tree settings were argued against a limit that the constraints
       do not set: the only clock slew limit is sign-off's. The power
       breakdown reads every clock pin at 0.07 ns of slew, while the
       revision's register clocks are slower, so its clock-pin share is
       understated and its flop-data share overstated.
     - Run 19 gives sign-off's clock slew (93 ps, base 64 ps) and the
       tree without ``sg13g2_buf_16`` (none, base 50). The breakdown's
       class split is marked as an estimate; its totals are sign-off's.
     - Sign-off clock check, run 19.
     - open weakness of the breakdown's split
   * - DR-59
     - moderate
     - Sign-off counts no glitches. With the operand registers gone the
       multiplier arrays take operands through fanout buffers and a
       select, so they glitch more than with registered operands, and the
       multipliers' saving is an upper bound. Part of the sample words'
       saving comes from the testbench's random words between samples.
       The bench, runs, plusargs and window are the base's, so the
       sign-off figure itself is fair.
     - Measured in run 21 on both released layouts, with SDF delays at
       the typical corner and with the sample bus held between samples.
       The multipliers glitch 4.41 mW in the base and 5.29 mW in the
       revision, and holding the bus takes 0.25 mW and 0.20 mW. With both
       counted the revision saves 10.5% against the base (9.8% at the
       SDF's min delays), below the 15% goal. The released figures stay
       sign-off's. Meeting the goal with glitches counted needs another
       change of the multipliers' operand paths.
     - ``make power-gaps`` (``checks/power_sim.py``,
       ``checks/glitch_power.py``), run 21.
     - open weakness, 10.5% with glitches and a held bus (run 21)
   * - DR-60
     - minor
     - Run record 18 said that the equivalence job proves the changes that
       pair registers one to one. ``make lp-equivalence`` proves the
       revision's netlist against its own RTL, and run against the base's
       RTL the job ends not equivalent at the first SRAM address pin.
     - The record now says that these changes keep every register's value
       by construction, and that the lockstep comparison is their test.
     - ``make lp-lockstep``, which fails on a pending-delay gate without
       ``batch_end`` and a write-back gate without ``write_valid_q[2]``.
     - fixed (run 19)
   * - DR-61
     - minor
     - ``port_i``, ``port_q``, ``dst_q`` and ``from_fma_q`` have no reset
       and are now gated, so they stay unknown after reset until their
       first load; ``dst_q[3]`` reaches the write decoders, masked only by
       ``write_enable``.
     - None in the RTL.
     - ``make lp-xprop`` on the RTL and the routed netlist, the lockstep
       comparison in four states, sign-off's gate simulation.
     - passes (run 19)
   * - DR-62
     - minor
     - The revision's checks stood outside ``make signoff`` and CI, and
       its documents cited a section 15 and a run 19 that did not exist
       yet.
     - ``make signoff`` and ``make ci`` take the revision; the section and
       the record are written.
     - ``make signoff``, ``make ci``.
     - fixed (runs 19 and 20)
   * - DR-63
     - minor
     - The improvement rule's patch touches ``fit_engine.sv`` and
       ``talca_ve.sv``, which the revision replaces. It applies to the
       revision's files only with offsets, and the ECO targets patch only
       the base's files.
     - The ECO of the second revision applies the same patch without fuzz
       to a flat copy of that revision's sources
       (``build/talca_ve_lp2_eco/src``), and the base's change script runs
       on the revision's routed database. The first revision has no ECO
       (integration notes, section 12).
     - ``make lp2-eco-lockstep`` against the ECO revision's RTL and
       ``make lp2-eco-rule-off-lockstep`` against the second revision;
       sign-off of ``talca_ve_lp2_eco`` (run 28).
     - fixed for the second revision (run 28)
   * - DR-64
     - moderate
     - Base software may write ones above ``GATES`` bit 7. The base case
       ``batch_max`` writes 0xFFFF_FF00, one gate in the base and 257 in
       the long-range derivative, so its 4,096 shots all end early, the
       batch never closes and the case fails on the derivative.
     - Specification 16.2 and 16.4 and the interface's accesses that meet
       say that software for both writes ``GATES`` bits 31:8 as 0 and
       sets bit 8 only for the derivative. The derivative's bench has its
       own ``batch_max`` case, and the lockstep comparison leaves the base
       case out with that reason.
     - ``make lr-lockstep``; the derivative's bench, run 6.
     - passes, incompatibility stated (run 22)
   * - DR-65
     - moderate
     - The 1024x64's clock-to-output (7.96 ns at the slow corner with the
       derate) and the read register's setup (0.32 ns) miss the period by
       0.06 ns without the SRAM clock lead, so the lead is the read slack.
       The first layout clocked lane 3's SRAMs only 0.55 ns ahead, since
       the tree stage charged 0.5 ns per mm and the early tree nets lie up
       to 2 mm away: read slack +0.58 ns, SRAM input hold +0.049 ns.
     - Specification 16.6 states the read budget. The derivative charges
       0.1 ns per mm (``sram_clock_distance_cost``), which took the least
       lead to 0.95 ns and the read slack to +0.89 ns in the flow.
     - Tree stage's SRAM clock report; sign-off setup and hold of the
       SRAM classes (``flow/budget_paths.tcl``).
     - fixed (run 22)
   * - DR-66
     - moderate
     - No document gave the host's result rate. At 512 gates and 7 kHz a
       host that takes one result in 8,700 cycles stalls the fit engine
       so long that the next batch is lost to ``OVERRUN``.
     - Specification 16.3 gives the rate: one result in 8,400 cycles or
       less keeps every batch (8,441 at most, and ``OVERRUN`` from 8,508).
     - ``make lr-profile``: a paced host at 8,400 cycles keeps both
       batches, one at 8,700 must lose the second.
     - passes (run 22)
   * - DR-67
     - minor
     - The SRAM input budget took a negative setup of 1.27 ns for the
       largest and left out hold at the slow corner, where the 1024x64's
       limits reach 1.38 ns.
     - Specification 16.6 gives setup of at most 0.97 ns and hold of up to
       1.38 ns (slow) and 0.64 ns (fast), with the lead added to both.
     - Sign-off hold at both corners, SRAM input class.
     - fixed (run 22)
   * - DR-68
     - minor
     - Outline and floorplan figures of section 16 came from a trial
       netlist (the low-power netlist with the deeper SRAM), and section
       16 cited an integration section and a run record not yet written.
     - The figures come from the derivative's own first layout; the
       integration notes' section 10 and run record 22 are written.
     - ``make lr-floorplan-check``.
     - fixed (run 22)
   * - DR-69
     - minor
     - In scan shift, ``scan_in[4]`` reaches its chain's first flop, a
       result FIFO register on a late gated branch, 6 ps short of hold at
       the fast corner in sign-off. The flow times the functional mode
       only, and its extraction read the path 26 ps better.
     - A scan shift hold ECO on the routed database
       (``flow/eco_shift_hold.tcl``), repaired to 0.05 ns.
     - Sign-off ``slack``, shift mode, fast corner.
     - fixed (run 22)
   * - DR-70
     - minor
     - Mutant 23 of the derivative's draw, the load enable of
       ``fit_gates`` with ``batch_end`` stuck at 1, survives: 25 of 30
       caught against 26. ``fit_gates`` is read only when a fit starts, 15
       cycles after a batch end, and no gate completes within 30 cycles of
       a start of shot, so no output changes. The command's proof stops
       at 8 timeframes.
     - None in the design or the draw. A ``tool:`` row in
       ``signoff/pending``. An own proof stands in: a miter of the front
       end and its mutant, proved by k-induction with helper lemmas, that
       the count handed to the fit sequencer is the same at every fit
       start; a mutant without the nonzero guard fails it at step 92.
     - ``make lr-mutant-proof``.
     - open, listed with a proof (run 22)
   * - DR-71
     - minor
     - The derivative's profile checks that the longest fit stays within
       7,800 cycles, but the check was never seen to fail.
     - ``+fit_goal`` lowers the goal; ``make lr-profile`` runs the profile
       with a goal one cycle below the longest fit and requires it to
       fail on that check alone.
     - ``make lr-profile``.
     - passes (run 24)
   * - DR-72
     - minor
     - The ``tool:`` row of the derivative's mutant 23 quoted no line of
       the sign-off command.
     - The pending reason quotes the command's row and proof logs, and a
       run with ``patience = 8`` shows the same proof limits and result.
     - ``signoff run signoff/talca_ve_lr_patience.toml --only mutants``.
     - open, listed (run 24)
   * - DR-73
     - moderate
     - No derivative test fitted a batch of more than 256 gates to its
       last gate (the 511-gate case fitted three), and no core reset
       landed while the fit's gate counter was above 255.
     - Case ``gates_511`` fits 511 gates to gate 510, and the core reset
       run resets the core during the fit of gate 260 and replays the
       case.
     - Derivative's bench, core reset run; ``checks/test_lr_bench.py``.
     - passes (run 24)
   * - DR-74
     - minor
     - Release 1.4's sign-off run stopped twice on the machine (a full
       disk beside a CI run, then memory with four sign-off runs and CI)
       and was finished by name.
     - Release 1.5 is one ``make signoff`` from a clean clone with nothing
       beside it, its parallelism chosen from the memory and disk that it
       needs.
     - Run 27.
     - see run 27
   * - DR-75
     - moderate
     - The flow repairs hold in the functional mode only, so the
       derivative's scan shift hold was left to sign-off and patched by a
       routed ECO (DR-69).
     - The second low-power revision repairs scan shift hold at the fast
       corner after global routing, with both modes timed in one session
       (``flow/hold_both_modes.tcl``), before detailed routing.
     - Flow logs of the second revision; sign-off ``slack``, shift mode.
     - fixed (run 26)
   * - DR-76
     - moderate
     - In the second low-power revision the multipliers' arrays feed the
       gate accumulators without a register between, so the power
       breakdown gives them to the accumulators by connectivity: its
       multiplier units hold 6 cells. The glitch measure's per-unit rows
       and its 3% check against sign-off then compare near-zero
       multiplier figures across the three layouts.
     - The glitch measure prices the lanes' datapath (multipliers, gate
       accumulators and every cell into their registers) in every run,
       compares the lanes' units whole against sign-off, and fails when
       the datapath holds fewer cells than four multipliers need.
     - ``checks/test_glitch_power.py`` (a netlist without arrays fails);
       ``make power-gaps``.
     - fixed (run 26)
   * - DR-77
     - minor
     - Specification 17.1 gave the goal as about 20.25 mW, the base's
       figure by run 21's method (sign-off's total with the measured
       differences added), while the goal command compares the base's
       own delayed held-bus run, priced by the project's scripts.
     - Specification 17.1 states the goal only as a 15% saving against
       the base's routed netlist measured by the same run.
     - ``make power-gaps`` (goal report).
     - fixed (run 26)
   * - DR-78
     - minor
     - Specification 17.3 counted 168 fewer sinks on the free clock. The
       first revision's ``product_first`` tags are free-clock flops too,
       so the revision has 172 fewer.
     - Corrected to 172.
     - Flop counts of the flow's final report.
     - fixed (run 26)
   * - DR-79
     - minor
     - When the scan stitch's last clock chain has no flop with a reset,
       it takes one from the chain before, which lies beside its first
       flop, but appended it after its last, so the chain's last wire
       would cross the whole chain. Not met in any layout.
     - That chain runs the other way before the flop is appended.
     - The stitch log of every layout; ``make lp2-floorplan-check``
       (chain lengths).
     - fixed (run 26)
   * - DR-80
     - moderate
     - The simulator's path delays are inertial: a pulse narrower than a
       cell's delay does not pass it. The second revision sends the
       arrays' glitches straight into the accumulators' adders, where the
       base and the first revision stopped them at the product registers,
       so the measure may undercount it more than the others. The SDF's
       min values differ from its max values in only a third of the
       entries, so the min run is no second corner.
     - None: the simulator has no transport-delay mode. The run record
       and the README state it beside the figure.
     - Run 26 (not measured).
     - open, listed
   * - DR-81
     - minor
     - The delayed runs delay each clock domain's inputs by the midpoint
       of its clock latency. A register clocked later than that could take
       an input one cycle early and change the activity.
     - The delayed runs compare every result and register read with the
       testbench's expected values, which a shifted input would break.
     - Run 26 (24 results compared in every delayed run).
     - checked (run 26)
   * - DR-82
     - moderate
     - Setup repair after the clock tree hung the reset synchronizer's two
       flops back on ``rst_n`` beside the port buffer that the tree stage
       had inserted, and sign-off's electrical check failed:
       ``fail port_buffers: 1 ports meet logic with no buffer or pad
       between: rst_n``.
     - The second revision's hold-both stage gives every input port that
       meets logic a buffer again before detailed routing (``rst_n`` and
       ``scan_en``).
     - Sign-off ``electrical``.
     - fixed (run 26)
   * - DR-83
     - minor
     - With power priced in synthesis, the second revision's clock chain 5
       lay wholly over the fit engine's register file, whose flops have no
       reset, and the scan stitch stopped: ``scan chain 5 has no flop with
       a reset that is not a synchronizer``.
     - Such a chain takes the nearest flop fit to end it from the next
       chain (``g_lane[2].u_lane.step[1]`` from chain 6).
     - ``make lp2-scan-sim``; ``make lp2-floorplan-check``.
     - fixed (run 26)
   * - DR-84
     - moderate
     - Nothing checked that the ECO of the second revision with the rule
       off behaves as the second revision. Its lockstep comparison runs
       beside the ECO revision's RTL, and only the ECO bench's four-gate
       ``eco_rule_off`` case fits with ``CTRL.IMPROVE`` at 0. Control
       mutant 106, the base compare's borrow from bit 2 into bit 3 stuck
       at 0, survived the ECO bench on both ECO revisions.
     - A lockstep comparison of the second revision and its ECO under the
       second revision's bench, which writes ``CTRL`` = 1, comparing every
       port in every cycle but ``CTRL`` bit 1 on a read before the first
       ``CTRL`` write after a core reset (it resets to 1 in the ECO). The
       case ``rule_off_low_bits`` of ``tests/cases/lp2_eco`` fits nine
       gates with the rule off whose decisions compare costs that first
       differ at bits 0 to 3 or are equal.
     - ``make lp2-eco-rule-off-lockstep``; the ECO's bench, 20 of 20
       control mutants (run 28). The bench reads ``CTRL`` nowhere, so the
       comparison adds a thirteenth run of its own (``+ctrl_read_first``)
       that reads ``CTRL`` as each of its two cases starts, and both reads
       are excepted. ``checks/test_lockstep.py`` takes the exception out,
       and that run then fails at its first ``CTRL`` read, ahead of any
       write response. With bit 2 of the ECO's ``CTRL`` read data copying
       ``IMPROVE`` it fails there too.
     - fixed (run 28)
   * - DR-85
     - moderate
     - The scan shift check judged each chain's length and data only. With
       ``ctrl_q`` and ``improve_q`` swapped in a copy of the ECO's chain
       file it still passed, so a chain file that disagrees with the
       stitched netlist would reach test unseen.
     - The check first traces each listed flop's scan input back through
       buffers, inverters and delay cells to the flop listed before it or
       to the chain's scan input, and the scan output to the last flop.
     - Every ``*-scan-sim`` target; ``checks/test_scan_shift.py`` (swapped
       flops, broken trace). All nine routed netlists pass.
     - fixed (run 28)
   * - DR-86
     - minor
     - The routed shift-hold stage legalizes its delay cells without
       locking other cells. On a frozen layout a pad could move a clock
       buffer, which the frozen clock-tree check fails, or other cells,
       which count against the ECO's 300.
     - With ``ECO_FROZEN`` set, as for the ECO of the second revision, the
       stage locks every other cell around legalization. The released
       layouts do not set it and keep their sums.
     - A trial with the shift-hold margin at 0.1 ns: four delay cells,
       170 changed cells, sign-off ``frozen`` passes (run 28).
     - fixed (run 28)
   * - DR-87
     - minor
     - The plan estimated the damping loop at about 1.1 ns after the
       change, but the first trial kept 0.669 ns in the flow, 2.01 ns
       below the revision's, with an ``sg13g2_a21oi_1`` of 0.756 ns forming
       ``improved``. The promised timing of ``less1_q`` had no target, and
       section 17.7 did not say which damping bar applies.
     - Section 17.7 gives the trial's figures and the ECO revision's bar
       (not negative), in place of the second revision's 1.7 ns.
       ``checks/decision_ends.tcl`` times ``less1_q`` and the damping
       unit's clock-gate enables on sign-off's parasitics in ``make
       signoff``.
     - ``make lp2-eco-measure``, ``make lp2-eco-decision-ends`` (run 28).
     - checked (run 28)
   * - DR-88
     - minor
     - The ECO of the second revision was in no CI target, so an edit near
       a hunk of the ECO patch in the second revision's files would show
       only in ``make signoff``.
     - CI runs its configuration, bench and both lockstep comparisons,
       which apply the patch without fuzz.
     - ``make ci``.
     - fixed (run 28)
   * - DR-89
     - minor
     - The change script's log called four cells moved by legalization
       that the fanout repair had shifted by one to four sites beside a
       resized driver (``rebuffer5284``), and its comment said no base
       cell moves. The lockstep test's set-up runs ``make eco-src
       lp2-eco-src``, which empties a shared source folder when the
       revision's RTL is newer.
     - The log and comment name the fanout repair. ``make checks`` builds
       both source folders before the tests run, so the set-up's make
       finds nothing to do. The source copy in
       ``build/talca_ve_lp2_eco/src/tb``, which the review took for
       unused, is read by the unreset check and stays.
     - ``checks/eco_cells.py`` lists the four cells (run 28); ``make ci``.
     - fixed (run 28)
   * - DR-90
     - minor
     - The ECO revision's unit bench of the fit engine (``fit_unit.mk``)
       leaves the new ``improve`` input unconnected, so it reads 0 while
       the case script's model runs with the rule on: it fails on the ECO
       revision's own RTL (195 errors in 7 fits). No target runs it;
       ``eco-unit`` runs the damping unit's bench alone.
     - The ECO's unit bench patch drives ``improve`` from the plusarg
       ``+improve``, which the bench requires, and the case scripts run
       the model at the same value and write it at the head of the case
       file, which the bench compares. The RTL patch is unchanged, so the
       released layouts keep their sums.
     - ``make eco-fit-engine`` in ``make ci``: both ECO revisions at 0
       and 1, four fits each. ``checks/test_eco_fit_engine.py``: the rule
       margin halved to 2^12 fails on both revisions (6 errors in 4
       fits), and a case made for the other value fails.
     - passes (run 31)
   * - DR-91
     - serious
     - With 20 um lane gaps, lane 1's channel (50 um of rows) held only a
       VSS TopMetal1 strap and lane 2's only a VDD strap. The grid
       generator added a strap of the other net in each, and the VDD one
       ended on a Metal5 strap where two TopVia1 arrays overlapped: six
       cuts 0.42 x 0.68 um at (687.7 to 692.3, 937.5), rule TV1.a, and
       sign-off failed. No flow stage failed on the router's count.
     - A 35 um lane gap puts a VDD and a VSS strap in all four channels,
       so the generator adds none (specification section 18.3). The final
       stage fails on any DRC or antenna violation.
     - All 70 TopMetal1 straps of the layout run the core's full height;
       sign-off's DRC passes (run 33). The same layout at 20 um gaps now
       stops in the final stage: ``the final layout has 6 DRC and 0
       antenna violations`` (run 33).
     - fixed (run 33)
   * - DR-92
     - moderate
     - Section 18.4 budgeted 186 wires across the south band at the
       centre column's east edge. The routed layout has 431 there
       (the base 63), global routing 9,374 tracks over its adjusted
       capacity against the base's 2,043, because about 1,650 cells of
       the program ROM's decoder spill into the band under lanes 2 and 3.
       The ROM's paths set the revision's setup margin, +0.119 ns at
       sign-off against the base's +0.484 ns.
     - Section 18.4 now sets measured crossings beside the plan's bus
       counts. The released layout keeps its placement. An exclusive
       region for the ROM and its field and opcode registers north of
       the damping region (``rom_region_utilization``) was tried at
       global route and is what a respin would take.
     - Run 33: 393 nets across that cut, 9,453 tracks over at global
       route, setup +0.144 ns at sign-off. Run 35 (trial D, global route
       only): 5,739 tracks over, none in the band under lanes 2 and 3,
       setup +0.650 ns after repair against +0.249 ns, least SRAM clock
       lead 0.769 ns against 1.128 ns.
     - open weakness (fix tried at global route, run 35, not adopted)
   * - DR-93
     - moderate
     - The lane channel's sum (169 wires against 174 usable tracks) left
       no margin, ignored the supply stacks under the channel's two
       TopMetal1 straps (about 26 tracks per vertical layer), and named
       the read address and enable as outputs of the lane.
     - Section 18.4 counts 105 wires into the lane and 64 out, tracks net
       of the stacks (143 usable), and the routed nets of each channel.
     - Run 33: 105, 137, 198 and 111 nets cross the four channels at mid
       height, with detailed routing clean.
     - fixed (run 33)
   * - DR-94
     - moderate
     - The hold stage's relaxed guard compared the worst setup path
       alone, so other paths could fall below it unchecked, and nothing
       made the routed timing ECO close the setup that it left. The
       second low-power revision shares the stage.
     - The stage also fails on a loss of functional setup TNS of more
       than 5 ps, and the final stage fails on negative setup or hold.
       The second low-power revision's setup is positive there, so its
       layout is unchanged.
     - A hold run with a 3 ns shift margin (14,286 delay cells) fails:
       ``functional setup WNS went from 0.2849 to -0.0088 ns ... setup
       TNS went from 0.0000 to -0.0088 ns`` (run 33). Release 1.7 keeps
       the released layouts' sums (run 34).
     - fixed (run 33)
   * - DR-95
     - moderate
     - The damping target of 1.7 ns was not measured on sign-off's
       parasitics, and the first sign-off's failure was not listed.
     - ``make ar-measure`` times the loop on sign-off's parasitics and
       fails below 1.7 ns; it runs in ``make signoff``. The DRC failure
       was fixed (DR-91) rather than listed.
     - Run 33: +2.662 ns. ``checks/test_measure.py`` shows the bound
       failing.
     - fixed (run 33)
   * - DR-96
     - minor
     - Section 18.3 said the lane logic filled the 70 um channel to about
       half. It fills 62% to 64%.
     - Section 18.3 gives the measured fill, and ``make ar-areas``
       reports every region's density beside the base's.
     - Run 33.
     - fixed (run 33)
   * - DR-97
     - minor
     - Section 18.5 gave the column's middle as 1,324.32 um, the farthest
       east pin as 134 um beyond the column, no figure for the west pins,
       and did not say that two sample pins lie over lane 1's SRAM.
     - Section 18.5 gives the floorplan's middle (1,323.99 um), the pins
       beyond each edge (54 west up to 148 um, 32 east up to 149 um) and
       the two sample pins.
     - Pin places of run 33.
     - fixed (run 33)
   * - DR-98
     - minor
     - Section 18 cited trials and records that did not match: two trials
       where three were run, the base's congestion placed in the south
       band where run record 02 places it in the column, and the rows'
       and the SRAMs' areas confused.
     - Section 18.3 lists the three trials and the chosen gap,
       section 18.4 drops the wrong reference, and section 18.2 gives the
       rows' area of the final floorplan (1,335,199 um2).
     - Run records 32 and 33.
     - fixed (run 33)
   * - DR-99
     - minor
     - Section 18.7 said the TopMetal1 pairs carry the same current per
       column. With 35 pairs against the base's 41.5 each carries about
       19% more.
     - Section 18.7 states the per-pair current, and run record 33 the
       measured drop.
     - Sign-off's IR check (run 33).
     - fixed (run 33)
   * - DR-100
     - minor
     - Section 18 did not say that its die limit replaces the 3:1 strip
       and the 54% starting utilization of section 9.1.
     - Section 18.1 says so, with the reason. The floorplan check and the
       measurement take the revision's utilization (63% to 71% placed,
       63.4% at the floorplan).
     - ``make ar-floorplan-check`` and ``make ar-measure`` (run 33).
     - fixed (run 33)
   * - DR-101
     - minor
     - The first full layout's clock skew was 0.302 ns at sign-off
       against the base's 0.212 ns, and its tree was built of 1,258 cells,
       mostly inverters, where every other build had 920 to 1,025
       buffers. No setting explained it.
     - Section 18.8 and run record 33 give the measured skew and lead.
       The final layout's tree is 1,061 buffers, as the base's. Trial
       B's tree stage, rebuilt from its make rule, gives the same 1,258
       cells byte for byte. The base's flow names no cells for the tree,
       so the tree builder may take the libraries' inverters. Every
       buffer-only build logs the builder's own choice of buffer
       families, and trial B's log has no such line. Why it was not made at
       20 um lanes is in no log, and a cell list for the tree was not
       tried.
     - Run 33, run 36.
     - open weakness (the tree's form, whose inverters come from the
       builder's own cell choice)
   * - DR-102
     - moderate
     - The first run of the area-recovered base's ECO kept +0.905 ns on
       the damping loop at sign-off against the plan's +1.05 ns, and no
       check held the target. Its worst path ran through an added
       ``sg13g2_a22oi_1`` (0.621 ns, no larger size in the kit) that
       drove the loop's next gate 97 um away and the compare select
       170 um west.
     - The change stage draws the loop's added cells toward their pins
       and gives off-loop pins a buffer beside their driver, each kept
       only where the loop gains, before the loop sizing (section 19.5).
       ``make ar-eco-measure`` fails below 1.05 ns.
     - Run 37: +1.162 ns at sign-off, 202 changed cells.
     - fixed (run 37)
   * - DR-103
     - moderate
     - ``improve_q`` landed 230 um from its leaf's buffer. The frozen
       leaf's wire grew from 100 to 329 um, its slew from 0.074 to
       0.121 ns, and its seven base sinks got their clock 44 ps later at
       the slow corner, with no bound in the plan.
     - The change stage puts ``improve_q`` beside ``ctrl_q`` before
       legalizing, and section 19.3 bounds the sinks' shift at 10 ps,
       which ``make ar-eco-leaf`` checks on ``ctrl_q``'s leaf.
     - Run 37: the sinks 9.9 to 10.7 ps later at the slow corner. Run 40,
       on ``ctrl_q``'s leaf ``clknet_leaf_63_clk``: 4.7 to 5.1 ps at the
       slow corner, 2.1 to 2.6 ps at the fast corner in shift. The check
       fails on a bound of 4 ps.
     - fixed (run 40)
   * - DR-104
     - minor
     - ``ctrl_q``'s reset and scan enable nets held eight loads each, so
       joining ``improve_q`` took both past the fanout limit. Repair
       added buffers, resized ``rebuffer5938`` and moved twelve base pins
       behind the new buffers, which section 19 did not foresee.
     - Section 19.3 says what the repair adds, and sign-off times the
       reset's recovery and removal in both modes.
     - Run 37: three fanout buffers and one resize among the 202 changed
       cells, sign-off's slack group passes.
     - fixed (run 37)
   * - DR-105
     - minor
     - Section 19 put the ROM bit's cells 1,200 um east of the column
       (they lie about 660 um east of it), cited section 12.5 for
       ``CTRL``'s reset value (it is section 12.4) and named a make
       target that did not exist.
     - Figures and citation corrected, ``make ar-eco-places`` added.
     - Run 37, ``make ar-eco-places``.
     - fixed (run 37)
   * - DR-106
     - minor
     - The integration notes still said that the area-recovered base's
       ECO was not made, and gave no figures for a chip that takes it.
     - Integration notes section 13 gives the ECO's views and figures.
     - Run 37.
     - fixed (run 37)
   * - DR-107
     - minor
     - The change stage printed the count of moved base cells and went
       on whatever it was, so a moved cell would show only at sign-off.
     - The stage fails when more base cells move than the configuration
       allows (none for the area-recovered base's ECO). The netlist
       change's own count of undecided nets is not checked by the
       stage, and the equivalence proof covers the result.
     - Run 37: a copy of the second low-power ECO's change, which moves
       four base cells, stopped with the bound at 0.
     - fixed (run 37)
   * - DR-108
     - major
     - With ``clk`` slower than about 13.4 ns against a 20 ns ``pclk``, the
       bridge could raise its request before the ``csr``'s first edge out
       of a core reset. The ``csr`` took it for a request left from before
       the reset, never answered it, and the APB slave hung until
       ``presetn``.
     - The ``csr``'s acknowledge resets to 1 and falls once the request is
       seen low, and the bridge raises a request only while the
       acknowledge is low (section 6.2). The first access after a core
       reset then takes longer, and the interface reference, section 4.1,
       gives the new answer bound.
     - ``apb_reset_tb``, release group: 4,480 accesses in the first
       ``pclk`` cycles after the release, ``clk`` from 8.47 to 100 ns.
       It fails on the RTL before the fix.
     - passes (run 39)
   * - DR-109
     - moderate
     - The bridge's asynchronous ``rst_n`` sense reached the request,
       state, flag, error and read data flops through different logic,
       so a reset that fell at the edge ending a setup phase could leave
       the request high with the state in ``WAIT``, and every later
       access hung.
     - One ``pclk`` register samples the sense and every decision is
       taken from it, the request is high exactly in ``REQUEST``, and
       the sense clears the request flop at once. The copy taken at the
       edge that raises ``apb_pready`` fails the access through the
       outputs, so the SLVERR window still ends at that edge (section
       6.3).
     - ``apb_reset_tb``, edge group: the fall 10 ps before the edge that
       ends the setup phase and before the edge that raises
       ``apb_pready``, with the request and state flops forced to both
       split resolutions. ``apb_csr_tb`` with simulator seeds 1 to 40.
     - passes (run 39)
   * - DR-110
     - moderate
     - The hand-off SDC views of both modes sourced the project's
       ``constraints/common.sdc`` and the sign-off installation's helper,
       and the functional view let ``CORE_PERIOD`` from the environment
       replace the core period, so the chip could not read them.
     - A session on each layout writes every constraint of a mode out,
       with the reference register of the port budgets named
       (integration notes, section 1).
     - ``make views``: each view is read from its own folder with
       ``CORE_PERIOD`` set to 1.0 and must give the slacks of the
       project's constraints (``checks/mode_view.py``). The old views
       fail it.
     - passes (run 39)
   * - DR-111
     - minor
     - In the ECO change stage the fanout repair of base nets made room
       for its buffers by shifting base cells, three of them by up to
       3.8 um on a new area-recovered layout, where no base cell may
       move. Base names that the netlist change gave to gates of another
       function were also held as base cells, off the site grid.
     - Base cells are locked through the repair, and a base name that
       the netlist change places again is legalized as a new cell and
       counted as moved.
     - Run 39: the second low-power and area-recovered ECOs move no base
       cell, and the ECO revision's two such names are counted.
     - fixed (run 39)
   * - DR-112
     - minor
     - On a new second low-power layout, and then on the final
       area-recovered one, ``ctrl_q``'s clock leaf already drove the
       fanout limit of 8, so ``improve_q`` on that leaf broke the limit
       and the ECO stage stopped.
     - Every revision's tree leaves ``ctrl_q``'s leaf at least one pin
       below the limit (specification, section 9.4). The change stage
       stops on a full leaf, and each ECO's leaf check
       (``checks/eco_leaf.py``) fails where the new flop is on another
       leaf or the leaf drives more than 8 pins.
     - Run 40: the area-recovered base's tree moves one sink off
       ``clknet_leaf_63_clk``, and ``improve_q`` joins it at 8 pins. The
       leaf check fails on release 1.9's area-recovered ECO, whose flop
       took ``clknet_leaf_35_clk``, and the change stage stops on a base
       whose leaf was filled again; all four ECOs pass.
     - fixed (run 40)
   * - DR-113
     - moderate
     - The tree stage leaves room on ``ctrl_q``'s leaf by moving one
       sink to the nearest leaf buffer with room, by distance alone. In
       the area-recovered base of release 1.10 that leaf,
       ``clknet_leaf_10_clk``, 167.6 um away, also clocks a clock gate
       and lies a level up the tree, so ``u_frontend.gate_index[4]`` gets
       its clock at 1.52 ns at the slow corner against 1.78 to 2.09 ns
       for every other ``clk`` register. The skew on ``clk`` rises from
       0.280 to 0.540 ns, and the flop's clock slew is 133 ps at the
       typical corner against the limit of 150 ps. The layout holds
       1,396 hold buffers against release 1.9's 562: 833 come from the
       routed timing stage's 0.1 ns margin at lane 0's SRAM inputs, and
       2 lie in the moved flop's fanout cone.
     - A choice that weighs the leaf's arrival, a sibling of
       ``ctrl_q``'s leaf first, is not made in release 1.10.
     - Run 40: sign-off's clocks, timing and electrical checks pass
       (+0.393 ns setup, +0.054 ns hold).
     - open
