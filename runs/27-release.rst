==========================================
Run 27: release 1.5 from a clean clone
==========================================

Release 1.5 is commit 35c95af. A clean clone of it ran ``make -j3
signoff THREADS=4`` once, with nothing else on the machine, from 08:07
to 09:56: 108 minutes 48 seconds, exit status 0. The run rebuilt all
eight configurations from synthesis to GDS and views, ran the sign-off
command on each, and then the project's own scripts on each layout.

1. Parallelism, memory and disk
===============================

Each sign-off run holds up to about 14 GB while its DRC runs (a Python
process of 7 to 9 GB and KLayout processes of 2 to 2.5 GB each), so three
runs side by side need about 42 GB of the machine's 47 GB, and four do
not fit; release 1.4's run was stopped by memory with four. Three jobs of
four threads use 12 of the 15 cores. A sampler read the memory in use and
the size of the build folder once a minute:

=========================  ===============
Figure                     Value
=========================  ===============
Memory in use, peak        44.8 GB of 47.2
Build folder, at the end   24.4 GB
Wall time                  108 min 48 s
=========================  ===============

The least free memory seen was 3.6 GB, at 09:10, while three DRC runs
overlapped; no process was killed. A machine with less than 48 GB
should run ``make -j2 signoff``.

2. Verdicts
===========

The sign-off command's last lines:

::

    SIGNOFF PASS talca_ve: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS talca_ve_133: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS talca_ve_sp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS talca_ve_lp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS talca_ve_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN talca_ve_lr (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
    SIGNOFF PASS talca_ve_lp2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS talca_ve_sp_eco: 31 passed; not applicable: rebuilt, levels, faults

The derivative's only open item is its listed mutant check (run 24). The
``record`` check compared every configuration's figures with
``runs/signoff.csv`` and passed. Every one of the project's own scripts
passed: 64 scan chains shifted with no error, the four-state runs on
five RTL sets and eight netlists, seven unreset runs, the three lockstep
comparisons, the derivative's mutant proof, the spare reports and mask
comparison, and the eight measurement runs (``VERDICT PASS: 12 figures,
0 failed``). The longest DRC took 3,162 s, the long-range derivative's.

3. Layouts
==========

The final DEF and GDS sums (first 8 hex digits of SHA-256):

=========================  ========  ========  ============================
Configuration              DEF       GDS       Against
=========================  ========  ========  ============================
Base                       0bc18923  f7c9ce92  release 1.2, equal
ECO revision               f6b8922a  141b3238  release 1.2, equal
133 MHz grade              69840890  5c98fd21  release 1.2, equal
Spare base                 7bcdf5e3  7a2355b2  release 1.2, equal
Metal-only change          b86f16a9  94f2ae68  release 1.2, equal
Low-power revision         a9c8a706  cda74c55  release 1.3, equal
Long-range derivative      4b4982d4  b8f46155  release 1.4, equal
Second low-power revision  27ec1e33  61ef972f  run 26 (``make record-lp2``)
=========================  ========  ========  ============================

The seven released layouts keep their sums although the synthesis
script, the detailed route script and the scan stitch changed for the
second low-power revision: each change leaves the other configurations'
commands as they were.

4. Not checked
==============

* The memory sampler read once a minute, so a shorter peak may have been
  higher than 44.8 GB.
* The power gap runs (``make power-gaps``) are not part of ``make
  signoff``; run 26 made them.
