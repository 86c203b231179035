===================================================
Run 39: APB reset mend and release 1.9
===================================================

Release 1.9 is commit f10c66f. It mends two faults of the APB bridge's
core reset handling (DR-108, DR-109), makes the hand-off SDC views stand
alone (DR-110), and lays every configuration out again with the mended
RTL. The machine was new, so the build folder started empty, and the
work ran in the working tree: each layout stage that failed on the new
netlists was mended in a commit of its own and built again from the
stage that changed, the sign-off figures were recorded, and ``make
release THREADS=4`` then ran once, from 12:03 to 14:22, with nothing else
on the machine. It found every layout up to date and ran the sign-off
command on all eleven configurations, two at a time, and the project's
own scripts.

1. Bridge and csr
=================

The csr's acknowledge now resets to 1 and falls once the synchronized
request is low, and the bridge raises a request only while its
synchronized acknowledge is low. A request raised after a core reset
therefore always finds the csr out of reset and shows it a rise, whatever
the ratio of the clocks. One ``pclk`` register samples the bridge's
``rst_n`` sense, every decision of an access is taken from it, and the
request is high exactly in ``REQUEST``. Two further faults came out of
the tests on the way:

* With the copy one cycle late, a request could still be raised just
  after ``rst_n`` fell, and after a reset pulse shorter than the minimum
  the released csr took it while the bridge answered SLVERR
  (``apb_csr_tb`` with the simulator's seed 1). The sense now clears the
  request flop at once.
* The copy left out a reset in the last cycle before the edge that raises
  ``apb_pready``, which the top-level testbench's core reset phases
  require to fail the access (an APB read of 0x020 with ``rst_n``
  falling 15 ns before ``apb_pready`` rose). The copy taken at that edge
  now raises ``apb_pslverr`` and masks ``apb_prdata`` while
  ``apb_pready`` is high, and the read register is cleared at the edge
  that ends that cycle.

The unit bench ``apb_reset_tb`` was written for this job from the
interface reference. Its results on the RTL before the mend (release
1.8) and after it:

=====================================  ======================  ============
Group                                  Before                  After
=====================================  ======================  ============
Release of ``rst_n``, 4,480 accesses,  2,472 failures, all     0
``clk`` 8.47 to 100 ns                 hangs (0 at 8.47 ns,
                                       576 of 640 at 50 ns)
Reported case, ``clk`` 20 ns           hangs                   OKAY, 0xFF
Reset at the edge ending the setup,    16 failures, the        0
split forced (way b)                   request held high
Reset at the ``apb_pready`` edge,      16 failures             0, all
split forced (way b)                                           SLVERR
``pclk`` stopped 2 to 200 us, 120      24 failures             0
cases
``presetn`` in a read, ``clk`` 40 to   0                       0
100 ns, three ``clk`` periods
Verdict                                FAIL, 2,529 errors      PASS
=====================================  ======================  ============

The longest answer, from the end of the setup phase to the edge that
raises ``apb_pready``, was 160 ns at ``clk`` 8.47 ns and 920 ns at
100 ns, 8 ``clk`` plus 6 ``pclk`` periods, inside the bound of 9 ``clk``
plus 6 ``pclk`` periods that the interface reference now gives. With
``presetn`` held only 60 ns, 9 of 240 cases lose the write to the
abandoned read's late acknowledge, which the reset minimum of three
periods of the slower clock excludes. ``apb_csr_tb`` passes simulator
seeds 1 to 40; it had been run with ``+seed`` only, which it does not
read, and now also gets the simulator's own seed. The top-level
testbench, which is locked, passes in every configuration's sign-off.

2. Hand-off SDC views
=====================

Each mode's view was the project's constraint file with its period line
edited, so it sourced ``constraints/common.sdc`` and the sign-off
installation's helper, and the functional view read ``CORE_PERIOD`` from
the environment. A session on each layout now writes every constraint
of the mode out, with the reference register of the port budgets named.
``checks/mode_view.py`` compares, in every configuration and both modes,
worst setup and hold slacks between ports and both clocks, total
negative slack and periods from the project's constraints and from the
view read in its own folder with ``CORE_PERIOD=1.0``. All 22 views pass.
On the base layout the old shift view stops at the missing
``common.sdc`` (``couldn't read file "constraints/common.sdc"``), and the
old functional view with ``CORE_PERIOD=1.0`` gives 25 differences, the
period among them.

3. Layout stages mended
=======================

The new netlists broke five stages, each mended in its own commit:

================================  =========================================
Fault                             Mend
================================  =========================================
Area-recovered ECO: the fanout    base cells locked through that repair
repair shifted 3 base gates by    (DR-111)
up to 3.8 um, against its bound
of none
Second low-power, then            the nearest leaf of the same clock with
area-recovered ECO:               room, found by pin direction, and the
``ctrl_q``'s leaf drove 8 pins    flop placed beside that leaf's sink
                                  nearest ``ctrl_q`` (DR-112)
ECO revision: damping loop        the loop sizing of the later ECOs,
+0.417 ns placed, -0.269 ns       +0.463 ns on that layout
routed
ECO revision: two base names      legalized as new cells and counted as
given to gates of another         moved (DR-111)
function, off the site grid
Area-recovered base: the shift    a setup loss that leaves the worst path
hold delay cell cost the worst    positive passes, with its figure printed
path 0.15 ns (0.910 to 0.761)
Base and ECO revision: timing     the reset ports' buffers kept through
repair removed the ``rst_n``      repair, as the scan inputs' were
port buffer (sign-off's
electrical check)
================================  =========================================

The last fault showed in the figure runs below, so every layout was
built once more before the release run.

4. Figures
==========

The new layouts moved the main figures beyond the record check's 2% (the
base's setup slack from +0.484 to +0.172 ns among them), so each
configuration's figure checks ran once with ``--record`` on the layouts
of commit dba2646, 2 minutes each, and ``runs/signoff.csv`` was
committed (f10c66f). The release run's ``record`` check then passed on
every configuration. Its figures:

====================  =======  =======  ========  ========  ==========
Configuration         Setup    Hold     Damping   Power     IR drop
                      (ns)     (ns)     (ns)      (mW)
====================  =======  =======  ========  ========  ==========
Base                  +0.172   +0.039   +1.829    18.18     0.058%
ECO revision          +0.168   +0.039   +1.076    18.87     0.058%
133 MHz grade         +0.087   +0.034   +2.129    20.58     0.103%
Spare base            +0.743   +0.063   +4.038    18.72     0.081%
Metal-only change     +0.445   +0.060   +0.738    19.42     0.081%
Low-power revision    +0.129   +0.005   +2.671    14.81     0.045%
Long-range            +0.136   +0.064   +2.775    15.69     0.077%
derivative
Second low-power      +0.149   +0.051   +3.038    13.45     0.065%
revision
Second low-power ECO  +0.063   +0.051   +1.955    14.18     0.065%
Area-recovered base   +0.193   +0.047   +2.601    18.53     0.044%
Area-recovered ECO    +0.181   +0.047   +1.501    19.27     0.044%
====================  =======  =======  ========  ========  ==========

The ECO revision changes 213 cells (211 added, 2 base names placed
again), the metal-only change uses 255 spares, the second low-power ECO
changes 241 and the area-recovered ECO 175, with none moved in the last
two. With the rule off, the second low-power ECO draws 13.455 mW against
13.446 mW and the area-recovered ECO 18.539 mW against 18.530 mW. The
area-recovered ECO's leaf sinks come 4.3 to 4.5 ps later at the slow
corner, and ``u_convert.less1_q`` keeps 1.002 ns against the revision's
1.287 ns.

5. Verdicts and memory
======================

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

The derivative's open item is its listed mutant check, tried again: 25 of
30 caught, mutant 23 surviving with the same proof limits. Every one of
the project's own scripts passed, among them eleven scan shift runs,
eleven measurement runs (``VERDICT PASS: 12 figures, 0 failed``), the
ECO cell counts and the derivative's mutant proof. ``signoff lock``
passes. ``checks/memory_watch.py`` sampled 1,673 times: memory in use
peaked at 32.5 GB at 53.3 minutes, at least 14.7 GB stayed available,
and the build folder ended at 33.2 GB, in 8,374 s.

The final DEF and GDS sums (first 8 hex digits of SHA-256):

===========================  ========  ========
Configuration                DEF       GDS
===========================  ========  ========
Base                         aa333d74  69f5c6e1
ECO revision                 f264fa5f  f283a0dc
133 MHz grade                befdbb91  e3418036
Spare base                   dd9e1465  d77df5af
Metal-only change            4e1b2281  18c6bd4b
Low-power revision           33a7149a  09eac725
Long-range derivative        e6b634b6  b5f42c94
Second low-power revision    ea5f8bd5  eeef520d
Second low-power ECO         3b0d1174  56ce423d
Area-recovered base          bf0f4e9e  eff7c315
Area-recovered ECO           af3ffce2  d5541800
===========================  ========  ========

6. Not checked
==============

* The release run started from layouts built in the same folder, not
  from a clean clone, because the stages were mended one by one; the
  layouts are deterministic and every stage is keyed on its inputs'
  content. CI from a clean clone builds the base to placement and the
  area-recovered base and its ECO to routing.
* The power gap runs, the glitch trials, the power breakdowns and
  pictures, the ROM region trial and the wire classes were not run on
  these layouts. Their figures stay those of their own run records.
* ``apb_reset_tb`` samples clock phases and release moments, so the
  answer bound is met in every case run but not proven, and the
  simulator models no metastability.
