================================================================
Run 26: layout and sign-off of talca_ve_lp2, and its glitch goal
================================================================

The second low-power revision of specification section 17 was laid out
five times. Every layout had the base's outline, pins and SRAM places and
the first revision's flow settings, with shift hold repaired before
detailed routing. Each was measured with the project's delayed workload
run (``make power-gaps``: SDF max at the typical corner, sample bus held,
the whole block priced per instance over sign-off's window), against the
base and the first revision measured by the same runs. The base draws
23.809 mW so, so the goal of a 15% saving is 20.237 mW or less.

1. Layouts
==========

=================================  ========  ========  ======  ======  ======
Layout                             Sign-off  Delays,   Saving  Setup   Hold
                                   (mW)      held bus  (%)     (ns)    (ns)
                                             (mW)
=================================  ========  ========  ======  ======  ======
Base (release 1.2)                 18.108    23.809            +0.484  +0.054
First revision (release 1.3)       14.848    21.502    9.7     +0.111  +0.037
1. Carry-save products into        14.742    stopped           +0.123  +0.050
three-input accumulators
2. Products straight into the      13.194    20.674    13.2    +0.111  +0.043
accumulators
3. As 2, power priced in           13.459    20.326    14.6    +0.244  +0.040
synthesis at weight 1, signed off
4. As 3, weight 2                  13.372    20.502    13.9    +0.126  +0.039
5. As 3, weight 4                  13.503    21.173    11.1    +0.176  +0.050
=================================  ========  ========  ======  ======  ======

Sign-off's power comes from ``signoff run --only power`` on layouts 1, 2,
4 and 5 and from the full run on layout 3. Setup and hold are the flow's
final report but for layout 3 and the first two rows, which are
sign-off's. Layout 1's RTL (hand-written Baugh-Wooley rows, a Wallace
tree to carry-save form and three-input accumulators) was not committed
when it was laid out, because the one-lane trial of run record 25 showed
it 1.5 mW a lane worse with delays, and its delayed block runs were
stopped. Layouts 2 and 3 are commits d21396c and 35c95af. Layouts 4 and 5
differ from 3 in ``LP2_POWER_WEIGHT`` alone and were built in scratch
folders. The power figures of layouts 1, 4 and 5 (sign-off's power check
and the held-bus runs) were run by hand on those folders, and no make
target rebuilds them.

Layout 1's RTL is now in ``trials/lp2_layouts/layout1``. Its block files
were not kept, so it was restored from the one-lane trial's multiplier,
carry-save tree and accumulators, with the released revision's front end
and a top level wired to the carry-save ports. Synthesized from a clean
clone of commit 246fee3, the restored set gives the estimate of layout
1's first synthesis to the last digit: 38,674 cells, 4,417 of them
registers, and 0.12 ns to spare at 8.47 ns (Tool log excerpts, section
4, quotes the line).

The commands below rebuild layouts 1, 4 and 5, each in a folder of its
own under ``LP2_LAYOUTS`` (``build/lp2_layouts`` by default), after the
base's synthesis, floorplan and pins where those are missing.

::

    make -f trials/glitch/trials.mk lp2-layout1
    make -f trials/glitch/trials.mk lp2-layout4
    make -f trials/glitch/trials.mk lp2-layout5

All three were rerun once from the clean clone of commit 246fee3 with
``THREADS=4``, in 1.5 minutes each. The table compares the flow's final
report of each rebuild with that of its first build:

======  ===============  ===============  ===============  ===============
Layout  Setup (ns),      Hold (ns),       Cells, first /   Cell area
        first /          first /          rebuilt          (um2), first /
        rebuilt          rebuilt                           rebuilt
======  ===============  ===============  ===============  ===============
1       +0.123 / +0.121  +0.050 / +0.047  44,202 / 44,205  648,274 /
                                                           648,347
4       +0.126 / +0.126  +0.039 / +0.039  40,033 / 40,033  613,416 /
                                                           613,416
5       +0.176 / +0.176  +0.050 / +0.050  40,330 / 40,330  615,089 /
                                                           615,089
======  ===============  ===============  ===============  ===============

Layouts 4 and 5 came out as first built. Layout 1 was first built before
the scan stitch and port buffer changes of commits 13a469e and 171b985,
which its rebuild runs, so its figures moved slightly. Sign-off's power
and the held-bus runs were not rerun on the rebuilds.

**The goal is missed.** The best layout, 3, draws 20.326 mW with delays
and the bus held, 14.6% below the base, where 15% is the goal (20.237
mW); at the SDF's min values it saves 14.2%. The goal command ends:

::

    Second low-power revision with delays and the bus held: 20.326 mW against at most
    20.237 mW, a saving of 14.6% (misses the 15% goal)

Without product registers the arrays' glitches reach both accumulators'
adders of their lane. The lanes' datapath (multipliers, gate
accumulators and every cell into their registers) draws 1.05 mW less
than the first revision's without delays, but glitches 0.19 mW more
(6.306 against 6.115 mW), and with layout 2's synthesis 0.85 mW more.
Pricing power in synthesis took 0.66 mW of that glitch power back at
weight 1, but not at weights 2 and 4, whose layouts glitch more: the
figure moves by several tenths of a milliwatt with each synthesis, so
the weight was not swept further, and layout 3 stands. The miss is
listed in ``signoff/pending`` (``lp2-glitch-goal``).

2. Sign-off
===========

``make record-lp2`` on layout 3 (the flow of commit 171b985 and later, which release commit 35c95af rebuilds) gave:

::

    PASS  slack        36 of 36 items passed, 97 s
    PASS  electrical   19 of 19 items passed, 96 s
    PASS  power        4 of 4 items passed, 431 s
    figures: bench_fit_cycles=3876 bench_samples_dropped=0 synth_cells=35071
             die_area_um2=3.2864e+06 cell_area_um2=6.1315e+05 power_mw=13.459
             setup_slack_ns=0.24418 hold_slack_ns=0.039555
    SIGNOFF PASS talca_ve_lp2: 30 passed; not applicable: rebuilt, levels, faults, record

It took 20.5 minutes. The first full run, on layout 3 before the port
buffer fix below, failed only ``electrical`` (``fail port_buffers: 1
ports meet logic with no buffer or pad between: rst_n``) and ``record``,
which had no rows yet (DR-82). The static drop is 0.048% on VDD and
0.045% on VSS. ``make lp2-layout-checks lp2-measure`` passed: the routed
netlist equals the RTL, the SRAM places and pins are the base's, the 8
chains shift 4,417 flops, no control output is unknown after reset, the
workload matches the model with ``op_q`` unreset, the lockstep comparison
agrees with the base at every port in all twelve runs, and the damping
loop keeps 2.702 ns on sign-off's parasitics (at least 1.7).

The lockstep comparison was also run once on the revision with a fault
put into a copy of its gate accumulator (the first product of a gate
starting from 17 in place of 16), and failed, as it must:

::

    run 12  +test=core_reset_phases +cases=gates_one +seed=12 +period_ns=8.47  FAIL mismatch:
        res_data at 53276.300 ns (falling clk): base 13000abd203e0026, low-power 13000b79203e0026
    FAIL lockstep: 10 of 12 runs failed

The views (``make views``) pass the abstract comparison with the base's
(size, pins, shapes and obstructions; antenna figures differ on 153
pins), and the timing views, each written in a session of its own, are
ordered by corner in every one of their 436 delay tables.

3. Hold in both modes
=====================

The layout tool times two modes in one session (``define_scene`` with
``-mode``, ``read_sdc -mode``). Naming the first mode drops what was read
into the default one, so the functional constraints are read again under
``set_mode func``. Every endpoint's slack in the shared session equalled
that of single-mode sessions on the first revision's global route. After
global routing ``flow/hold_both_modes.tcl`` times both modes and pads
scan data inputs and scan output ports whose shift hold is under 0.05 ns
at the fast corner. On layout 2 it padded one SCD pin; on layout 3 shift
hold was already 0.071 ns there and nothing was padded, and the routed
shift-hold stage then padded one scan input path from 0.040 to 0.050 ns.
Sign-off's worst shift hold is +0.040 ns at the fast corner, at an SRAM
data input that the functional mode times too. The stage also gives
every input port that meets logic a buffer again (``rst_n`` and
``scan_en``), and fails if functional setup or hold gets worse by more
than 5 ps.

4. Against the base and the first revision
==========================================

The power by unit comes from the zero-delay and delayed held-bus runs of
``make power-gaps``, in mW. In the second revision the arrays have no
register of their own, so the breakdown gives them to the gate
accumulators, and the multipliers and gate accumulators are best read
together. The SRAM row holds the macros and their wrappers.

=========================  ===============  ===============  ===============
Unit (no delays / SDF      Base             First revision   Second revision
max, bus held)
=========================  ===============  ===============  ===============
Front end                  1.417 / 1.422    1.028 / 1.033    1.048 / 1.058
Multipliers and gate       8.544 / 13.745   7.324 / 13.437   6.250 / 12.558
accumulators
Shot accumulators          1.079 / 1.146    1.029 / 1.095    1.036 / 1.115
SRAMs                      0.580 / 0.578    0.588 / 0.594    0.598 / 0.600
Fit engine                 2.428 / 3.036    2.127 / 2.740    2.105 / 2.733
Result FIFO, CSR, bridge   0.109 / 0.109    0.109 / 0.109    0.109 / 0.109
Clock tree                 3.734 / 3.734    2.467 / 2.467    2.111 / 2.111
Top level                  0.036 / 0.036    0.027 / 0.027    0.045 / 0.045
Block                      17.927 / 23.809  14.699 / 21.502  13.301 / 20.326
=========================  ===============  ===============  ===============

The other figures come from sign-off, the flow's final report and the
power breakdowns in ``runs/``:

=====================================  ==============  ==============  ==============
Figure                                 Base            First           Second
=====================================  ==============  ==============  ==============
Lanes' datapath toggles, no delays     662,420,925     637,837,474     653,857,937
Lanes' datapath toggles, SDF max       1,290,243,423   1,399,614,087   1,364,329,485
Lanes' datapath glitch power (mW)      5.203           6.115           6.306
Placed cells                           39,690          39,973          39,951
Cell area (um2)                        634,630         619,119         613,149
Flops                                  4,754           4,589           4,417
Clock gates                            100             113             113
Clock tree buffers                     978             973             945
Hold cells                             275             581             527
Register clock arrival, slow (ns)      1.879 to 2.117  1.661 to 2.011  1.828 to 2.191
Setup WNS, functional, slow (ns)       +0.484          +0.111          +0.244
Hold WNS, fast (ns)                    +0.054          +0.037          +0.040
Damping loop slack, slow (ns)          +2.118          +2.405          +2.702
=====================================  ==============  ==============  ==============

``runs/talca_ve_lp2_routed.png`` is layout 3 routed, and
``runs/talca_ve_lp2_power_density.png`` its sign-off power on the scale
of the base's and the first revision's pictures (0 to 80 mW per mm2).

5. Failed and unchecked
=======================

* The goal (section 1).
* The simulator's delays are inertial, so glitches narrower than a cell's
  delay are dropped, perhaps more of the second revision's, whose arrays
  feed the adders directly (DR-80). The SDF comes from the nominal
  extraction, without crosstalk.
* Layouts 4 and 5 had no delayed run at the SDF's min values and no full
  sign-off.
* The power of layouts 1, 4 and 5 has no make target and was not rerun
  on their rebuilds.
* Only the workload run with seed 1 was simulated.
