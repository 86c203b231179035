=============
Talca-VE runs
=============

Every run that decided something is listed below, with the stage it
reached and its main figures. Timing is at the slow corner with OCV and
uncertainty: from the flow's own reports up to routing, and from the
sign-off command for runs 03 and 04. Hold is the worst over the fast and
slow corners. Overflow is the global router's count of tracks over the
adjusted capacity at the end of its first route call, after its reroute
iterations. In every routed run no gcell edge was then short of tracks,
so the overflow lay in the capacity that the layer adjustments hold back
(run record 11 gives the first iteration's counts beside it). Area is the
standard-cell area without fill. A record of each run follows the table.

=====  ========  ===================  =======  =====  =======  ========  =====  ===========
Run    Commit    Stage reached        WNS      TNS    Hold     Overflow  DRC    Cell area
                                      (ns)     (ns)   (ns)     (tracks)         (um2)
=====  ========  ===================  =======  =====  =======  ========  =====  ===========
01     297b9e9   synthesis            +0.14    0      n/a      n/a       n/a    518,234
02     7a0a7c0   detailed route       +0.139   0      +0.100   9,088     3,061  n/a
02     8c29c58   global route         +0.891   0      +0.100   1,172     n/a    n/a
03     66e1523   sign-off, FAIL       +0.121   0      +0.020   n/a       0      636,120
04     3218c42   sign-off, OPEN       +0.484   0      +0.054   2,138     0      634,630
05     b84d018   ECO detailed route   +0.394   0      +0.057   n/a       0      636,609
06     2414185   ECO sign-off, FAIL   +0.373   0      +0.054   n/a       0      636,610
07     94cb232   sign-off, PASS       +0.484   0      +0.054   n/a       0      634,630
07     94cb232   ECO sign-off, PASS   +0.374   0      +0.054   n/a       0      636,637
08     fddb369   sign-off, PASS       +0.484   0      +0.054   n/a       0      634,630
08     fddb369   ECO sign-off, PASS   +0.374   0      +0.054   n/a       0      636,637
09     b918842   sign-off, PASS       +0.484   0      +0.054   n/a       0      634,630
09     b918842   ECO sign-off, PASS   +0.374   0      +0.054   n/a       0      636,637
10     7ec7460   base at 7.50 ns      -0.486   -9.16  n/a      n/a       0      634,630
11     a199d47   133 sign-off, FAIL   +0.101   0      +0.131   1,307     0      652,077
11     933ec4b   133 sign-off, part   +0.139   0      +0.103   1,826     0      647,314
11     e7c4804   133 sign-off, PASS   +0.081   0      +0.069   2,030     0      647,616
12     026ea35   sign-off, PASS       +0.484   0      +0.054   2,138     0      634,630
12     026ea35   ECO sign-off, PASS   +0.374   0      +0.054   n/a       0      636,637
12     026ea35   133 sign-off, PASS   +0.081   0      +0.069   2,030     0      647,616
13     410d40b   sign-off, PASS       +0.484   0      +0.054   2,138     0      634,630
13     410d40b   ECO sign-off, PASS   +0.374   0      +0.054   n/a       0      636,637
13     410d40b   133 sign-off, PASS   +0.081   0      +0.069   2,030     0      647,616
15     bdc55f1   spare route          +0.824   0      +0.129   1,312     0      659,801
15     bdc55f1   spare ECO route      +0.276   0      +0.129   n/a       0      659,801
16     ced8fbe   spare, PASS          +0.761   0      +0.071   1,312     0      659,801
16     ced8fbe   spare ECO, PASS      +0.437   0      +0.071   n/a       0      659,801
17     3e2e2ce   sign-off, PASS       +0.484   0      +0.054   2,138     0      634,630
17     3e2e2ce   ECO sign-off, PASS   +0.374   0      +0.054   n/a       0      636,637
17     3e2e2ce   133 sign-off, PASS   +0.081   0      +0.069   2,030     0      647,616
17     3e2e2ce   spare, PASS          +0.761   0      +0.071   1,312     0      659,801
17     3e2e2ce   spare ECO, PASS      +0.437   0      +0.071   n/a       0      659,801
19     3adb82c~  low-power route      +0.209   0      +0.048   n/a       n/a    n/a
19     3adb82c~  low-power trial      +0.102   0      +0.042   2,237     0      n/a
19     f7f6ea4   low-power, 30 of 31  +0.111   0      +0.037   1,776     0      619,119
20     13d98dd   sign-off, PASS       +0.484   0      +0.054   2,138     0      634,630
20     13d98dd   ECO sign-off, PASS   +0.374   0      +0.054   n/a       0      636,637
20     13d98dd   133 sign-off, PASS   +0.081   0      +0.069   2,030     0      647,616
20     13d98dd   spare, PASS          +0.761   0      +0.071   1,312     0      659,801
20     13d98dd   spare ECO, PASS      +0.437   0      +0.071   n/a       0      659,801
20     13d98dd   low-power, PASS      +0.111   0      +0.037   1,776     0      619,119
22     7661324   long-range route     +0.109   0      +0.049   2,240     0      620,695
22     7661324   long-range, part     +0.128   0      +0.012   n/a       0      620,700
22     146310d   long-range, FAIL     +0.104   0      -0.006   2,143     0      622,793
22     19bddca   long-range, OPEN     +0.118   0      +0.027   2,143     0      622,822
23     b391a19   sign-off, PASS       +0.484   0      +0.054   2,138     0      634,630
23     b391a19   ECO sign-off, PASS   +0.374   0      +0.054   n/a       0      636,637
23     b391a19   133 sign-off, PASS   +0.081   0      +0.069   2,030     0      647,616
23     b391a19   spare, PASS          +0.761   0      +0.071   1,312     0      659,801
23     b391a19   spare ECO, PASS      +0.437   0      +0.071   n/a       0      659,801
23     b391a19   low-power, PASS      +0.111   0      +0.037   1,776     0      619,119
23     b391a19   long-range, OPEN     +0.118   0      +0.027   2,143     0      622,822
26     d21396c   2nd low-power route  +0.111   0      +0.043   n/a       0      612,077
26     171b985   2nd low-power, PASS  +0.244   0      +0.040   2,847     0      613,149
27     35c95af   sign-off, PASS       +0.484   0      +0.054   2,138     0      634,630
27     35c95af   ECO sign-off, PASS   +0.374   0      +0.054   n/a       0      636,637
27     35c95af   133 sign-off, PASS   +0.081   0      +0.069   2,030     0      647,616
27     35c95af   spare, PASS          +0.761   0      +0.071   1,312     0      659,801
27     35c95af   spare ECO, PASS      +0.437   0      +0.071   n/a       0      659,801
27     35c95af   low-power, PASS      +0.111   0      +0.037   1,776     0      619,119
27     35c95af   long-range, OPEN     +0.118   0      +0.027   2,143     0      622,822
27     35c95af   2nd low-power, PASS  +0.244   0      +0.040   2,847     0      613,149
28     d3769a3   2nd LP ECO route     +0.135   0      +0.041   n/a       0      614,653
28     d3769a3   2nd LP ECO, PASS     +0.244   0      +0.039   n/a       0      614,653
29     8ad0c0c   sign-off, PASS       +0.484   0      +0.054   2,138     0      634,630
29     8ad0c0c   ECO sign-off, PASS   +0.374   0      +0.054   n/a       0      636,637
29     8ad0c0c   133 sign-off, PASS   +0.081   0      +0.069   2,030     0      647,616
29     8ad0c0c   spare, PASS          +0.761   0      +0.071   1,312     0      659,801
29     8ad0c0c   spare ECO, PASS      +0.437   0      +0.071   n/a       0      659,801
29     8ad0c0c   low-power, PASS      +0.111   0      +0.037   1,776     0      619,119
29     8ad0c0c   long-range, OPEN     +0.118   0      +0.027   2,143     0      622,822
29     8ad0c0c   2nd low-power, PASS  +0.244   0      +0.040   2,847     0      613,149
29     8ad0c0c   2nd LP ECO, PASS     +0.244   0      +0.039   n/a       0      614,653
30     5ee6409   2nd LP ECO sized     +0.244   0      +0.039   n/a       0      614,664
32     b444c7b   ar trial A, GR       -2.462   -24.5  +0.101   19,915    n/a    n/a
32     b444c7b   ar trial B, GR       -0.219   -0.43  +0.100   10,292    n/a    n/a
32     b444c7b   ar trial C, GR       -0.446   -1.21  +0.100   12,858    n/a    n/a
33     b444c7b   ar 20 um gaps, FAIL  +0.119   0      +0.087   10,292    6      642,864
33     b444c7b   ar sign-off, PASS    +0.144   0      +0.110   10,363    0      644,749
34     8d58b8a   sign-off, PASS       +0.484   0      +0.054   2,138     0      634,630
34     8d58b8a   ECO sign-off, PASS   +0.374   0      +0.054   n/a       0      636,637
34     8d58b8a   133 sign-off, PASS   +0.081   0      +0.069   2,030     0      647,616
34     8d58b8a   spare, PASS          +0.761   0      +0.071   1,312     0      659,801
34     8d58b8a   spare ECO, PASS      +0.437   0      +0.071   n/a       0      659,801
34     8d58b8a   low-power, PASS      +0.111   0      +0.037   1,776     0      619,119
34     8d58b8a   long-range, OPEN     +0.118   0      +0.027   2,143     0      622,822
34     8d58b8a   2nd low-power, PASS  +0.244   0      +0.040   2,847     0      613,149
34     8d58b8a   2nd LP ECO, PASS     +0.244   0      +0.039   n/a       0      614,664
34     8d58b8a   ar sign-off, PASS    +0.144   0      +0.110   10,363    0      644,749
35     639fddd   ar trial D, GR       +0.650   0      +0.100   5,940     n/a    n/a
37     db06272   ar ECO, PASS         +0.140   0      +0.110   n/a       0      646,505
38     5249c2c   sign-off, PASS       +0.484   0      +0.054   2,138     0      634,630
38     5249c2c   ECO sign-off, PASS   +0.374   0      +0.054   n/a       0      636,637
38     5249c2c   133 sign-off, PASS   +0.081   0      +0.069   2,030     0      647,616
38     5249c2c   spare, PASS          +0.761   0      +0.071   1,312     0      659,801
38     5249c2c   spare ECO, PASS      +0.437   0      +0.071   n/a       0      659,801
38     5249c2c   low-power, PASS      +0.111   0      +0.037   1,776     0      619,119
38     5249c2c   long-range, OPEN     +0.118   0      +0.027   2,143     0      622,822
38     5249c2c   2nd low-power, PASS  +0.244   0      +0.040   2,847     0      613,149
38     5249c2c   2nd LP ECO, PASS     +0.244   0      +0.039   n/a       0      614,664
38     5249c2c   ar sign-off, PASS    +0.144   0      +0.110   10,363    0      644,749
38     5249c2c   ar ECO, PASS         +0.140   0      +0.110   n/a       0      646,505
39     f10c66f   sign-off, PASS       +0.172   0      +0.039   2,247     0      636,820
39     f10c66f   ECO sign-off, PASS   +0.168   0      +0.039   n/a       0      638,678
39     f10c66f   133 sign-off, PASS   +0.087   0      +0.034   2,717     0      646,162
39     f10c66f   spare, PASS          +0.743   0      +0.063   2,223     0      661,715
39     f10c66f   spare ECO, PASS      +0.445   0      +0.060   n/a       0      661,715
39     f10c66f   low-power, PASS      +0.129   0      +0.005   1,089     0      619,717
39     f10c66f   long-range, OPEN     +0.136   0      +0.064   2,290     0      622,446
39     f10c66f   2nd low-power, PASS  +0.149   0      +0.051   1,305     0      613,300
39     f10c66f   2nd LP ECO, PASS     +0.063   0      +0.051   n/a       0      615,383
39     f10c66f   ar sign-off, PASS    +0.193   0      +0.047   2,659     0      637,914
39     f10c66f   ar ECO, PASS         +0.181   0      +0.047   n/a       0      639,522
40     6dbef5e   sign-off, PASS       +0.172   0      +0.039   2,247     0      636,820
40     6dbef5e   ECO sign-off, PASS   +0.168   0      +0.039   n/a       0      638,678
40     6dbef5e   133 sign-off, PASS   +0.096   0      +0.015   2,376     0      651,691
40     6dbef5e   spare, PASS          +0.743   0      +0.063   2,223     0      661,715
40     6dbef5e   spare ECO, PASS      +0.445   0      +0.060   n/a       0      661,715
40     6dbef5e   low-power, PASS      +0.129   0      +0.005   1,089     0      619,717
40     6dbef5e   long-range, OPEN     +0.136   0      +0.064   2,290     0      622,446
40     6dbef5e   2nd low-power, PASS  +0.149   0      +0.051   1,305     0      613,300
40     6dbef5e   2nd LP ECO, PASS     +0.063   0      +0.051   n/a       0      615,383
40     6dbef5e   ar sign-off, PASS    +0.393   0      +0.054   2,723     0      644,580
40     6dbef5e   ar ECO, PASS         +0.384   0      +0.054   n/a       0      646,204
=====  ========  ===================  =======  =====  =======  ========  =====  ===========

Rows marked ECO are the ECO revision, laid out on the base's routed
database, so they have no global route of their own. Rows marked 133 are
the 133 MHz grade. Rows marked spare are the spare base, and spare ECO the
improvement rule made on it in the metal layers alone. Run 10 is timing
analysis alone, of release 1.0's base
layout at 7.50 ns on sign-off's parasitics. In run 11 the first row's
timing is the flow's (its sign-off failed the frozen check before its
figures were kept), the second row's setup comes from sign-off's
parasitics and its hold from the flow, and the third row is sign-off's.
Rows marked 2nd low-power are the second low-power revision; in run 26
the first row is the flow's and the second sign-off's. Rows marked 2nd LP
ECO are the improvement rule made on the second revision's routed
database; in run 28 the first row is the flow's and the second
sign-off's. Rows marked ar are the area-recovered base, and ar ECO the
improvement rule made on its routed database. Rows marked long-range are the long-range derivative. In run 22 the
first row is the flow's, the second a sign-off run without the function
group, the third takes its setup from the flow and its hold from the
sign-off run that missed, and the fourth is sign-off's. The records are
``01-trial-synthesis.rst`` (lag count and cell counts),
``02-route-congestion.rst`` (router violations at the program ROM),
``03-first-signoff.rst``, ``04-recorded-signoff.rst``,
``05-eco-layout.rst`` (the ECO's target netlist and rule compare),
``06-eco-first-signoff.rst`` (fanout of base nets) and
``07-recorded-signoff.rst`` (both revisions, the base closed) and
``08-release.rst`` (both revisions from a clean clone) and ``09-release.rst`` (release
1.0 from a clean checkout, with the ECO's edge cases),
``10-grade-budget.rst`` (the base layout at 7.50 ns and the grade's plan)
``11-grade-layout.rst`` (the grade's three layouts) and
``12-release-candidate.rst`` (all three configurations from a clean
clone, the layout sums against release 1.0) and ``13-release.rst``
(release 1.1 from a clean checkout) and ``14-view-corners.rst`` (the
three timing views of each layout compared) and ``15-spares.rst`` (the
spares' plan, placement trial and the six layouts of the metal-only
change) and ``16-spare-signoff.rst`` (sign-off of the spare base and the
change, their cost, masks and abstracts) and ``17-release.rst`` (release
1.2 from a clean clone, all five configurations) and
``18-power-analysis.rst`` (the base's power by class, unit and clock gate,
and the plan of the low-power revision) and ``19-low-power.rst`` (its
layouts, sign-off, cost and review) and ``20-release.rst`` (release
1.3 from a clean clone, all six configurations) and
``21-power-gaps.rst`` (the low-power revision's saving with glitches and
a held sample bus, no layout run) and ``22-long-range.rst`` (the
long-range derivative's outline, budget, three layouts and sign-off) and
``23-release.rst`` (release 1.4 from a clean clone, all seven
configurations), ``24-derivative-review.rst`` (the derivative's profile
check, its 511-gate case and reset, and mutant 23 with more patience),
``25-glitch-plan.rst`` (glitch power by part of the array and one-lane
trials, no layout run), ``26-second-low-power.rst`` (five layouts of the
second low-power revision, its sign-off and its glitch goal) and
``27-release.rst`` (release 1.5 from a clean clone, all eight
configurations), ``28-second-low-power-eco.rst`` (the improvement rule
as an ECO on the second low-power revision, its review, change and
sign-off), ``29-release.rst`` (release 1.6 from a clean clone, all
nine configurations, two sign-off runs at a time),
``30-loop-sizing.rst`` (the second low-power ECO's loop cells sized),
``31-test-set-findings.rst`` (the fit-engine bench and the rule-off
comparison), ``32-area-recovery-floorplans.rst`` (three floorplan
trials of the area-recovered base), ``33-area-recovered-signoff.rst``
(its layout and sign-off), ``34-release.rst`` (release 1.7, ten
configurations), ``35-rom-region-trial.rst`` (a region for the program
ROM, to global route), ``36-area-recovery-findings.rst`` (the
area-recovered base's wire by net class and the 20 um layout's clock
tree) and ``37-area-recovered-eco.rst`` (the improvement rule as an ECO
on the area-recovered base, its review, change and sign-off) and
``38-release.rst`` (release 1.8 from a clean clone, all eleven
configurations) and ``39-release.rst`` (the APB bridge's reset mend, the
self-contained SDC views and release 1.9, all eleven configurations laid
out again) and ``40-release.rst`` (room on ``ctrl_q``'s clock leaf in
every revision's tree, and release 1.10 from a clean clone). The sign-off figures of the recorded run are in
``signoff.csv``, written by the sign-off command. The layout pictures,
the ECOs' changed cells, the area-recovered congestion maps and the
spare pictures are those of release 1.10 (run 40); the power density
pictures, power breakdowns and spare reports are of the runs that name
them and were not made again. The pictures are written by ``make picture``:
the placed and the final layouts by ``flow/picture.tcl``, and the damping
region of the ECO revision with its added cells in red
(``talca_ve_eco_cells.png``) by ``flow/eco_picture.py``. The grade's final
layout is ``talca_ve_133_routed.png``. The spare base's final layout is
``talca_ve_sp_routed.png``, its spares by place are
``talca_ve_sp_spares.png`` and ``talca_ve_sp_spares_damping.png``, and the
spares that the change put to use are ``talca_ve_sp_eco_spares_used.png``,
all drawn by ``flow/spare_picture.py`` but the first. The low-power
revision's final layout is ``talca_ve_lp_routed.png``, and
``talca_ve_power_density.png`` and ``talca_ve_lp_power_density.png`` show
the sign-off power of the base and of the revision on their placements on
one scale, drawn by ``flow/power_picture.py`` (``make power-pictures``).
``talca_ve_power.rpt``, ``talca_ve_lp_power.rpt`` and
``talca_ve_lr_power.rpt`` are the power breakdowns of ``make
power-breakdown`` (``checks/power_breakdown.py``). The long-range
derivative's final layout is ``talca_ve_lr_routed.png``, and the second
low-power revision's is ``talca_ve_lp2_routed.png`` with its power
density in ``talca_ve_lp2_power_density.png`` and its power breakdown in
``talca_ve_lp2_power.rpt``. Its ECO's final layout is
``talca_ve_lp2_eco_routed.png``, its changed cells on the die are
``talca_ve_lp2_eco_cells.png`` (``flow/eco_picture.py``), and its power
breakdown is ``talca_ve_lp2_eco_power.rpt``. The area-recovered base's
final layout is ``talca_ve_ar_routed.png`` and its congestion map
``talca_ve_ar_congestion.png`` (``flow/congestion_picture.py``), and its
three floorplan trials are ``talca_ve_ar_trial_a_placed.png`` to
``talca_ve_ar_trial_c_placed.png`` with their congestion maps. Its ROM
region trial is ``talca_ve_ar_trial_d_placed.png`` with
``talca_ve_ar_trial_d_congestion.png``. Its ECO's final layout is
``talca_ve_ar_eco_routed.png``, its changed cells on the die are
``talca_ve_ar_eco_cells.png``, and ``talca_ve_ar_eco_congestion.png`` is
the congestion of a fresh global route of its final placement
(``make ar-eco-congestion``).
