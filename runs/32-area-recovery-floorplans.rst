=====================================================================
Run 32: floorplan trials of the area-recovered base
=====================================================================

The area-recovered base of specification section 18 was tried on three
floorplans, each taken from the base's netlist through placement, clock
tree and global routing with its repair, and judged there. All three have
the core of section 18.2 (2,628.48 x 1,031.94 um, die 2,648.64 x
1,054.62 um, 2,793,309 um2), the base's pins replayed 233.76 um west and
the flow settings of ``flow/settings_ar.tcl``. They differ only in where
the SRAMs stand. Each trial is rebuilt by ``make ar-trial-a``,
``ar-trial-b`` or ``ar-trial-c`` into ``build/talca_ve_ar_trial_X``, from
``trials/ar/floorplan_X.tcl``, which sources the revision's settings and
replaces the lane sizes.

=====  ===================================  ==============  ==========
Trial  SRAMs                                Centre column   South band
=====  ===================================  ==============  ==========
A      base lanes: 110 um channel, 30 um    597.76 um       124.74 um
       gap, centred
B      70 um channel, 20 um gap, centred    777.76 um       124.74 um
C      as B, moved 30 um north              777.76 um       154.98 um
=====  ===================================  ==============  ==========

1. Figures at placement and global route
========================================

The figures below are the flow's, at the slow corner with scan, clock
gates, the 5% late derate and 0.25 ns of uncertainty in. The overflow is
counted against the global router's adjusted capacity, which holds back
65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5. "Short of
tracks" counts gcell edges that need more tracks than the layer has.

==============================  =========  =========  =========  =========
Figure                          Base       A          B          C
==============================  =========  =========  =========  =========
Placed setup WNS (ns)           +0.759     +0.317     +0.787     +0.585
Placed damping loop (ns)        +2.314     +2.023     +2.019     +1.706
Global route, edges over        1,415      8,094      4,914      6,481
adjusted capacity
Tracks over, total              2,043      18,965     9,374      12,064
Metal2 / Metal3 (first route)   1,407 /    8,881 /    5,048 /    3,755 /
                                377        7,399      3,326      6,474
Metal4 / Metal5 (first route)   276 / 78   2,177 /    1,148 /    1,108 /
                                           1,462      770        1,521
Edges short of tracks           0          5          0          0
Die above what detailed         0.1%       6.3%       2.9%       4.8%
routing can fill
Setup WNS after repair (ns)     +0.908     -2.462     -0.219     -0.446
Damping loop (ns)               +2.432     +2.745     +2.788     +2.438
Least SRAM clock lead (ns)      0.762      0.872      1.005      0.680
clk register arrival spread     0.236      0.295      0.317      0.397
(ns)
Area after repair (um2)         1,835,449  1,853,629  1,838,704  1,847,290
==============================  =========  =========  =========  =========

The per-layer figures are those of the router's first pass, as its final
congestion report gives them. The base is release 1.6's layout, for
comparison.

2. Reading the trials
=====================

Trial A keeps the base's lane sizes and leaves a centre column of 598 um.
The fit engine and the front end, about 376,000 um2 of the base's cells
in its centre column, no longer fit there at the placer's density and
spread into the bands and the channels. The program ROM's decoder spread
with them: its worst path after repair runs from ``u_sequencer.busy_q``
into ``u_sequencer.fields_q[17]`` through a ``sg13g2_nand2_1`` that drives
0.1 pF with a slew of 1.79 ns (4.49 ns on one stage), -2.462 ns at the
end. Five gcell edges need more tracks than they have. Trial A is
rejected.

Trial B gives the centre column 180 um more by narrowing the lane
channels to 70 um and the gaps to 20 um. Half of A's overflow goes, no
edge is short of tracks, and placed setup is as good as the base's. Its
congestion map (``runs/talca_ve_ar_trial_b_congestion.png``) shows the
overflow at the south-east corner of the centre column, where lane 2's
set A SRAM meets the south band, in lane 2's channel, and along a row at
mid height into the column's east edge. The west half is clean. The
lanes' flops show why: lane 1's lie in its channel, while a tenth of
lane 2's sit in the centre column west of its set A SRAM and reach its
channel around the SRAM's corner, beside the fit engine's register file
and sequencer, whose median places lie east of the column's middle.
Setup after repair is -0.219 ns, on a path from
``u_sequencer.fields_q[30]`` into ``u_operand.operand_a_q[12]`` through an
``sg13g2_a221oi_1`` and an ``sg13g2_nor2_1`` on 0.08 and 0.13 pF of
detoured wire.

Trial C tests whether the south band is what limits B, since most of B's
horizontal overflow lies there and its north band has almost none. It
moves the SRAMs 30 um north. The south band's overflow grows instead of
shrinking (6,474 Metal3 tracks against 3,326): the spilled logic follows
the larger band, the overflow still gathers at lane 2's corner, and the
north band's lead to the SRAM clocks shortens to 0.680 ns. Trial C is
rejected.

Trial B is chosen: least overflow, no edge short of tracks, the best
placed setup and damping loop, and a setup miss after global routing
small enough for the routed timing ECO. Its first full layout (run record
33) closed it to +0.124 ns in two ECO rounds.

3. Change to the hold stage
===========================

The second low-power revision's hold stage, which repairs scan shift hold
ahead of detailed routing, failed on trial B's full layout because it
requires functional setup not to be negative after it
(``hold_both_modes: functional setup WNS went from -0.3169 to -0.3169
ns``): it had added no cell. Setup that global routing leaves short is
closed by the routed timing ECO, so the stage now fails on a loss of
functional setup or hold slack of more than 5 ps, and on negative hold,
but no longer on a setup miss that it did not cause. The second
low-power revision's runs are unchanged by this, since their setup was
positive there.

A run with the repair margin on global routes raised from 0.1 ns to
0.3 ns in the revision's settings was also made. It ended at -0.542 ns,
worse, on another ROM path, and the change was dropped.

4. Not checked
==============

* The trials were not routed in detail. Only trial B was taken further.
* A fourth arrangement, with the inner lanes' channels wider than the
  outer lanes', was not tried.
