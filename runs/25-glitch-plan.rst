=================================================
Run 25: where the glitch power lies, and the plan
=================================================

This record splits the multipliers' glitch power of run 21 by part of
the array, measures how far apart their operands arrive, and tries the
changes that specification section 17 weighs on one lane before any
block layout. Nothing released was rebuilt.

1. Glitch power by part
=======================

``checks/glitch_parts.py`` read the routed netlists of the base and the
low-power revision with the per-net activity and per-instance power of
run 21's zero-delay and delayed runs (random sample bus). It sorts the
multiplier cells of ``checks/glitch_power.py`` by connectivity, in this
order: product registers (multiplier flops whose Q leaves the
multipliers), operand registers (the other multiplier flops), cells that
reach no register D pin (reset and scan), cells that reach only operand
register D pins (their select), buffers and inverters fed by an operand
net and first-level cells that hang on the lag select (operand fanout and
select), other cells with an operand net at an input (partial products),
cells at most two logic levels from a product D pin (final adder), and
the rest (reduction tree). Buffers take the part of their driver. The
library has no full-adder cell, so the adder's edge is a depth cut: at
three levels 384 more base cells and 0.385 mW of glitch move from the
tree to the adder.

=========================  ===========  ============================  ============================
Part                       Cells,       Base: no delays, SDF max,     Low-power: no delays, SDF
                           base / lp    glitch max / min (mW)         max, glitch max / min (mW)
=========================  ===========  ============================  ============================
Operand register select    204 / 0      0.154, 0.206, 0.051 / 0.051   -
Operand registers          164 / 0      1.193, 1.304, 0.111 / 0.111   -
Operand fanout and select  536 / 648    0.623, 0.623, 0 / 0           0.783, 1.072, 0.289 / 0.289
Partial products           2080 / 2039  0.921, 1.201, 0.280 / 0.277   0.861, 1.303, 0.442 / 0.442
Reduction tree             3889 / 3974  1.536, 3.773, 2.236 / 2.298   1.525, 4.204, 2.679 / 2.824
Final adder                506 / 490    0.230, 0.988, 0.757 / 0.776   0.231, 1.064, 0.834 / 0.875
Product registers          168 / 168    1.379, 2.352, 0.973 / 0.991   1.384, 2.431, 1.047 / 1.093
All                        7677 / 7375  6.037, 10.446, 4.408 / 4.505  4.784, 10.074, 5.290 / 5.523
=========================  ===========  ============================  ============================

The totals are run 21's. By multiplier the glitch power is 1.01 to 1.21
mW in the base and 1.24 to 1.40 mW in the low-power revision.

``flow/operand_arrival.tcl`` timed the operand bits at the partial
products' pins on the routed DEF and SPEF at the typical corner. They
arrive over 0.66 to 1.00 ns per multiplier in the base and 1.27 to 1.53
ns in the low-power revision, whose older operand passes the lag select
(mean latest arrival 2.28 ns against 1.78 ns for the current operand).
Of the revision's 0.88 mW more glitch power, 0.29 mW lies in the select
and its fanout, and about 0.68 mW in the partial products, tree and
adder behind it.

The other units with and without delays (mW):

==================  ===============  ===============
Unit                Base             Low-power
==================  ===============  ===============
Front end           1.645 / 1.734    1.208 / 1.310
Gate accumulators   2.539 / 3.333    2.595 / 3.419
Shot accumulators   1.080 / 1.146    1.029 / 1.096
Fit engine          2.428 / 3.036    2.127 / 2.740
Clock tree          3.734 / 3.734    2.467 / 2.467
Block               18.177 / 24.143  14.899 / 21.799
==================  ===============  ===============

The long-range derivative's 0.16 mW more in the multipliers (run 22) was
traced with sign-off's activity and instance power of both layouts. The
product flops' Q densities, the delay line's densities and the clock pin
estimate are equal, and the logic draws 0.046 mW less. The product Q
nets carry 59.3 fF of wire each against 24.5 fF, which adds 0.209 mW of
switching power. The cause is wire load, not glitches.

2. Trials on one lane
=====================

Each change was tried on one lane: a multiplier and its two gate
accumulators, fed by flops that stand in for the delay line and the front
end's tags, synthesized as the project synthesizes, placed with a clock
tree, and simulated for 20,000 cycles of Gaussian samples (46% of cycles
carry a sample, never two in a row) with and without an SDF at the
typical corner, then priced per instance. Every run's gate sums must
equal the golden model's and those of the low-power lane's RTL run, and
the delayed run must annotate every cell, or the trial fails. The lane,
its variants and the scripts are in ``trials/glitch``, and
``make -f trials/glitch/trials.mk glitch-trials`` rebuilds the table
below. The figures are estimates that only choose the block layout's
changes. The table gives the lane's power including its feeding flops
and clock tree, as a mean over the synthesis seeds run, and the spread
of the delayed figure over those seeds.

=========================================================  =====  =====  =====  ========  ========  ========
Variant                                                    Seeds  Cells  Flops  No        SDF max   SDF max
                                                                                delays    (mW)      spread
                                                                                (mW)                (mW)
=========================================================  =====  =====  =====  ========  ========  ========
Low-power revision's lane                                  3      2399   148    3.079     4.317     0.145
Own lag-select flop                                        3      2389   149    3.170     4.431     0.051
Hand-written Baugh-Wooley rows and Wallace tree            3      3107   149    3.479     5.152     0.140
Carry-save products into three-input accumulators          3      3422   105    2.991     5.770     0.131
As above, other lag's product held at zero                 3      3499   105    3.150     5.652     0.342
Products straight into the accumulators                    3      2456   105    2.624     3.953     0.140
As above, other lag's product held at zero                 3      2548   105    2.646     4.087     0.292
Product fused with the running sum, one carry network      3      2173   105    2.662     4.605     0.251
Product kept whole, one adder shared by the lane's lags    3      2192   105    2.610     4.117     0.174
Low-power lane synthesized to 3.5 ns                       3      2751   148    3.307     3.891     0.148
Low-power lane, power priced at weight 4                   1      2485   148    3.035     4.122     -
Straight into the accumulators, power priced at weight 1   3      2520   105    2.605     3.775     0.168
Straight into the accumulators, power priced at weight 2   3      2565   105    2.606     3.767     0.176
Straight into the accumulators, synthesized to 2.5 ns      1      2837   105    2.860     3.923     -
Straight into the accumulators, synthesized to 3.5 ns      1      2849   105    2.869     4.225     -
Straight into the accumulators, synthesized to 5.0 ns      1      2788   105    2.838     4.084     -
=========================================================  =====  =====  =====  ========  ========  ========

The seeds are 0, 1 and 2, or 0 alone where one seed is given. The seeds
move a row's delayed figure by 0.05 to 0.34 mW. The own select flop shows
nothing on one lane, where the select already comes from a nearby flop;
it stays in the plan for the block, where it replaces the front end's
fanout tree. Short path budgets for the whole lane (2.5 to 5.0 ns) did
not help the variant without product registers.

The table is that of one run from a clean clone of commit 246fee3, with
nothing else in its folder:

::

    make -f trials/glitch/trials.mk -j4 glitch-trials \
        GLITCH_BUILD=/var/cache/talca/trials_check_build/glitch_trials

It took 5 min 0 s for the 40 trials, each job on one thread. Every trial
gave the same cells and power, to the last digit, as the first table's
run of that variant and seed, which had used scratch copies of the same
design files. Three rows still moved, because the first table counted the runs
of two scratch folders together and took some seeds twice:

============================================================  =======  =============  ======
Variant                                                       Seeds,   SDF max (mW),  Spread
                                                              first /  first /        (mW)
                                                              rebuilt  rebuilt
============================================================  =======  =============  ======
Straight into the accumulators, other lag's product at zero   5 / 3    4.055 / 4.087  0.292
Product fused with the running sum, one carry network         6 / 3    4.605 / 4.605  0.251
Product kept whole, one adder shared by the lane's lags       5 / 3    4.122 / 4.117  0.174
============================================================  =======  =============  ======

No row moved by more than its seed spread, and no figure of the other
rows moved at all. No choice of specification sections 17.3 and 17.4
changes, and their figures stand. The three path budget rows of the
variant without product registers are new to the table. They back the
sentence on path budgets above and had been left out of the first table.

3. Plan
=======

Specification section 17.3 takes the products straight into the gate
accumulators, prices power in synthesis at a weight of 1, and gives each
multiplier its own lag-select flop. From the trials the block should save
about 2.2 mW with delays and 1.9 mW without, against the low-power
revision. Run record 26 lays it out and measures it.

4. Not checked
==============

* The trial harness kept one lane and four lanes' wires, fanout and
  clock tree differ in the block.
* The part split of section 1 rests on a depth cut for the adder and on
  the register name ``sample_valid`` for the select.
* The operand arrival was timed without the SDC's exceptions, so its
  worst slack reads -2.2 ns; only arrivals were used.
