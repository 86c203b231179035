======================================
Run 17: release 1.2 from a clean clone
======================================

Release 1.2 adds the spare base and the metal-only change to the three
configurations of release 1.1. ``make -j3 signoff THREADS=4`` ran from a
clean clone of commit 3e2e2ce under the project folder, with an empty
build folder, and rebuilt all five configurations from synthesis to GDS,
views, pictures and sign-off. It ended with exit 0 after 59 minutes.

.. code-block:: text

   SIGNOFF PASS talca_ve: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS talca_ve_sp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS talca_ve_133: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS talca_ve_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS talca_ve_sp_eco: 31 passed; not applicable: rebuilt, levels, faults

Each run's record check passed (17 of 17 figures within 2% of
``runs/signoff.csv``). The final DEF and GDS of every configuration have
the sums below: the base, ECO and grade those of release 1.1, and the
spare base and the change those of run 16's layouts.

=================  ==========  ==========  ======================================
Configuration      DEF         GDS         Against
=================  ==========  ==========  ======================================
Base               0bc18923    f7c9ce92    release 1.1 (and 1.0), equal
ECO revision       f6b8922a    141b3238    release 1.1 (and 1.0), equal
133 MHz grade      69840890    5c98fd21    release 1.1, equal
Spare base         7bcdf5e3    7a2355b2    run 16, equal
Metal-only change  b86f16a9    94f2ae68    run 16, equal
=================  ==========  ==========  ======================================

The main sign-off figures follow, at the slow corner on sign-off's
parasitics for setup and at every corner for hold.

=================  ==========  ==========  ===========  ==========  =============================
Configuration      Setup WNS   Hold WNS    Damping      Power       Frozen check: added, removed,
                   (ns)        (ns)        loop (ns)    (mW)        resized, moved
=================  ==========  ==========  ===========  ==========  =============================
Base               +0.484      +0.054      +2.118       18.11       n/a
ECO revision       +0.374      +0.054      +0.507       18.82       241, 15, 1, 0
133 MHz grade      +0.081      +0.069      +2.200       20.39       outline, ports, pins only
Spare base         +0.761      +0.071      +4.119       18.66       outline, ports, pins only
Metal-only change  +0.437      +0.071      +0.761       19.39       0, 0, 0, 0
=================  ==========  ==========  ===========  ==========  =============================

The project's own scripts passed on the same layouts: the scan shift
through 8 chains (4,754 flops in the base and grade, 4,755 in the ECO
revision, 4,787 in the spare base and the change), the four-state runs of
the netlists, the unreset runs, the measurement scripts with the damping
loop above (the spare base held to 3.5 ns), the ECO cell count (241
added, 1 resized, 15 removed), the equivalence checker on the routed
netlists of the ECO revision, the grade, the spare base and the change
(exit 0 each), the spare reports (950 spares free in the spare base, 248
used and 702 free in the change), the mask comparison of the change
(Metal2 to Metal5 and Via1 to Via4 differ, every front-end layer
identical), and in ``make views`` the comparison of each configuration's
three timing views and of its abstract with the base's.

CI (``.ci/run``, ``make ci THREADS=8``) ran on a fresh clone of commit
3ce48d5, whose scripts are those of the release, with an empty home
folder. It passed in 12 min 53 s with exit 0, and its check tests grew
from 117 to 175 (and 4 subtests). It now also runs the spare base's lock
and configuration check, its layout through detailed placement with the
spare stage, its floorplan check, the equivalence of its placed netlist
and its early sign-off.

Not run in this release run: the sizing and trial targets (``make
sp-sizing``, ``make sp-trial``), which decided the plan in run 15 and do
not feed the layouts.
