======================================
Run 23: release 1.4 from a clean clone
======================================

Release 1.4 adds the long-range derivative to the six configurations of
release 1.3. ``make -j3 signoff THREADS=4`` ran from a clean clone of
commit b391a19 under the project folder, with an empty build folder. It
rebuilt all seven configurations from synthesis to GDS, views and
pictures, but stopped twice before every sign-off run had ended, for
causes of the machine and not of the project:

* The disk filled while the first sign-off runs went on beside a CI run
  and the working folders of earlier runs. Four runs stopped on
  ``No space left on device``. The old folders were deleted, and ``make
  -j4 signoff THREADS=3`` went on in the same build folder, where every
  layout stage was up to date and nothing was built again.
* With four sign-off runs and a CI run side by side the machine ran out
  of memory, and the kernel ended the grade's and the spare base's runs
  (``Error 137``; each sign-off process held about 7 GB). By then the
  base and the low-power revision had passed.

The remaining sign-off targets then ran by name in the same build folder
(``make -j3 signoff-grade signoff-sp signoff-eco``, ``make signoff-lr``
and ``make signoff-sp-eco``), followed by the project's scripts of the
``signoff`` target. One base floorplan stage ran again on the way, since
a stopped run had left its stamp behind, and gave the same checkpoint;
no later stage ran again.

.. code-block:: text

   SIGNOFF PASS talca_ve: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS talca_ve_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS talca_ve_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS talca_ve_sp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS talca_ve_133: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN talca_ve_lr (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
   SIGNOFF PASS talca_ve_sp_eco: 31 passed; not applicable: rebuilt, levels, faults

Every run's record check passed (17 of 17 figures within 2% of
``runs/signoff.csv``), the long-range derivative's too, against the rows
that run 22 wrote. Its one open item is the mutant check on the listed
``tool:`` row (design review, DR-70).

The final DEF and GDS of the six configurations of release 1.3 have
release 1.3's sums, and the long-range derivative's have the sums of its
third layout in run 22.

==================  ==========  ==========  ======================================
Configuration       DEF         GDS         Against
==================  ==========  ==========  ======================================
Base                0bc18923    f7c9ce92    release 1.3 (and 1.2, 1.1, 1.0), equal
ECO revision        f6b8922a    141b3238    release 1.3 (and 1.2, 1.1, 1.0), equal
133 MHz grade       69840890    5c98fd21    release 1.3 (and 1.2, 1.1), equal
Spare base          7bcdf5e3    7a2355b2    release 1.3 (and 1.2), equal
Metal-only change   b86f16a9    94f2ae68    release 1.3 (and 1.2), equal
Low-power revision  a9c8a706    cda74c55    release 1.3, equal
Long-range          4b4982d4    b8f46155    run 22, equal
derivative
==================  ==========  ==========  ======================================

The main sign-off figures follow, at the slow corner on sign-off's
parasitics for setup and at every corner for hold. The first six equal
release 1.3's.

==================  ==========  ==========  ===========  ==========
Configuration       Setup (ns)  Hold (ns)   Power (mW)   IR drop
==================  ==========  ==========  ===========  ==========
Base                +0.484      +0.054      18.108       0.044%
ECO revision        +0.374      +0.054      18.823       0.044%
133 MHz grade       +0.081      +0.069      20.386       0.056%
Spare base          +0.761      +0.071      18.662       0.048%
Metal-only change   +0.437      +0.071      19.395       0.049%
Low-power revision  +0.111      +0.037      14.848       0.054%
Long-range          +0.118      +0.027      15.472       0.090%
derivative
==================  ==========  ==========  ===========  ==========

The project's scripts of the ``signoff`` target passed on every
configuration: scan shift, four-state runs, the unreset check and the
measurements, the equivalence of every routed netlist that the target
proves, the lockstep comparisons, the spare reports and mask comparison,
and the derivative's mutant proof. The damping loop kept +2.118 ns in the
base, +0.507 ns in the ECO revision, +2.200 ns in the grade, +4.119 ns in
the spare base, +0.761 ns in the change, +2.405 ns in the
low-power revision and +2.429 ns in the derivative.

The CI command ran from a clean clone of commit 524b729 with an empty
home folder and passed in 32 minutes, with four sign-off runs of this
release beside it on the machine; a clean clone of commit 8687026 passed
in 15 minutes with one sign-off run beside it.
