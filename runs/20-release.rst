======================================
Run 20: release 1.3 from a clean clone
======================================

Release 1.3 adds the low-power revision to the five configurations of
release 1.2. ``make -j3 signoff THREADS=4`` ran from a clean clone of
commit 13d98dd under the project folder, with an empty build folder, and
rebuilt all six configurations from synthesis to GDS, views, pictures and
sign-off. It ended with exit 0 after 70 minutes.

.. code-block:: text

   SIGNOFF PASS talca_ve: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS talca_ve_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS talca_ve_133: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS talca_ve_sp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS talca_ve_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS talca_ve_sp_eco: 31 passed; not applicable: rebuilt, levels, faults

Each run's record check passed (17 of 17 figures within 2% of
``runs/signoff.csv``). The final DEF and GDS of the five configurations
of release 1.2 have release 1.2's sums (run 17), and the low-power
revision's have the sums of its layout in run 19.

==================  ==========  ==========  ======================================
Configuration       DEF         GDS         Against
==================  ==========  ==========  ======================================
Base                0bc18923    f7c9ce92    release 1.2 (and 1.1, 1.0), equal
ECO revision        f6b8922a    141b3238    release 1.2 (and 1.1, 1.0), equal
133 MHz grade       69840890    5c98fd21    release 1.2 (and 1.1), equal
Spare base          7bcdf5e3    7a2355b2    release 1.2, equal
Metal-only change   b86f16a9    94f2ae68    release 1.2, equal
Low-power revision  a9c8a706    cda74c55    run 19, equal
==================  ==========  ==========  ======================================

The main sign-off figures follow, at the slow corner on sign-off's
parasitics for setup and at every corner for hold. The first five equal
release 1.2's.

==================  ==========  ==========  ===========  ==========
Configuration       Setup WNS   Hold WNS    Damping      Power
                    (ns)        (ns)        loop (ns)    (mW)
==================  ==========  ==========  ===========  ==========
Base                +0.484      +0.054      +2.118       18.11
ECO revision        +0.374      +0.054      +0.507       18.82
133 MHz grade       +0.081      +0.069      +2.200       20.39
Spare base          +0.761      +0.071      +4.119       18.66
Metal-only change   +0.437      +0.071      +0.761       19.39
Low-power revision  +0.111      +0.037      +2.405       14.85
==================  ==========  ==========  ===========  ==========

The project's own scripts passed on the same layouts: the scan shift
through 8 chains of each configuration (4,589 flops in the low-power
revision), the four-state runs of the RTL and of the netlists, the
unreset runs, the measurement scripts with the damping loop above (the
spare base held to 3.5 ns and the low-power revision to 1.7 ns), the
equivalence checker on the routed netlists of the ECO revision, the
grade, the spare base, the change and the low-power revision (exit 0
each), the spare reports and the mask comparison, the SRAM places of the
low-power revision against the base's (8 of 8), the lockstep comparison
of the base's and the low-power RTL (every port equal in all twelve
runs), and in ``make views`` the comparison of each configuration's three
timing views and of its abstract with the base's.

CI from a fresh clone of the same commit, with an empty home folder
(``.ci/run``), passed in 17 minutes 9 seconds while another sign-off ran
beside it; it now takes in the low-power revision's lock, design
comparison, testbench with coverage and mutants, lockstep comparison,
flow through placement, floorplan check, equivalence and early sign-off.

Not run in this release: the power breakdowns and pictures, which read
the sign-off runs and were made in run 19 from layouts with the same
sums; the hold trace, likewise.
