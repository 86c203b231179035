=========================================
Run 13: release 1.1 from a clean checkout
=========================================

``make -j3 signoff THREADS=4`` ran again in a fresh clone of commit
410d40b, with an empty build folder, this time where the sign-off command
finds the locked limits and testbench. It rebuilt all three
configurations from synthesis to GDS, views and pictures, signed each
off and ran the project's own scripts in 37 minutes, and ended with exit
code 0. Commit 410d40b is release 1.1.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS talca_ve: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS talca_ve_133: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS talca_ve_eco: 31 passed; not applicable: rebuilt, levels, faults

The project's own scripts all passed:

.. code-block:: text

   PASS scan shift: 8 chains, 4754 flops
   PASS unreset: the workload matches the model with op_q unreset, in four states
   PASS  damping_loop_slack_slow_ns                2.118 ns    at least 1.0
   PASS scan shift: 8 chains, 4755 flops
   PASS: 242 cells added, moved or resized, within the limit of 300
   PASS  damping_loop_slack_slow_ns                0.507 ns    at least 0.0
   PASS scan shift: 8 chains, 4754 flops
   PASS unreset: the workload matches the model with op_q unreset, in four states
   PASS  damping_loop_slack_slow_ns                2.200 ns    at least 0.0

The equivalence checker proved the routed ECO netlist equal to the ECO
RTL and the routed grade netlist equal to the RTL (``make
eco-equivalence`` and ``make grade-final-equivalence``).

Every final DEF and GDS has the sum of run 12, so the base's and the ECO
revision's layouts are those of release 1.0, and the grade's is that of
run 11. Every sign-off figure equals run 12's, including the compare
points that the RTL check rests on random runs (239, 241 and 240), so the
figure table of run 12 stands for this run too. The base's and the ECO
revision's figures equal release 1.0's, and their record check against
``runs/signoff.csv`` passed.

CI ran apart, through ``.ci/run`` with an empty ``HOME``, in fresh clones
of two later commits. At 0f627b1 it passed in 12 minutes 14 seconds, but
the grade's early sign-off had made it route the base as well, which the
early run does not need. With that dependency dropped (f00bbce) it passed
in 12 minutes 35 seconds with every configuration stopping at placement.
The commits after 410d40b change no layout or sign-off input, so this
run stands for them.
