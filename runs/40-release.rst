=====================================================
Run 40: room on ctrl_q's leaf and release 1.10
=====================================================

Release 1.10 is commit 6dbef5e. Every revision's clock tree now leaves
``ctrl_q``'s clock leaf at least one pin below the fanout limit, so that
each ECO's new flop joins that leaf, as the requirements' functional ECO
asks. In release 1.9 the area-recovered ECO had put ``improve_q`` on
another leaf. A clean clone of 6dbef5e, with an empty build folder and
nothing else on the machine, ran ``make release THREADS=4`` once, from
15:54:00 to 18:17:22: 143 minutes 22 seconds, exit status 0. The run rebuilt all eleven
configurations from synthesis to GDS, views and pictures, ran the
sign-off command on each, two at a time, and then the project's own
scripts on each layout.

1. Room on the leaf
===================

On release 1.9's area-recovered base the tree builder had filled
``ctrl_q``'s leaf, ``clknet_leaf_63_clk``, to 8 pins, and the change
stage then gave ``improve_q`` the nearest leaf with room,
``clknet_leaf_35_clk``, 68.9 um from ``ctrl_q``. The clock tree stage
(``flow/cts.tcl``) now checks that leaf once the SRAM clocks are hung
and before timing repair. Where it drives 8 pins, the leaf's register
sink that lies nearest another leaf buffer of ``clk`` with room moves to
that leaf; leaves that feed tree buffers are passed over. The register
is named by ``eco_leaf_register`` in ``flow/settings.tcl``, and the rule
runs in every revision:

======================  ======================  ==========================================
Configuration           ``ctrl_q``'s leaf       Tree stage
======================  ======================  ==========================================
Base, spare base        ``clknet_leaf_64_clk``  6 pins, nothing moved
133 MHz grade           ``clknet_leaf_31_clk``  ``u_frontend.shot_count[0]`` moved to
                                                ``clknet_leaf_33_clk``, 48.6 um from its
                                                buffer; 7 pins
Low-power revision      ``clknet_leaf_71_clk``  6 pins, nothing moved
Long-range derivative   ``clknet_leaf_84_clk``  5 pins, nothing moved
Second low-power        ``clknet_leaf_57_clk``  7 pins, nothing moved
revision
Area-recovered base     ``clknet_leaf_63_clk``  ``u_frontend.gate_index[4]`` moved to
                                                ``clknet_leaf_10_clk``, 167.6 um from its
                                                buffer; 7 pins
======================  ======================  ==========================================

Eight layouts therefore keep release 1.9's DEF and GDS sums byte for
byte, and the grade, the area-recovered base and its ECO are new. The
change stage (``flow/eco_function.tcl``) no longer looks for another
leaf: it stops where ``ctrl_q``'s leaf is full. On a copy of the
area-recovered base's database with ``u_frontend.gate_index[4]`` put back
on the leaf it stopped with ``ctrl_q's clock leaf clknet_leaf_63_clk
drives 8 pins, leaving no room for improve_q``.

``checks/eco_leaf.py join`` reads an ECO's routed DEF and fails unless
the new flop's clock pin is on ``ctrl_q``'s net and that net drives at
most 8 sink pins. Each ECO's layout checks run it (``make
eco-leaf-join`` and its ``sp-eco-``, ``lp2-eco-`` and ``ar-eco-``
counterparts, the metal-only change with its spare flop). On release
1.9's area-recovered ECO (DEF af3ffce2) it failed::

    FAIL: u_csr.improve_q$_DFFE_PP1P_ is on clknet_leaf_35_clk, not on u_csr.ctrl_q$_DFFE_PP0P_'s leaf clknet_leaf_63_clk

In this run all four pass:

======================  ======================  ==========
ECO                     Leaf                    Sink pins
======================  ======================  ==========
ECO revision            ``clknet_leaf_64_clk``  7
Metal-only change       ``clknet_leaf_64_clk``  6
Second low-power ECO    ``clknet_leaf_57_clk``  8
Area-recovered ECO      ``clknet_leaf_63_clk``  8
======================  ======================  ==========

In the area-recovered ECO the change stage put ``improve_q`` 3.78 um
from ``ctrl_q``, and found no net past the fanout limit: ``ctrl_q``'s
reset and scan enable nets drive 6 and 7 pins in the revision. The
change adds 178 cells, removes one and moves none. ``make ar-eco-leaf``
now finds the leaf from ``ctrl_q`` and compares the two sign-off runs'
tables with ``checks/eco_leaf.py shift``, which fails where a sink of
the revision comes more than 10 ps later:

========================  ======================  =====================
Sinks of the revision     Functional, slow        Shift, fast corner
(7 of 8 pins)             corner
========================  ======================  =====================
Later in the ECO          4.7 to 5.1 ps           2.1 to 2.6 ps
Bound                     10 ps, passes           none set
Slew at the leaf          0.0756 to 0.0800 ns     0.0326 to 0.0350 ns
========================  ======================  =====================

The same check fails on a bound of 4 ps. ``checks/test_eco_leaf.py``
holds 14 tests of both checks, each failure among them.

2. Figures
==========

The tree change moved the main figures of the grade, the area-recovered
base and its ECO, so their figure checks ran once with ``--record`` on
the layouts of commit 5b6b1b7, about 2.5 minutes each, and
``runs/signoff.csv`` was committed (6dbef5e). The other eight rows kept
their values. The release run's ``record`` check then passed on every
configuration. Its figures:

====================  =======  =======  ========  ========  ==========
Configuration         Setup    Hold     Damping   Power     IR drop
                      (ns)     (ns)     (ns)      (mW)
====================  =======  =======  ========  ========  ==========
Base                  +0.172   +0.039   +1.829    18.18     0.058%
ECO revision          +0.168   +0.039   +1.076    18.87     0.058%
133 MHz grade         +0.096   +0.015   +1.955    20.61     0.105%
Spare base            +0.743   +0.063   +4.038    18.72     0.081%
Metal-only change     +0.445   +0.060   +0.738    19.42     0.081%
Low-power revision    +0.129   +0.005   +2.671    14.81     0.045%
Long-range            +0.136   +0.064   +2.775    15.69     0.077%
derivative
Second low-power      +0.149   +0.051   +3.038    13.45     0.065%
revision
Second low-power ECO  +0.063   +0.051   +1.955    14.18     0.065%
Area-recovered base   +0.393   +0.054   +2.743    18.57     0.045%
Area-recovered ECO    +0.384   +0.054   +1.531    19.31     0.045%
====================  =======  =======  ========  ========  ==========

Against release 1.9 the grade's loop lost 0.174 ns and its hold 0.019 ns,
and the area-recovered base gained 0.200 ns of setup slack and 0.142 ns
on the loop. The area-recovered base holds 41,245 cells against 40,401
and 644,580 um2 of cell area against 637,914 (1.0% more): hold repair
left 1,396 hold buffers against 562, 833 of them from the routed timing
stage, which found 354 endpoints under its 0.1 ns hold margin, most at
lane 0's SRAM data inputs, and took the worst from +0.049 to +0.121 ns.
Only 2 hold buffers lie in the fanout cone of the moved flop. Its
``clk`` skew is 0.540 ns against 0.280 ns, 0.25 ns of it from the moved
flop itself, which gets its clock at 1.52 ns against 1.78 to 2.09 ns for
every other ``clk`` register, since its new leaf also clocks a clock
gate a level up the tree; its clock slew is 133 ps at the typical
corner, inside sign-off's limit of 150 ps (DR-113). In the grade the
moved flop keeps its clock within the tree's spread (skew 0.247 ns).

The ECO revision changes 213 cells, the metal-only change uses 255
spares, the second low-power ECO changes 241 and the area-recovered ECO
178, moving none. With the rule off, under the base's bench, the
area-recovered ECO draws 18.582 mW against the revision's 18.573 mW
(``make ar-eco-rule-off-power`` on this build after the release run).
The compare path into ``u_convert.less1_q`` keeps 0.961 ns against the
revision's 1.248 ns, and the damping unit's clock-gate enables 3.298 ns
against 4.091 ns.

3. Verdicts and memory
======================

The sign-off command's last lines, in the order they ended:

::

    SIGNOFF PASS talca_ve: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS talca_ve_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS talca_ve_133: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS talca_ve_lp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS talca_ve_sp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN talca_ve_lr (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
    SIGNOFF PASS talca_ve_lp2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS talca_ve_ar: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS talca_ve_sp_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS talca_ve_lp2_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS talca_ve_ar_eco: 31 passed; not applicable: rebuilt, levels, faults

The derivative's open item is its listed mutant check, tried again: 25 of
30 caught, mutant 23 surviving with the same proof limits. The ``record``
check passed on every configuration. Every one of the project's own
scripts passed: eleven scan shift runs with the chain-order check,
seventeen four-state runs (six on RTL, eleven on routed netlists), ten unreset runs, five lockstep comparisons,
the derivative's mutant proof, ten equivalence proofs, the ECO cell
counts, the four leaf checks and the leaf bound, eleven measurement
runs (``VERDICT PASS: 12 figures, 0 failed``), the abstract comparisons
and the 22 SDC view checks. ``signoff lock`` passes on the clone.
``checks/memory_watch.py`` sampled 1,718 times: memory in use peaked at
29.8 GB at 61.4 minutes, at least 17.4 GB stayed available, and the
build folder ended at 32.4 GB.

The final DEF and GDS sums (first 8 hex digits of SHA-256), the same as
those of the working tree's layouts of commit 5b6b1b7:

===========================  ========  ========
Configuration                DEF       GDS
===========================  ========  ========
Base                         aa333d74  69f5c6e1
ECO revision                 f264fa5f  f283a0dc
133 MHz grade                39470f9a  61860f2a
Spare base                   dd9e1465  d77df5af
Metal-only change            4e1b2281  18c6bd4b
Low-power revision           33a7149a  09eac725
Long-range derivative        e6b634b6  b5f42c94
Second low-power revision    ea5f8bd5  eeef520d
Second low-power ECO         3b0d1174  56ce423d
Area-recovered base          26a720b5  31bfe391
Area-recovered ECO           808fcfe6  ebec9a82
===========================  ========  ========

4. Not checked
==============

* The power gap runs, the glitch trials, the power breakdowns and
  pictures, the ROM region trial and the wire classes were not run on
  these layouts. Their figures stay those of their own run records.
* The moved sinks' own clock arrival is timed by sign-off with the rest
  of the tree; no bound was set on it beyond sign-off's skew and timing
  checks.
* The tree stage's own guard after the move (an error if the leaf is
  still full) was not seen to fail, since the move always made room in
  these layouts.
