=============================================
Run 09: release 1.0 with the ECO's edge cases
=============================================

After run 08, the ECO's cases gained an ``IMPROVE`` write inside one
iteration's compare-to-decision window and two gates whose decisions meet
the rule's margin exactly (S - T = 8192, rejected, and 8193, accepted),
so that a rule constant off by one now fails the top-level bench. Only
the ECO's model patch and its generated cases changed, with the run
records and documents. ``make -j2 signoff THREADS=6`` then ran again in
a fresh clone, of commit b918842, which is release 1.0. It took 36
minutes and ended with exit code 0.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS talca_ve: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  bench        16 of 16 items passed, 37 s
   PASS  frozen       6 of 6 items passed, 350 s
   PASS  mutants      2 of 2 items passed, 728 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS talca_ve_eco: 31 passed; not applicable: rebuilt, levels, faults

   PASS scan shift: 8 chains, 4754 flops
   PASS unreset: the workload matches the model with op_q unreset, in four states
   PASS  damping_loop_slack_slow_ns                2.118 ns    at least 1.0
   added 241, moved 0, resized 1, removed 15
   PASS: 241 cells added or moved, within the limit of 300
   PASS scan shift: 8 chains, 4755 flops
   PASS  damping_loop_slack_slow_ns                0.507 ns    at least 0.0

The equivalence checker proved the routed ECO netlist equal to the ECO
RTL (``make eco-equivalence``). Both layouts came out byte for byte as in runs 07 and 08, so every
layout figure is unchanged. The ECO bench's 12 runs pass with the longer
``eco_reset_default`` case, and catch 26 of 30 mutants and 19 of 20 in
control logic. Coverage is 99.8% of lines and 99.4% of branches on both
revisions.

==================================  ==============  ==============
Figure                              Run 08          Run 09
==================================  ==============  ==============
ECO cases, cycles in all            1,246,366       1,268,866
Rule constant off by one            passes bench    fails run 5
Base verdict, checks passed         PASS, 30        PASS, 30
ECO verdict, checks passed          PASS, 31        PASS, 31
ECO setup and hold slack (ns)       +0.374, +0.054  +0.374, +0.054
ECO damping loop, sign-off RC (ns)  +0.507          +0.507
==================================  ==============  ==============

The rule constant row comes from scratch copies of the ECO RTL with
``RULE_OFFSET`` at 0xFFFF_E001 and 0xFFFF_DFFF: before, all 12 runs
passed; now each fails run 5 on its own boundary gate.

``make -j2 record`` then ran in the same clone. Both revisions gave
SIGNOFF PASS again (29 and 30 checks, the record check left out while
recording), and ``runs/signoff.csv`` came out unchanged, so the file of
run 07 stands.

.. code-block:: text

   SIGNOFF PASS talca_ve: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS talca_ve_eco: 30 passed; not applicable: rebuilt, levels, faults, record

What was not checked: as in run 08. A write that lands in the very cycle
of a decision is still not exercised at the top level (DR-22).
