==================================================================
Run 37: improvement rule as an ECO on the area-recovered base
==================================================================

``talca_ve_ar_eco`` is the improvement rule of specification section 12
made as a functional ECO on the routed database of ``talca_ve_ar`` as
released in 1.7 (specification section 19). The area-recovered base takes
the base's RTL and netlist, so the change takes the ECO revision's patched
RTL, netlist, testbench, model and cases unchanged. The change script is
the ECO revision's (``flow/eco_function.tcl``), started from the
revision's last routed checkpoint before its finish (``eco_shift.odb``),
with the loop refinement of ``flow/eco_place_refine.tcl`` and the loop
sizing of ``flow/eco_size_loop.tcl``, and followed by the revision's
shift-hold stage and finish. The figures below come from commit
db06272's layout (final DEF ``3e920826``, GDS ``2b5ec589``), made by
``make ar-eco-route`` and signed off by ``make record-ar-eco``.

1. Plan and review
==================

Section 19 was written from the revision's routed database before the
change, and read with the plan's make targets, scripts and a first run
of the change stage by a reviewer who had no part in them. The findings
are DR-102 to DR-107 of the design review:

=======  ========  ========================================================
Finding  Severity  Outcome
=======  ========  ========================================================
DR-102   moderate  Loop +0.905 ns against the plan's +1.05 ns in the first
                   run, unchecked: loop cells drawn to their pins, two
                   off-loop buffers, target checked, +1.162 ns
DR-103   moderate  New flop 230 um from its leaf buffer, leaf's sinks
                   44 ps later: flop beside ``ctrl_q``, 10.7 ps later
                   against a 10 ps bound (missed by 0.7 ps)
DR-104   minor     Reset and scan enable nets past the fanout limit, three
                   buffers and a resize unplanned: section 19.3 says so
DR-105   minor     Section 19 figures and citation wrong, make target
                   missing: corrected, ``make ar-eco-places`` added
DR-106   minor     Integration notes still said the ECO was not made:
                   section 13 gives the ECO's figures
DR-107   minor     Change stage went on with moved base cells: bound
                   added and seen to fail
=======  ========  ========================================================

The reviewer also checked, with no fault found, the cell count and the
SRAMs' places, the frozen check, the chain position of ``improve_q``, the
room in the damping region (27,047 um2 free), setup and hold in both
modes, the ROM band's routing and the reset domain of ``improve_q``.

2. Change
=========

The change script loaded the target netlist into the routed database and
joined ``improve_q`` to ``ctrl_q``'s clock leaf, reset net and scan enable
net. The loop refinement then put ``improve_q`` beside ``ctrl_q``, drew
five added cells of the loop's worst path toward their pins and buffered
the off-loop loads of two of them, each move kept only where the loop's
slack on placed wires rose. After routing, the loop sizing upsized four
added cells:

.. code-block:: text

   ECO netlist: 335 nets with other pins
   improve_q/CLK moved from clknet_leaf_129_clk to clknet_leaf_97_clk
   Nets over the fanout limit: 3
   New cells: 199, 170 of them in the damping region
   Place refine: improve_q 31.32 um from ctrl_q
   Place refine: 5 moves and 2 buffers kept, loop slack 1.462 to 1.847 ns on placed wires
   Base cells off their places: 0
   ECO routed: 0 DRC violations, 0 antenna violations, 0 wiring faults
   Loop sizing: 4 added cells resized, loop slack 0.847 to 1.105 ns on the routed extraction
   ECO sized: 0 DRC violations, 0 antenna violations, 0 wiring faults
   ECO limits: 0 slew, capacitance or fanout violations
   Shift hold ECO: 0 scan input paths below 0.050 ns

``make ar-eco-places`` counts the change against the revision's final
DEF, fill left out, and gives the cell density of each place before and
after (cell area over the window's area):

=================  =====  =======  =======  ==========  ==========
Place              Added  Resized  Removed  Before (%)  After (%)
=================  =====  =======  =======  ==========  ==========
Damping region     172    0        0        55.39       57.90
Compare select     18     0        4        63.94       65.55
``CTRL``, south    7      1        0        50.88       51.12
band
ROM field bit      2      0        0        39.55       39.77
Elsewhere          2      0        2        n/a         n/a
=================  =====  =======  =======  ==========  ==========

That is 201 cells added, one resized (``rebuffer5938``, a buffer on
``ctrl_q``'s reset net), none moved and six removed, 202 changed cells
against the limit of 300. The eight SRAMs keep their masters, places and
orientations (``--fixed``). The added cells are the rule's carry-save
layer, prefix tree and selects in the damping region, the select in
front of ``u_convert.less1_q`` west of it, ``improve_q`` and its read
data in the south band under lane 1, two gates of the changed ROM bit
into ``fields_q[0]`` in the south band under lane 3, two loop buffers,
and three buffers on base nets that the new pins took past the fanout
limit (``ctrl_q``'s reset and scan enable, and one net that a new gate
loads). ``runs/talca_ve_ar_eco_cells.png`` shows the die with the added
cells in red and the resized one in orange, each drawn at least 12 um
wide, and ``runs/talca_ve_ar_eco_routed.png`` the routed layout.
``improve_q`` follows ``ctrl_q`` in scan chain 0, which has 670 flops.

A fresh global route of each final placement with the revision's settings
(``make ar-eco-congestion``, ``flow/eco_congestion.tcl``) compares the
congestion around the change like with like. It is not the router's state
before detailed routing, so it does not compare with run 33's 9,453
tracks:

==================  ===================  ===================
Area                Revision, edges /    ECO, edges /
                    tracks over          tracks over
==================  ===================  ===================
Whole die           4,348 / 10,005       4,368 / 10,115
Damping region      299 / 461            293 / 470
Compare select      10 / 12              10 / 11
``CTRL``, south     1 / 1                0 / 0
band
ROM field bit       1 / 1                0 / 0
South band          1,340 / 4,146        1,336 / 4,161
==================  ===================  ===================

The change adds 110 tracks over across the die, nine of them in the
damping region and 15 in the south band, and none at the ROM bit or the
csr (``runs/talca_ve_ar_eco_congestion.png``). Detailed routing of the
change ended without a violation.

3. Damping loop
===============

The first run of the change stage, with the added cells where the
netlist change put them and sized on the loop as in the second
low-power ECO, kept +0.828 ns in the flow and +0.905 ns on sign-off's
parasitics, short of the plan's +1.05 ns (DR-102). That run was made from
the ECO's make section and sign-off configuration before the refinement
was written, in a working tree that was not committed as such, and its
sign-off passed every check but the record (200 changed cells, setup
+0.140 ns, hold +0.110 ns). Its worst path ran
through ``_31736__eco16562`` (``sg13g2_a22oi_1``, 0.621 ns), which drove
both the loop's next gate 97 um away and the compare select 170 um west.
The kit has no larger ``a22oi``, so sizing could not help there. The
refinement moved that cell toward its pins and gave the compare select's
pin a buffer of its own beside it, and did the same for ``eco16548``'s
four off-loop pins.

====================================  ===========  ===========  ===========
Figure, slow corner                   Revision     First run    Release
====================================  ===========  ===========  ===========
Damping loop, flow (ns)               n/a          +0.828       +1.071
Damping loop, sign-off RC (ns)        +2.662       +0.905       +1.162
``less1_q``, sign-off RC (ns)         +0.966       n/a          +0.738
Rule's path into ``less1_q`` (ns)     none         n/a          +2.979
Damping unit's gate enables (ns)      +3.518       n/a          +2.159
Changed cells                         n/a          200          202
====================================  ===========  ===========  ===========

The loop keeps +1.162 ns on sign-off's parasitics (``make
ar-eco-measure``, which now fails below the ECO's target of 1.05 ns),
1.500 ns less than the revision. ``less1_q`` loses 0.228 ns because the
new select sits in front of it on the base compare's path, as in the
other ECOs.

4. Sign-off
===========

``make record-ar-eco`` ran the sign-off command once on the layout with
``--record``, and the project's own scripts followed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 194 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  power        4 of 4 items passed, 420 s
   PASS  drc          3 of 3 items passed, 1252 s
   SIGNOFF PASS talca_ve_ar_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check reports no change of ports, pins, pin order, outline or
clock tree against the revision's final DEF, ``improve_q`` being the one
allowed new sink. The figures beside the revision's (run 33):

=====================================  ==============  ==============
Figure                                 Revision        With the rule
=====================================  ==============  ==============
Setup slack, slow corner (ns)          +0.144          +0.140
Hold slack, functional, fast (ns)      +0.118          +0.118
Hold slack, scan shift, fast (ns)      +0.110          +0.110
Clock skew, ``clk`` (ns)               0.262           0.260
IR drop, VDD (%)                       0.038           0.038
Sign-off's power (mW)                  18.873          19.622
Cell area (um2)                        644,749         646,505
Placed cells                           40,723          40,918
Die (um2)                              2,793,309       2,793,309
=====================================  ==============  ==============

The worst setup paths at the slow corner remain the revision's ROM paths
from the sequencer's iteration count, 1 to 17 ps lower:

===================================  ==================================  ========  ========
Start                                End                                 Revision  ECO
===================================  ==================================  ========  ========
``u_sequencer.iteration_q[1]``       ``u_sequencer.fields_q[37]``        +0.144    +0.140
``u_sequencer.iteration_q[1]``       ``u_sequencer.fields_q[32]``        +0.160    +0.157
``u_sequencer.iteration_q[1]``       ``u_sequencer.fields_q[33]``        +0.177    +0.160
``u_sequencer.iteration_q[1]``       ``u_sequencer.op_q[0]``             +0.164    +0.163
===================================  ==================================  ========  ========

The changed ROM bit's path into ``fields_q[0]`` is not among the five
worst of its group, and the reviewer timed it at +1.300 ns on the first
run's parasitics.

``make ar-eco-leaf`` times ``ctrl_q``'s clock leaf on both runs'
parasitics. With ``improve_q`` 31 um from ``ctrl_q`` the leaf's seven
base sinks arrive 9.9 to 10.7 ps later at the slow corner in functional
mode (slew 0.074 to 0.082 ns) and 3.8 to 4.5 ps later at the fast corner
in scan shift, against about 44 ps in the first run. The plan's bound of
10 ps is missed by 0.7 ps at the slow corner. The flop's clock pin and
its 31 um of wire load the leaf's buffer, and the share of each was not
measured. Sign-off's clock checks pass.

Sign-off's power is priced on the ECO bench's workload, in which
``IMPROVE`` stays 1, so most fits of noisy gates run all ten iterations
(section 12.3). With the rule off, under the base's bench (``make
ar-eco-rule-off-power``), the same layout draws 18.883 mW against the
revision's 18.873 mW under the same bench, so the rule's cells cost
0.010 mW when idle. With the rule on it draws 19.622 mW. Both are
reported with no goal.

5. Function
===========

========================================  ===================================================
Check                                     Result
========================================  ===================================================
Sign-off bench, ECO revision's twelve     16 of 16, fit 3,876 cycles, no sample dropped
runs
Coverage                                  lines 99.8%, branches 99.4%
Mutants                                   86.7% (bar 85%), control 95.0% (bar 70%)
Gate-level runs of the routed netlist     24 of 24
Equivalence, routed netlist to the        proven (``make ar-eco-equivalence``)
patched RTL
Scan shift with chain order               8 chains, 4,755 flops
Four-state runs of the netlist            pass
Unreset ``op_q``                          pass
Abstract against the revision's           equal, LEF byte for byte (``make views``)
========================================  ===================================================

The RTL is the ECO revision's, so its lockstep comparisons and fit-engine
bench (runs 28 and 31) hold for this layout's RTL and were not run again
for it.

6. Checks seen to fail
======================

``checks/eco_cells.py --fixed`` fails on a moved SRAM, a removed SRAM
and a pattern that matches no cell (``checks/test_eco_cells.py``). The
change stage's bound on moved base cells stopped a copy of the second
low-power ECO's change, which moves four base cells:

.. code-block:: text

   Base cells off their places: 4
   Error: eco_function.tcl, 165 the ECO moved 4 base cells, more than 0

``checks/leaf_arrival.tcl`` fails on a leaf that the layout does not
hold, ``checks/eco_places.py`` and ``checks/congestion_windows.py`` on
their tests' bad inputs. The change stage rebuilt twice into scratch
folders and into the build folder wrote the same ``eco.def``.

7. Not checked
==============

The congestion figures come from a fresh global route of each final
placement, not from detailed routing's own use of the tracks. The leaf's
wire length was not measured. No power split between the rule's cells
and the rest was made.
