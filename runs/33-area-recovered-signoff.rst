=================================================================
Run 33: layout and sign-off of the area-recovered base
=================================================================

The area-recovered base of specification section 18 was laid out from
the base's netlist with trial B's lane channel (run record 32) through
every stage of the second low-power revision's flow, with shift hold
repaired in both modes ahead of detailed routing. The first full layout
used trial B's 20 um lane gaps and failed sign-off on DRC. The second,
with 35 um gaps, is the released one and gives SIGNOFF PASS. The figures
below are those of the second layout at commit b444c7b, from ``make
ar-route``, ``signoff run signoff/talca_ve_ar.toml`` (and ``--record``),
``make ar-measure``, ``make ar-areas`` and ``make ar-layout-checks``.

1. First layout: a repair strap and six bad vias
================================================

With 20 um lane gaps the layout routed with setup +0.124 ns and hold
+0.131 ns in the flow, and sign-off passed every check but DRC:

::

    FAIL  drc  3 of 4 items passed, 1430 s
          fail rule/TV1.a: 6 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 um'
          at (687.92, 937.57) in talca_ve, ...

The router had counted the same six faults (``Cut Short`` on TopVia1,
net VDD) and the flow had passed them on. A lane channel keeps 50 um of
rows, and the TopMetal1 straps come every 37.5 um, alternately VDD and
VSS, so lanes 1 and 2 each held a strap of one net only. The grid
generator added a strap of the other net in each (``TopMetal1 ( 690020
120330 ) ( 690020 938070 )``), and where the VDD one ended two TopVia1
arrays overlapped into cuts of 0.42 x 0.68 um. The fix puts the lanes
35 um apart, which brings a VDD and a VSS strap into all four channels
for 30 um of the centre column. All 70 TopMetal1 straps of the second
layout run the core's full height. The final stage now fails on any DRC
or antenna violation, and the first layout, rebuilt by the same make
rule into a scratch folder with trial B's settings, stops there:
``the final layout has 6 DRC and 0 antenna violations``.

The first layout also failed the both-mode hold stage, which then
required functional setup not to be negative after it, on a global route
at -0.317 ns to which it had added nothing. The stage now fails on a
loss of setup WNS, hold WNS or setup TNS of more than 5 ps, and the
final stage on negative setup or hold. A hold run on the second layout
with the shift margin raised to 3 ns, which adds 14,286 delay cells,
fails it:

::

    functional setup WNS went from 0.2849 to -0.0088 ns, functional hold WNS went
    from 0.0975 to 0.0842 ns, functional setup TNS went from 0.0000 to -0.0088 ns

2. Outline and density
======================

The die is 2,648.64 x 1,054.62 um (2,793,309 um2) and the core
2,628.48 x 1,031.94 um, with 63.4% utilization at the floorplan and 68.0%
after layout by sign-off's count. The row density by region, cells by
overlap and fill left out, is given below beside the base's.

=================  ==========  ============  ======  ======
Region             Rows (um2)  Cells (um2)   ar (%)  Base (%)
=================  ==========  ============  ======  ======
South band         308,570     109,185       35.4    19.5
Lane 0 channel     38,785      24,559        63.3    31.2
Lane 1 channel     38,785      24,752        63.8    43.7
Centre column      570,474     293,310       51.4    48.3
Lane 2 channel     39,161      24,083        61.5    46.6
Lane 3 channel     39,161      24,702        63.1    29.7
North band         300,264     144,158       48.0    17.0
All rows           1,335,199   644,749       48.3    34.8
=================  ==========  ============  ======  ======

The cell area by kind, at synthesis and after layout, is given below
(``make ar-areas``). Repair buffers are those whose names the synthesized
netlist does not hold, hold cells are the delay cells, and the clock
tree is every cell that drives a clock net.

==================  ===========  =========  ===========
Kind (um2)          Synthesis    Base       ar
==================  ===========  =========  ===========
Logic               252,630      254,720    256,262
Flops               232,962      302,471    302,241
Clock gates         3,085        3,085      3,085
Synthesis buffers   28,562       14,575     14,082
Repair buffers      0            39,803     46,458
Hold cells          0            720        2,199
Clock tree          0            17,674     18,835
Ties and diodes     1,640        1,582      1,588
Standard cells      518,878      634,630    644,749
Cells (count)       34,858       39,690     40,723
==================  ===========  =========  ===========

The revision adds about 8,100 um2 more repair and hold cells than the base,
856 of its repair buffers are hold buffers (the base 273), and its
clock tree has 1,069 cells against 978.

3. Global route and timing
==========================

Global routing ends 9,453 tracks over its adjusted capacity on 5,742
gcell edges, against the base's 2,043 on 1,415, none short of real
tracks, and 2.4% of the die is above what detailed routing can fill
(``runs/talca_ve_ar_congestion.png``). The overflow lies at the south-east
corner of the centre column and in lane 2's channel, where the program
ROM's spilled decoder meets lane 2's traffic (DR-92). Setup after repair
on global routes is +0.249 ns. Detailed routing and the timing ECO end
with no violation, in two ECO rounds.

The worst setup paths at sign-off, slow corner, functional mode, all run
from the sequencer's iteration count into the ROM's field and opcode
registers:

===================================  ==================================  ========
Start                                End                                 Slack
===================================  ==================================  ========
``u_sequencer.iteration_q[1]``       ``u_sequencer.fields_q[37]``        +0.144
``u_sequencer.iteration_q[1]``       ``u_sequencer.fields_q[32]``        +0.160
``u_sequencer.iteration_q[1]``       ``u_sequencer.op_q[0]``             +0.164
``u_sequencer.iteration_q[1]``       ``u_sequencer.fields_q[33]``        +0.177
``u_sequencer.iteration_q[1]``       ``u_sequencer.fields_q[24]``        +0.189
===================================  ==================================  ========

The next group starts at the core's reset synchronizer, +2.572 ns.

4. Sign-off
===========

``signoff run signoff/talca_ve_ar.toml`` ended ``SIGNOFF PASS
talca_ve_ar: 30 passed; not applicable: rebuilt, levels, faults, record``
with ``--record``, which wrote its 15 figures to ``runs/signoff.csv``.
The figures are given below beside the base's (release 1.6).

===============================  ============  ============
Figure                           Base          ar
===============================  ============  ============
Setup slack, all modes and       +0.484        +0.144
corners (ns)
Hold slack (ns)                  +0.054        +0.110
Damping loop, slow, sign-off's   +2.118        +2.662
parasitics (ns)
``clk`` insertion delay, slow    1.906         2.186
(ns)
``clk`` skew (ns)                0.212         0.262
Least SRAM clock lead, flow      0.744         1.117
(ns)
Port skew (ns)                   0.083         0.110
Static IR drop                   0.044%        0.038%
                                 (0.53 mV)     (0.45 mV)
Power at the workload (mW)       18.108        18.873
Clock power (mW)                 3.925         4.437
Wire length (m)                  2.851         3.431
DRC and LVS                      clean         clean
===============================  ============  ============

Power is reported and has no goal. The revision draws 0.77 mW more than
the base, of which 0.51 mW is clock power, since its wires are 20% longer
in a denser die. The frozen check held the ports and the pin order to the
base's final DEF. The damping loop keeps 0.96 ns above the revision's
target of 1.7 ns, so the improvement rule's ECO, which cost the base
1.61 ns, would leave about +1.05 ns.

5. Project checks
=================

``make ar-layout-checks`` and ``make ar-measure`` passed on the second
layout: the equivalence job proved the routed netlist equal to the
base's RTL in full, the floorplan check held the die height, pin order,
die area, SRAM places against the revision's settings and a placed
utilization of 63% to 71%, the scan shift check shifted all 8 chains in
the netlist's order, the four-state and unreset checks passed, the routed
netlist holds 40,722 standard cells (the DEF's 40,723 less one antenna
diode), and the measurement script passed 12 figures, the
damping loop at least 1.7 ns among them (``VERDICT PASS``). The abstract
holds the base's pin names, edges and order at the base's height
(``views/abstract.rpt``), and the three timing views passed their
corner comparison.

6. Not checked
==============

* A region for the program ROM, which could take back the south band's
  congestion, was not tried (DR-92).
* Why the first layout's clock tree was built mostly of inverters was not
  found (DR-101).
* The revision's power with delays and the bus held was not run.
