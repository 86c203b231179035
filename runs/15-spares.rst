===========================================================
Run 15: spare cells, the spare base and the metal-only rule
===========================================================

The released ECO revision changes the base layers (241 cells added, one
resized, 15 removed), so a chip that took the base would need new masks
throughout for the improvement rule. This run plans spare cells for a new
base revision, ``talca_ve_sp``, and makes the rule again as a change of
its metal and via layers alone, ``talca_ve_sp_eco``. The plan is section
14 of the block specification; this record gives the figures behind it,
the placement trial and the layout attempts.

Plan
====

The change that the spares must take is release 1.0's ECO, cut out of the
ECO layout by place and mapped again onto the spare types alone with
``make sp-sizing``. Inside the damping region it maps onto 196 cells,
beside the program ROM's registers 79 and beside the control register
12, with the rule's register (specification, section 14.2). The window
around the damping region in ``talca_ve_eco_cells.png`` (40 um wider on
each side) holds 182 of the 241 added cells, of which 172 lie inside the
region itself.

The budgets against which the plan is held are these:

===============================  ===========================================
Budget                           Plan
===============================  ===========================================
Spares, all places               about 2 to 3% of the placed cells: 950
                                 spares and 257 tie cells, 2.9% of 41,919
Mix against the mapped change    at least 1.5 times each type in each place
Spares put to use by the change  at most 300
Cells added, moved, resized or   none
removed by the change
Damping loop, spare base         at least 1.0 ns (specification), repair
                                 aims at 3.0 ns
Damping loop, change             not negative
Hold repair of the change        spare delay cells and buffers only
Antenna repair of the change     no new cell
New register                     clocked spare flop on ctrl_q's leaf, in a
                                 scan chain in the spare base
===============================  ===========================================

Placement trial
===============

``make sp-trial`` puts the same spare clusters into the released base's
placement, every base cell locked, and compares that with the spare base's
own placement. Both are measured at placement with the placer's
parasitics.

=====================================  ====================  ====================
Figure                                 Released placement    New placement
=====================================  ====================  ====================
Spare displacement, mean and largest   4.2 um, 56.4 um       placed by the flow
Damping region density with spares     60.5% (54.9%          60.4% (54.8%
(without)                              without)              without)
Damping loop slack                     2.314 ns              2.040 ns
Setup WNS                              -3.839 ns             +0.749 ns
=====================================  ====================  ====================

The released placement keeps 0.27 ns more on the damping loop and the same
density. Its setup miss is a recovery path from ``u_reset_core.stage2_q``
to the spare flops, whose resets join a net that repair had already
buffered for its old loads (a 43-load ``buf_1`` with 4.1 ns of delay). The
clock tree and the chains would have to take the spare flops as well, so
every stage after placement is built again in either case. The spares
therefore go into a new placement, where repair sees them, and the
damping loop's slack comes from the repair's aim rather than from the
placement.

Layouts
=======

The metal-only change was made six times before it closed. Each attempt
laid out the spare base again with its settings and made the change on it.
Figures are the flow's own extraction at the slow corner, and the change's
are those after its last pass. The change cost the loop 3.05 to 3.25 ns
in tries 2 to 6 (6.15 ns in try 1). Tries 1 to 5 ran with settings that
were not committed; the sixth is commit bdc55f1.

======  ================================================  =========  =========  =========  =========
Try     Settings                                          Base loop  Base WNS   Loop       WNS
                                                          (ns)       (ns)       after the  after the
                                                                                change     change
                                                                                (ns)       (ns)
======  ================================================  =========  =========  =========  =========
1       13 types mapped for area, 8 damping clusters,     +3.251     +0.303     -2.902     -2.902
        ROM clusters at the decoder's centre, loop aim
        2.5 ns, one pass
2       mapped for delay, 18 damping clusters, larger     +2.979     +0.109     -0.247     -0.853
        mix, one pass
3       ROM grid over its decoder and registers, two      +3.128     +0.102     -0.017     -0.424
        passes
4       setup margin 0.5 ns                               +3.555     +0.521     +0.508     -0.163
5       spread pitch 120 um (3.7% spares)                 +3.482     +0.599     +0.314     -0.655
6       six types, damping band with its own mix, loop    +4.092     +0.824     +0.842     +0.276
        aim 3.0 ns, setup margin 0.8 ns, three passes
======  ================================================  =========  =========  =========  =========

In the first try the spare chain of the rule's compare had 17 gates of
0.4 to 0.85 ns each: synthesis without a clock built the change for area
(18 levels), and its gates took spares up to 114 um away where a cluster
lacked their type. Mapping against a virtual clock cut the damping logic
to 12 levels. The worst path then left the loop for the convert unit
(``u_fit_engine.u_convert.less1_q``), where the rule's compare meets a
6.4 ns path of base logic; the ROM's change lay beside its registers, 180
um from the decoder's centre where its clusters stood. The ROM grid, the
slack-weighted passes and a general setup margin brought the change to
-0.163 ns. A finer spread grid cost 0.6% more spares and gained nothing,
and a ring of clusters that shared the damping mix thinned the region's
clusters and cost the loop 0.4 ns, so both were dropped. Six types with
more of each in every cluster, a band of its own around the region, and
a higher loop aim closed the change.

Two faults were found on the way. In the first try the change gave the
spare flop's D net, which was also a tie net, a new driver while its tie
cell still drove it; ``checks/spare_report.py`` showed the tie net with
two drivers, and the change now moves such pins to a net of their own.
In the sixth try the sign-off structure check failed on four undriven
base pins: the change's constants had been left out of the mapped
modules. They are now outputs of the modules, each mapped to its own tie
cell, and the change fails on any touched net left undriven or doubly
driven.

Final change
============

The sixth layout's change, as signed off in run 16, used 248 spares: 60
``inv_1`` (two of them give a constant 1 with their input left tied low),
59 ``nand2_1``, 63 ``nor2_1``, 32 ``a21oi_1``, 20 ``o21ai_1``, 13
``xnor2_1`` and the spare flop ``spare_csr_0_21`` on ``ctrl_q``'s clock
leaf. Seven base cells that it left unused had their inputs tied and
joined the spares. It touched 493 nets, and the router cleared them with
no DRC or antenna violation in each of the three passes, so no spare
diode was needed.

======================  ==========  ==========  ==========
Pass                    Setup WNS   Hold WNS    Damping
                        (ns)        (ns)        loop (ns)
======================  ==========  ==========  ==========
First, by distance      +0.189      +0.129      +0.567
Second                  +0.255      +0.129      +0.706
Third                   +0.359      +0.129      +0.741
======================  ==========  ==========  ==========

The spare base's own change maps onto 249 cells, with more ``nand2_1``
(52) and ``nor2_1`` (56) in the damping region than release 1.0's change.
The region's mix of 71 and 65 holds 1.37 and 1.16 times those counts,
under the 1.5 that the plan sets against release 1.0's change, and the
band and spread clusters held the rest within reach.
