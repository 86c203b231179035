======================================================
Run 05: ECO of the improvement rule on the routed base
======================================================

The ECO revision (block specification, section 12) was laid out on the
routed base database of run 04's flow in four scratch runs, before the
stage was committed at b84d018 with the RTL patch of fb9daea. Each run
read the base's ``eco.odb`` and handed a netlist to the layout tool's
netlist change, which pairs registers by name, proves nets of the two
netlists equal and adds only the gates whose function changed.

The first run gave it the ECO's synthesized netlist as it comes. The
change was functionally small (15 register inputs with another signal,
92 new gates), but the tool also turned all 4,753 scan flops back into
plain flops and removed 864 cells of the scan paths (754 rebuffers, 70
fanout buffers, 34 hold buffers), because the synthesized netlist has no
scan. Marking the flops and clock cells ``dont_touch`` made the change
stop (ECO-0017) on the first clock gate. The fix was a target netlist that
carries the base's scan: ``flow/eco_netlist.py`` gives every chained flop
its master from the base's routed netlist and its scan pins from the
base's chain order, puts the new flop behind ``ctrl_q``, and joins the
scan outputs to the last flops as the base does. With it the change
touched 293 nets and no scan flop.

The second run, with the rule written as ``{0, T} + 2^13 < {0, S}``,
routed clean but missed the damping loop by 0.607 ns on the flow's
extraction. Synthesis had made the compare a ripple of 17 gates from
``saved_cost_q[13]`` (4.3 ns), which its 1.0 ns loop margin still passed
(0.62 ns). The rule was then written like the base compare: a carry-save
layer takes in the constant, and a five-level prefix tree forms the
carry (the form of fb9daea, checked against the plain compare on 4,000
vectors, edge values among them).

==================================  ==============  ==============
Figure                              Ripple compare  Prefix compare
==================================  ==============  ==============
Cells added                         161             237
Cells removed                       5               15
Base cells moved                    0               0
Damping loop, placed (ns)           +0.213          +1.059
Damping loop, routed (ns)           -0.607          +0.394
Setup WNS, routed (ns)              -0.607          +0.394
Hold WNS, routed (ns)               n/a             +0.057
Router DRC, antenna, wiring faults  0, 0, 0         0, 0, 0
==================================  ==============  ==============

The routed figures are the flow's own extraction at the slow corner. The
loop is 1.7 ns slower than the base's 2.078 ns: the rule's compare takes
3.46 ns from ``trial_cost_q`` (11 gates and a base fanout buffer that
now carries its load) against 2.27 ns for the base compare, and the
select drives the accept net through a single inverter. Sizing the 237
new cells alone on the routed parasitics, with every base cell kept,
gained 7 ps, so it was not kept.

Of the 237 new cells, 171 lie in the damping region, where the new cells
join the region's group. ``talca_ve_eco_cells.png`` shows that region
(blue) in the final ECO layout of run 08, with the added cells in red:
182 of the 241 sit in the window, most in two clusters. Of the 59
outside it, most lie beside the program ROM near (1,950 um, 410 um), and
a few near the south edge. One inverter was legalized 174 um from its
first place, since no site was free nearer. The equivalence checker
proved the routed ECO netlist equal to the ECO RTL, and the scan shift
simulation passed on all 8 chains, 4,755 flops, with the ``ctrl_q``
chain one flop longer.
