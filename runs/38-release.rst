==========================================
Run 38: release 1.8 from a clean clone
==========================================

Release 1.8 is commit 5249c2c. A clean clone of it, with an empty build
folder and nothing else on the machine, ran ``make release THREADS=4``
once, from 21:44 to 00:37: 172 minutes 50 seconds, exit status 0. The
run rebuilt all eleven configurations from synthesis to GDS, views and
pictures, ran the sign-off command on each, two at a time, and then the
project's own scripts on each layout.

A first start of the same command on commit b7f686b stopped at once,
before any layout stage: the fresh-route congestion report of the new
ECO depended on a final DEF, which no rule makes in a clean build (the
routed stage writes it beside its database). Commit 5249c2c makes those
reports depend on the routed databases, and a dry run of the release's
targets on a clean clone found no other missing rule before this run.

1. Memory
=========

``checks/memory_watch.py`` read the machine's memory every 5 s, 2,070
samples in all, against the margin of 8 GB:

===============================  ==========================
Figure                           Value
===============================  ==========================
Memory in use, peak              34.0 GB of 47.2, at 67.4 min
Memory available, least          13.2 GB, at the same sample
Build folder, at the end         33.1 GB
Wall time                        172 min 50 s
===============================  ==========================

2. Verdicts
===========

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

The derivative's only open item is its listed mutant check, whose
``tool:`` row was tried again in this run: mutant 23 still survives,
with the same proof limits (run record 24). The ``record`` check compared
every configuration's figures with ``runs/signoff.csv`` and passed, the
area-recovered ECO's (run record 37) among them. Every one of the
project's own scripts passed: eleven scan shift runs with the chain-order
check, the four-state runs, ten unreset runs, five lockstep comparisons,
the derivative's mutant proof, ten equivalence proofs, the ECO cell
counts (242, 166 and 202, the last two with the SRAMs fixed), the spare
reports and mask comparison, the decision ends of both low-power and
area-recovered ECOs and their revisions (``less1_q`` +1.807, +0.983,
+0.966 and +0.738 ns), the leaf timing of the area-recovered ECO, the
area-recovered base's area report, and eleven measurement runs
(``VERDICT PASS: 12 figures, 0 failed``), whose damping loops are
+2.118, +0.507, +2.200, +4.119, +0.761, +2.405, +2.429, +2.702, +1.271,
+2.662 and +1.162 ns in the order of the table below. ``signoff lock``
passes on the clone.

3. Layouts
==========

The final DEF and GDS sums (first 8 hex digits of SHA-256):

===========================  ========  ========  ============================
Configuration                DEF       GDS       Against
===========================  ========  ========  ============================
Base                         0bc18923  f7c9ce92  release 1.7, equal
ECO revision                 f6b8922a  141b3238  release 1.7, equal
133 MHz grade                69840890  5c98fd21  release 1.7, equal
Spare base                   7bcdf5e3  7a2355b2  release 1.7, equal
Metal-only change            b86f16a9  94f2ae68  release 1.7, equal
Low-power revision           a9c8a706  cda74c55  release 1.7, equal
Long-range derivative        4b4982d4  b8f46155  release 1.7, equal
Second low-power revision    27ec1e33  61ef972f  release 1.7, equal
Second low-power ECO         16df8ad1  7f030e2b  release 1.7, equal
Area-recovered base          994a8652  33ee4ce4  release 1.7, equal
Area-recovered ECO           3e920826  2b5ec589  run 37, equal
===========================  ========  ========  ============================

The ten released layouts keep their sums, although the global placement
stage gained an optional region for the program ROM and the ECO change
stage an optional loop refinement and a bound on moved cells in this
release, because none of them is set for those layouts.

4. Not checked
==============

* The power gap runs, the glitch trials, the area-recovered base's
  floorplan and ROM region trials, the ECO's fresh-route congestion and
  places, and its rule-off power are not part of ``make release``. Run
  records 25, 26, 28, 32, 35 and 37 made them.
* The memory figures are the machine's, so they include the page cache
  that the kernel could not drop. No other load ran beside.
