==========================================
Run 19: layout and sign-off of talca_ve_lp
==========================================

The low-power revision of run record 18 was laid out four times before it
signed off. The first layout took the RTL changes alone, with the base's
flow settings; two trials then tried the clock tree and repair settings
side by side; the last took a further RTL change and the settings that
the trials and the review kept. Power figures are sign-off's power check
at the typical corner on the base's workload, run with ``--only power``
for the first three layouts and as part of the full run for the last.

Layouts
=======

=====================================  ========  =======  =======  ========
Layout                                 Power     Clock    Setup    Hold
                                       (mW)      (mW)     (ns)     (ns)
=====================================  ========  =======  =======  ========
Base, release 1.2 (run 17)             18.108    3.925    +0.484   +0.054
RTL changes, base flow settings        15.678    3.405    +0.209   +0.048
Trial: power priced, power recovery    15.477    3.214    +0.163   +0.046
Trial: as above, tree slew aim 140 ps  14.815    2.595    +0.102   +0.042
and no ``sg13g2_buf_16``
Signed off: odd lag held between       14.848    2.706    +0.111   +0.037
samples, no power recovery
=====================================  ========  =======  =======  ========

Setup and hold of the three middle rows are the flow's own figures, the
others sign-off's. The RTL changes took 2.43 mW, most of it in the
multipliers (1.16 mW) and the front end (0.45 mW), and 0.55 mW in the
clock tree from the sinks that left the free clock. Power pricing and
recovery took 0.20 mW more, and the tree's own settings 0.66 mW.

Power recovery (``repair_timing -recover_power``) left 570 hold ends to pad
again in the trial, which took 549 more hold cells, so the signed-off
flow does not use it. The first two layouts of the signed-off settings
stopped in the clock tree stage: ``scan_en tree: 796 buffers and
inverters, widest fanout 12``. Setup repair that spends slack on power
took buffers out of the ``scan_en`` tree, which is constant in functional
timing, and left a net with twelve loads against the kit's limit of 8.
The electrical repair now runs again after every setup repair of the
revision, and the tree stage's check then read ``widest fanout 8``.

Holding the lag select at the odd lag between samples took 0.12 mW from
the multipliers (4.801 to 4.683 mW for the four), half of the 0.25 mW
estimated in run record 18.

Sign-off
========

``make signoff-lp`` at commit f7f6ea4 passed 30 of 31 checks; the last,
``record``, failed because the revision had no row in ``signoff.csv``
yet. ``make record-lp`` then ran every check again on the same layout and
wrote the rows, with the same figures:

::

    PASS  slack        36 of 36 items passed, 76 s
    PASS  clocks       16 of 16 items passed, 128 s
    PASS  frozen       4 of 4 items passed, 165 s
    PASS  mutants      2 of 2 items passed, 178 s
    PASS  power        4 of 4 items passed, 358 s
    PASS  drc          3 of 3 items passed, 1120 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS talca_ve_lp: 30 passed; not applicable: rebuilt, levels, faults, record

The figures:

=====================================  =============  =============
Figure                                 Base           Low-power
=====================================  =============  =============
Power at the workload (mW)             18.108         14.848 (-18.0%)
Internal / switching / leakage (mW)    11.939 /       9.287 /
                                       6.158 / 0.011  5.550 / 0.011
Clock / sequential (mW)                3.925 / 8.178  2.706 / 6.214
Combinational / macro (mW)             5.439 / 0.567  5.362 / 0.567
Placed cells                           39,690         39,973
Cell area (um2)                        634,630        619,119
Flops                                  4,754          4,589
Clock gates                            100            113
Clock tree buffers                     978            973
Hold cells                             275            581
Register clock spread, slow (ns)       0.238          0.350
Mean clock arrival, slow (ns)          1.906          1.786
Clock skew, sign-off (ns)              0.212          0.325
Setup WNS, functional, slow (ns)       +0.484         +0.111
Hold WNS, fast (ns)                    +0.054         +0.037
Setup WNS, shift, slow (ns)            +27.040        +26.604
Damping loop slack, slow (ns)          +2.118         +2.405
Fit cycles, samples dropped            3,876, 0       3,876, 0
Mutants, control mutants               26/30, 20/20   26/30, 20/20
Wire length (um)                       2,850,690      2,958,669
Global route overflow (tracks)         2,138          1,776
Router and DRC deck violations         0, 0           0, 0
=====================================  =============  =============

The clock spread, hold cells and tree buffers come from the flow's final
report, ``make hold-trace`` and ``make power-breakdown``; the damping loop
from ``make lp-measure`` on sign-off's parasitics; the rest from the
sign-off reports. The power by unit (``runs/talca_ve_lp_power.rpt``
against ``runs/talca_ve_power.rpt``):

=====================  ======  =========  =======
Unit                   Base    Low-power  Change
=====================  ======  =========  =======
Front end              1.641   1.205      -0.436
Four multipliers       5.957   4.683      -1.274
Eight gate             2.526   2.585      +0.059
accumulators
Four shot              1.123   1.072      -0.051
accumulators
SRAMs                  0.567   0.567      0.000
Fit engine             2.428   2.124      -0.304
Result FIFO, csr,      0.109   0.109      0.000
bridge
Clock tree             3.685   2.434      -1.251
Top level              0.058   0.046      -0.012
Total                  18.108  14.848     -3.260
=====================  ======  =========  =======

The gates on the lanes' steps saved 0.05 mW in the shot accumulators,
about half of the 0.11 mW that the steps' 20 flops had taken. The gate accumulators gained 0.06 mW,
which no change of their RTL explains; it lies within the spread of their
placement and wiring between two layouts.

Cost
====

Setup slack fell from +0.484 to +0.111 ns, since repair now gives slack
beyond its aim to power, and hold from +0.054 to +0.037 ns. The tree's
skew rose with its slew aim (0.325 ns at sign-off against 0.212 ns), and
with it the hold cells, 581 against 275: 344 at the SRAM inputs (158 in
the base), 137 on scan shift paths (40), 67 at output ports (66) and 33
on functional paths (11). They take 0.029 mW. The routed repair round ran
once, started by setup (-0.276 ns before it), and added no hold cell,
since hold was met (design review, DR-52); in the spare base such a round
added 703.

The damping loop kept 2.405 ns against the 1.7 ns that the improvement
rule needs. The loop's other ends, the clock-gate enables of the damping
unit, kept 4.03 to 4.13 ns from the cost registers (4.00 to 4.06 in the
base). The compare path into ``u_convert.less1_q``, which the rule also
lengthens, kept 1.062 ns against the base's 1.294 ns, on sign-off's
parasitics.

Review of release 1.2
=====================

G1. ``flow/hold_trace.tcl`` (``make hold-trace``) traces every hold cell
to its end pin, start and end flop, their clock leaves and the skew
between them. Of the spare base's 1,127 hold cells, 534 are on scan shift
paths (``SCD``), 401 at SRAM inputs, 131 at output ports and 61 on
functional paths, against 40, 158, 66 and 11 in the base; run 16's "743
on scan paths" could not be reproduced by any count and is replaced by
these. The routed repair round added 703 of them: routed setup slack
(0.605 ns) fell short of the spare base's 0.8 ns margin while hold was
met at +0.064 ns, and the round padded every hold end to 0.1 ns, which
the base never did. The clock tree stage added 95 more than the base, on
chain links between clock-gate subtrees whose estimated skew there (up
to 0.097 ns) was gone after routing. Stitch order is not the cause: no
hold cell lies between two flops on one leaf, and chain links are as
long in both layouts (mean 36 um). Spare flops are on 22 of the paths.
One path of the spare base, by the trace:

::

    SCD  2 cells  skew +0.033 ns  slack 0.173 ns, about 0.090 ns without them
    u_fit_engine.u_sequencer.fields_q[42] (clkbuf_leaf_0__00560_) ->
    u_fit_engine.dst_q[0][5]/SCD (clkbuf_leaf_129_clk)

The released layouts stay as they are. The low-power flow sets
``eco_hold_when_missed``, so its routed round pads hold only where it
misses.

G2. The spare report now gives each unit's distance to the nearest free
spare of each type (section 14.9 of the specification, DR-51).

Checks
======

``make lp-layout-checks lp-measure`` passed on the signed-off layout: the
routed netlist is proved equal to the revision's RTL, the scan shift
passes through all 8 chains (4,589 flops, chains of 646 and 67), the
four-state runs of the RTL and the netlist pass, the unreset check on
``op_q`` passes, the SRAMs stand at the base's places and orientations
(``lp-floorplan-check``, 8 of 8), and the lockstep comparison agrees with
the base at every port in all twelve runs. The project's equivalence job
was also run with the base's RTL as reference against the revision's
synthesized netlist; it ended not equivalent at
``g_lane[0].u_lane.g_set[0].u_sram.u_macro.A_ADDR[0]``, where the lanes
now access the SRAMs one cycle earlier, as section 15 of the
specification says.

The mutants drawn on the revision's RTL leave the same four survivors as
the base's: the idle SRAM reads of mutant 1, ``fit_start`` inverted while
the sequencer is busy, ``op_q`` without reset (which the unreset check
covers) and the LAMBDA ceiling, for the reasons that run record 07 gives.
Coverage is 99.8% of lines and 99.4% of branches, as in the base.

Not run: a delay-annotated simulation that would count the multipliers'
glitches, which sign-off's power leaves out (DR-59), and a trial of the
improvement rule on the revision.
