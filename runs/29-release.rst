==========================================
Run 29: release 1.6 from a clean clone
==========================================

Release 1.6 is commit 8ad0c0c. A clean clone of it, with an empty build
folder and nothing else on the machine, ran ``make release THREADS=4``
once, from 12:04 to 14:27: 142 minutes 50 seconds, exit status 0. The
run rebuilt all nine configurations from synthesis to GDS, views and
pictures, ran the sign-off command on each, and then the project's own
scripts on each layout.

1. Parallelism and memory
=========================

A sign-off run holds about 15 GB while its DRC runs, a Python process of
about 8 GB and four KLayout processes of about 2 GB each (run 28), and in
release 1.5 three side by side left 3.6 GB of 47.2 free in a once-a-minute
sample. ``make release`` therefore builds the layouts three at a time
(``make -j3 gds views picture``) and then runs ``make -j2 signoff``, so
that at most two sign-off runs share the machine, and it fails if less
than 8 GB stays available. ``checks/memory_watch.py`` read MemTotal and
MemAvailable every 5 s, 1,711 samples in all:

===============================  ==========================
Figure                           Value
===============================  ==========================
Memory in use, peak              31.8 GB of 47.2, at 76.5 min
Memory available, least          15.4 GB, at the same sample
Samples below 20 GB available    347 of 1,711
Build folder, at the end         26.1 GB
Wall time                        142 min 50 s
===============================  ==========================

The stated margin of 8 GB held with 7.4 GB to spare. Two at a time cost
time: release 1.5 took 109 minutes for eight configurations at three.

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
    SIGNOFF PASS talca_ve_sp_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS talca_ve_lp2_eco: 31 passed; not applicable: rebuilt, levels, faults

The derivative's only open item is its listed mutant check (run 24). The
``record`` check compared every configuration's figures with
``runs/signoff.csv`` and passed, the second low-power ECO's among them
(run 28). Each sign-off run took 21 to 27 minutes, and the derivative's
40. Every one of the project's own scripts passed: nine scan shift runs
with the new chain-order check, the four-state runs on six RTL sets and
nine netlists, eight unreset runs, five lockstep comparisons, the
derivative's mutant proof, eight equivalence proofs, the ECO cell counts
(242 and 166), the spare reports and mask comparison, the decision ends
of the second low-power revision and its ECO, and nine measurement runs
(``VERDICT PASS: 12 figures, 0 failed``).

3. Layouts
==========

The final DEF and GDS sums (first 8 hex digits of SHA-256):

===========================  ========  ========  ============================
Configuration                DEF       GDS       Against
===========================  ========  ========  ============================
Base                         0bc18923  f7c9ce92  release 1.5, equal
ECO revision                 f6b8922a  141b3238  release 1.5, equal
133 MHz grade                69840890  5c98fd21  release 1.5, equal
Spare base                   7bcdf5e3  7a2355b2  release 1.5, equal
Metal-only change            b86f16a9  94f2ae68  release 1.5, equal
Low-power revision           a9c8a706  cda74c55  release 1.5, equal
Long-range derivative        4b4982d4  b8f46155  release 1.5, equal
Second low-power revision    27ec1e33  61ef972f  release 1.5, equal
Second low-power ECO         acd14614  8521138e  run 28, equal
===========================  ========  ========  ============================

The eight released layouts keep their sums, although the change script,
the shift-hold stage and the scan check changed for the ECO: the script
reads its start checkpoint from ``ECO_START`` (the ECO revision's default
is its old one), and the shift-hold stage locks cells only with
``ECO_FROZEN`` set.

4. Not checked
==============

* The power gap runs (``make power-gaps``, ``make power-gaps-lp2-eco``)
  and the glitch trials are not part of ``make release``; runs 25, 26 and
  28 made them.
* The memory figures are the machine's, so they include the page cache
  that the kernel could not drop, and no other load ran beside.
