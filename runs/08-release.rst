===============================================
Run 08: sign-off of both revisions, clean clone
===============================================

``make -j2 signoff THREADS=6`` ran in a fresh clone of commit fddb369,
with an empty build folder. It synthesized and laid out the base, laid
out the ECO on the base's routed database, wrote both revisions' GDS,
views and pictures, ran the sign-off command on each revision, and then
the project's own scripts on both. It took 34 minutes on 15 cores and
ended with exit code 0. Release 1.0 is the later commit of run 09, whose
only changes are the ECO's edge cases and documents.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS talca_ve: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 322 s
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
RTL (``make eco-equivalence``). The record check found every main figure of both revisions as in
``signoff.csv`` (run 07). The rebuilt ``final.def`` of each revision and
the ECO's ``final.v`` were identical byte for byte to those of run 07, so
the flow repeats exactly with its pinned thread counts. The four-state
runs passed on the RTL and on the final netlist of each revision, and the
measurements passed on both layouts.

==================================  ==============  ==============
Figure                              Base            ECO
==================================  ==============  ==============
Sign-off verdict                    PASS            PASS
Checks passed                       30              31
Setup slack, slow corner (ns)       +0.484          +0.374
Hold slack, worst (ns)              +0.054          +0.054
Damping loop, sign-off RC (ns)      +2.118          +0.507
Power at the workload (mW)          18.1            18.8
Standard-cell area (um2)            634,630         636,637
Cells added, moved, removed         n/a             241, 0, 15
==================================  ==============  ==============

What was not checked: the kit's density rules, since the block carries no
fill and the chip's density check covers it. The sign-off RTL check of
each revision rests 186 multiplier product bits on random cycles; the
project's equivalence jobs prove the base's placed netlist (in CI) and the
ECO's routed netlist (above) in full. The base's routed netlist was not
proved by the project's own job in this run.
