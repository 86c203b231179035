==========================================
Run 34: release 1.7 from a clean clone
==========================================

Release 1.7 is commit 8d58b8a. A clean clone of it, with an empty build
folder and nothing else on the machine, ran ``make release THREADS=4``
once, from 17:37 to 20:08: 150 minutes 35 seconds, exit status 0. The
run rebuilt all ten configurations from synthesis to GDS, views and
pictures, ran the sign-off command on each, two at a time, and then the
project's own scripts on each layout.

1. Memory
=========

``checks/memory_watch.py`` read the machine's memory every 5 s, 1,804
samples in all, against the margin of 8 GB:

===============================  ==========================
Figure                           Value
===============================  ==========================
Memory in use, peak              32.0 GB of 47.2, at 72.8 min
Memory available, least          15.2 GB, at the same sample
Build folder, at the end         30.1 GB
Wall time                        150 min 35 s
===============================  ==========================

2. Verdicts
===========

The sign-off command's last lines, in the order they ended:

::

    SIGNOFF PASS talca_ve: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS talca_ve_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS talca_ve_lp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS talca_ve_133: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS talca_ve_sp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN talca_ve_lr (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
    SIGNOFF PASS talca_ve_lp2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS talca_ve_ar: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS talca_ve_sp_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS talca_ve_lp2_eco: 31 passed; not applicable: rebuilt, levels, faults

The derivative's only open item is its listed mutant check (run record
24). The ``record`` check compared every configuration's figures with
``runs/signoff.csv`` and passed, the area-recovered base's (run record
33) and the second low-power ECO's with its sized loop (run record 30)
among them. Every one of the project's own scripts passed: ten scan shift
runs with the chain-order check, the four-state runs, nine unreset runs,
five lockstep comparisons (the rule-off one with its 13 runs and 2
excepted ``CTRL`` reads), the derivative's mutant proof, nine equivalence
proofs, the ECO cell counts (242 and 166), the spare reports and mask
comparison, the decision ends of the second low-power revision and its
ECO (``less1_q`` +1.807 ns and +0.983 ns), the area-recovered base's area
report, and ten measurement runs (``VERDICT PASS: 12 figures, 0
failed``), whose damping loops are +2.118, +0.507, +2.200, +4.119,
+0.761, +2.405, +2.429, +2.702, +1.271 and +2.662 ns in the order of the
table below. ``signoff lock`` passes on the clone.

3. Layouts
==========

The final DEF and GDS sums (first 8 hex digits of SHA-256):

===========================  ========  ========  ============================
Configuration                DEF       GDS       Against
===========================  ========  ========  ============================
Base                         0bc18923  f7c9ce92  release 1.6, equal
ECO revision                 f6b8922a  141b3238  release 1.6, equal
133 MHz grade                69840890  5c98fd21  release 1.6, equal
Spare base                   7bcdf5e3  7a2355b2  release 1.6, equal
Metal-only change            b86f16a9  94f2ae68  release 1.6, equal
Low-power revision           a9c8a706  cda74c55  release 1.6, equal
Long-range derivative        4b4982d4  b8f46155  release 1.6, equal
Second low-power revision    27ec1e33  61ef972f  release 1.6, equal
Second low-power ECO         16df8ad1  7f030e2b  run 30 (release 1.6:
                                                 acd14614, 8521138e)
Area-recovered base          994a8652  33ee4ce4  run 33, equal
===========================  ========  ========  ============================

The second low-power ECO's layout changed on purpose: its change stage
now sizes two of its own cells on the damping loop, which keeps +1.271 ns
in place of +0.695 ns with the same 166 changed cells (run record 30).
The other eight released layouts keep their sums, although the
floorplan, hold and final stages changed in this release (an optional
SRAM band, the hold stage's loss checks and the final stage's DRC and
timing checks), because none of them changes what those layouts build.

4. Not checked
==============

* The power gap runs (``make power-gaps``, ``make power-gaps-lp2-eco``),
  the glitch trials and the area-recovered base's floorplan trials are not
  part of ``make release``. Run records 25, 26, 28 and 32 made them.
* The memory figures are the machine's, so they include the page cache
  that the kernel could not drop. No other load ran beside.
