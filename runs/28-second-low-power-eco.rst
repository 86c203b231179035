===================================================================
Run 28: improvement rule as an ECO on the second low-power revision
===================================================================

``talca_ve_lp2_eco`` is the improvement rule of specification section 12
made as a functional ECO on the routed database of ``talca_ve_lp2``
(specification 17.7). The RTL change is the ECO revision's patch, applied
without fuzz to a flat copy of the revision's sources. The change script
is the ECO revision's (``flow/eco_function.tcl``), started from the
revision's last routed checkpoint before its finish (``eco_shift.odb``),
and followed by the revision's shift-hold stage and finish. The figures
below come from commit d3769a3's layout, which later commits up to the
release leave unchanged (final DEF ``acd14614``, GDS ``8521138e``).

1. Plan and review
==================

Section 17.7 was written before the change and read, with the plan's
make targets, scripts and the first trial layout, by a reviewer who had
no part in them. The findings are DR-84 to DR-89 of the design review,
and the ECO's bench runs gave DR-90:

=======  ========  ========================================================
Finding  Severity  Outcome
=======  ========  ========================================================
DR-84    moderate  Rule off against the second revision unchecked: new
                   lockstep pair and bench case, control mutants 20 of 20
DR-85    moderate  Scan check passed a chain file with two flops swapped:
                   order check added, all nine netlists pass
DR-86    minor     Shift-hold stage could move frozen cells: locked on a
                   frozen layout, trial below
DR-87    minor     Damping estimate 1.1 ns against 0.669 ns in the trial,
                   ``less1_q`` untimed: figures in 17.7 and section 4
DR-88    minor     Not in CI: configuration, bench and both lockstep
                   comparisons added
DR-89    minor     Log label and a test set-up that runs make
DR-90    minor     The ECO revision's fit-engine unit bench leaves
                   ``improve`` unconnected and fails on its own RTL (open)
=======  ========  ========================================================

The reviewer also checked, with no fault found, the rule's compare
against T + 2^13 < S on 200,621 encodings (zero, 2^13 and either side,
equal costs, the smallest normal cost, infinity, the canonical NaN and
the top of the range), the set-type ``improve_q`` on ``ctrl_q``'s reset,
clock and scan enable nets, its shift hold (+0.234 ns at the fast corner),
and ``CTRL.IMPROVE`` written during a fit (``eco_switch_fit``). A write in
the very cycle of a decision where the two rules disagree stays
unexercised at the top level, as DR-22 records.

2. Change
=========

Synthesis of the patched sources with the revision's settings gave
35,407 cells and 4,418 registers (the revision 35,079 and 4,417). The
change script loaded the target netlist into the routed database, which
changed the pins of 277 nets, and joined ``improve_q`` to ``ctrl_q``'s
clock leaf ``clknet_leaf_39_clk``, reset net and scan enable net:

.. code-block:: text

   ECO netlist: 277 nets with other pins
   improve_q/CLK moved from clknet_leaf_20_clk to clknet_leaf_39_clk
   Nets over the fanout limit: 2
   New cells: 162, 150 of them in the damping region
   Base cells off their places: 4
   ECO routed: 0 DRC violations, 0 antenna violations, 0 wiring faults
   ECO limits: 0 slew, capacitance or fanout violations
   Shift hold ECO: 0 scan input paths below 0.050 ns

``checks/eco_cells.py`` counts the change against the revision's final
DEF, fill left out:

=========  =====  ==========================================================
Kind       Cells  Which
=========  =====  ==========================================================
Added      162    The rule's compare and selects, ``improve_q``, its read
                  data, two buffers on base nets past the fanout limit
Moved      4      ``rebuffer5284``, and ``_34019_``, ``_34080_``,
                  ``_34085_`` shifted by one to four sites beside it
Resized    1      ``rebuffer5284``, ``sg13g2_buf_1`` to ``sg13g2_buf_2``
Removed    3      ``_34440_``, ``_61159_``, ``_61357_``
Changed    166    Added, moved or resized, against the limit of 300
=========  =====  ==========================================================

The fanout repair resized the driver of one overloaded net and shifted
its neighbours while legalizing it. Every other base cell was locked
while the new cells were legalized. ``improve_q`` follows ``ctrl_q`` in
scan chain 1, which has 622 flops.

``runs/talca_ve_lp2_eco_cells.png`` shows the die with the added cells
in red and the moved and resized ones in orange, each drawn at least
12 um wide, and ``runs/talca_ve_lp2_eco_routed.png`` the routed layout.
The added cells lie in the damping region and beside the csr, the
compare unit and the program ROM.

A trial checked the shift-hold stage's lock (DR-86). With the stage's
margin raised from 0.05 to 0.1 ns on a copy of the ECO's database, it
padded four scan input paths with delay cells, the count rose to 170
changed cells with no further moved cell, and sign-off's ``frozen`` check
passed (``signoff run ... -D build=TRIAL --only frozen``). The same trial
without the lock also moved no cell, so the lock guards a case that this
layout did not meet.

3. Function
===========

========================================  ===================================================
Check                                     Result
========================================  ===================================================
Sign-off bench, ECO revision's twelve     16 of 16, fit 3,876 cycles, no sample dropped
runs with the new case in run 2
Coverage                                  lines 99.8%, branches 99.4%
Mutants                                   26 of 30 (bar 85%), control 20 of 20 (bar 70%)
Gate-level runs of the routed netlist     24 of 24
Equivalence, routed netlist to the        proven (``make lp2-eco-equivalence``)
patched RTL
Lockstep against the ECO revision's RTL   12 of 12 runs agree, 1,361,809 clk and 576,728
(``make lp2-eco-lockstep``)               pclk cycles
Lockstep against the second revision      12 of 12 runs agree, 1,118,780 clk and 473,805
with the rule off                         pclk cycles, 21 CTRL write responses excepted
                                          (``make lp2-eco-rule-off-lockstep``)
Scan shift with chain order               8 chains, 4,418 flops
Four-state runs, RTL and netlist          pass
Unreset ``op_q``                          pass
========================================  ===================================================

The lockstep comparisons were seen to fail on injected faults. Against
the ECO revision's RTL: 12 of 12 runs with the rule's margin halved, 3 of
12 (runs 2 to 4, the only ones that fit with ``IMPROVE`` at 0) with the
damping unit taking the rule's decision whatever ``IMPROVE`` holds, and
12 of 12 with ``improve_q`` reset to 0. Against the second revision with
the rule off: 12 of 12 runs with the rule's decision taken and 12 of 12
with the base compare inverted. The ECO bench's runs fit with
``IMPROVE`` at 1 in runs 1 and 5 to 12 and with 0 in runs 2 to 4. The
second revision's bench never reads ``CTRL``, so the excepted bit was met
only in the response to the first ``CTRL`` write after each core reset,
which returns the register's old value.

The remaining mutant survivors are the base's four (an idle SRAM read,
``fit_start`` inverted while idle, ``op_q`` unreset, for which ``make
lp2-eco-unreset`` stands in, and the LAMBDA ceiling). Control mutant 106,
the base compare's borrow from bit 2 into bit 3 stuck at 0, which
survives the ECO revision's own bench, is caught by the case
``rule_off_low_bits``.

4. Sign-off
===========

``make record-lp2-eco`` ran the sign-off command once on the layout with
``--record``, and the project's own scripts followed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 202 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  power        4 of 4 items passed, 425 s
   PASS  drc          3 of 3 items passed, 1297 s
   SIGNOFF PASS talca_ve_lp2_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check reports no change of ports, pins, pin order, outline or
clock tree against the revision's final DEF, ``improve_q`` being the one
allowed new sink. The figures beside the revision's (run 26):

=====================================  ==============  ==============
Figure                                 Second rev.     With the rule
=====================================  ==============  ==============
Setup slack, slow corner (ns)          +0.244          +0.244
Hold slack, both modes, fast (ns)      +0.040          +0.039
Damping loop, slow, sign-off RC (ns)   +2.702          +0.695
``less1_q``, slow, sign-off RC (ns)    +1.807          +0.971
Damping unit's gate enables (ns)       +4.414          +2.393
Sign-off's power (mW)                  13.459          14.186
IR drop, VDD (%)                       0.048           0.048
Cell area (um2)                        613,149         614,653
=====================================  ==============  ==============

The damping loop's worst path runs from ``trial_cost_q[15]`` through the
rule's carry-save layer and prefix tree to ``_32743__eco10378``
(``sg13g2_a21oi_1``, 0.760 ns), which forms the rule's decision and also
drives the compare unit's select, then through the select of ``accept``
and ``eco10373`` (``sg13g2_inv_1``, 0.382 ns) into the decision's fanout,
where the revision drove it from an ``sg13g2_inv_4`` in 0.131 ns. From
``_35151_`` on, the path is the revision's. The loop keeps 0.695 ns, above
the 0.5 ns below which a figure is traced, and the bar of an ECO revision
is met, so no cell was resized for it. Upsizing those two cells would win
back part of the 2.007 ns, at the cost of more moved neighbours in the
damping region. ``less1_q`` loses 0.836 ns because the new select sits in
front of it on the base compare's path from the operand registers; the
rule's own path into it keeps 3.227 ns.

Sign-off's power is priced on the ECO bench's workload, in which every
``CTRL`` write keeps ``IMPROVE`` at 1. The fit engine draws 3.209 mW
against the revision's 2.102 mW, because most fits of noisy gates now run
all ten iterations (section 12.3), and the lanes and front end together
draw 0.44 mW less on that bench's workload (``runs/talca_ve_lp2_eco_power.rpt``).

5. Power with glitches and the bus held
=======================================

``make power-gaps-lp2-eco`` ran the four workload runs of the ECO's
routed netlist (zero delay with the bus random and held, and the held bus
with the SDF's max and min values at the typical corner) and priced them
as for the revision (run 26). The power bench is the base's, which writes
``CTRL`` = 1, so the rule is off in these runs. The pricing first
stopped, because it holds the zero-delay run to sign-off's figure of the
same layout within 3%, and the ECO's sign-off had priced its own bench's
workload, with the rule on: the lanes read 6.252 mW against 5.881 mW.
Sign-off's power group was therefore run once more on the ECO's layout
under the revision's bench (``signoff/talca_ve_lp2_eco_rule_off.toml``,
``--only power``), which gave 13.469 mW (``runs/talca_ve_lp2_eco_rule_off_power.rpt``),
and the runs were priced against it. The base's and the revision's runs
were those of run 26, whose layouts keep their sums, and were not run
again (``make -o``). Figures are in mW, no goal applies:

================================  ========  ========  ========
Figure                            Base      Second    With the
                                            rev.      rule
================================  ========  ========  ========
Sign-off, workload with rule off  18.108    13.459    13.469
Zero delay, bus held              17.927    13.301    13.311
SDF max, bus held                 23.809    20.326    20.336
SDF min, bus held                 23.930    20.532    20.543
Saving against the base, SDF max            14.6%     14.6%
Lanes' datapath glitch, SDF max   5.203     6.306     6.306
================================  ========  ========  ========

With the rule off the change costs 0.010 mW, the leakage and clock load
of its 166 cells, and the lanes are unchanged to the last toggle. The
rule's own cost is the fit engine's extra iterations on noisy gates,
which sign-off's figure on the ECO bench shows (14.186 mW, section 4).

6. Views
========

``make views`` wrote the ECO's views, each corner's Liberty and SPEF in
a session of its own. The three timing views have 191 pins and 319 arcs
each, and every delay arc is faster at the fast corner than at the
typical, and there faster than at the slow (436 delay tables compared).
The abstract equals the second revision's in size, pins, pin shapes,
obstructions by layer and the antenna figures of all 193 pins
(``checks/lef_compare.py``), so a chip built with the revision keeps its
floorplan and antenna check.

7. Not checked
==============

* The first low-power revision has no ECO, and its ``less1_q`` path with
  the rule is not timed (integration notes, section 12).
* The fit-engine unit bench of the ECO revision was run on scratch copies
  only (DR-90).
* A ``CTRL`` read before the first ``CTRL`` write is never made by the
  second revision's bench, so that side of the rule-off comparison's
  exception is not exercised.
