==========================================================
Run 16: sign-off of the spare base and the metal-only rule
==========================================================

The spare base and the metal-only change of run 15's sixth layout were
signed off with ``signoff run --record`` (commit ced8fbe; the spare base's
layout is that of bdc55f1). Both gave SIGNOFF PASS with 30 checks each,
and their main figures now stand in ``runs/signoff.csv``. The change was
made again twice before this run, each time on the same spare base: once
to keep the scan chains whole (DR-38) and once to take a constant 1 from a
spare inverter (below). The project's own scripts passed on both layouts.

Results
=======

The first table sets the spare base against the released base. Both are at
the slow corner on sign-off's parasitics, and power is at the workload.

==================================  ===================  ===================
Figure                              Base (run 13)        Spare base
==================================  ===================  ===================
Placed standard cells               39,690               41,919 (950 spares,
                                                         257 tie cells)
Cell area (um2)                     634,630              659,801 (+4.0%)
Damping region density              54.9%                62.6%
Hold cells (``hold*``)              275, 110 on scan     1,127, 743 on scan
                                    paths                paths
Setup WNS (ns)                      +0.484               +0.761
Setup TNS (ns)                      0                    0
Hold WNS, all corners (ns)          +0.054               +0.071
Damping loop (ns)                   +2.118               +4.119
Leakage power (mW)                  0.011                0.012
Clock power (mW)                    3.92                 4.24
Total power (mW)                    18.11                18.66 (+3.1%)
Wire length (m)                     2.851                2.912
Overflow, first routes (tracks,     19,597 (1,722)       20,894 (2,017)
short edges)
Overflow, end of global routing     2,043, none short    1,334, none short
Static IR drop                      0.044%               0.048%
Router and DRC deck violations      0, 0                 0, 0
==================================  ===================  ===================

The eight SRAMs of the spare base stand at the base's places and
orientations (the two final DEFs compared), and its frozen check held its
ports, pin shapes, pin order and outline to the base's final DEF. The
spare base spends 25,000 um2 more than the base: the spares and tie
cells take 11,600 um2, and repair with its 0.8 ns setup margin and
3.0 ns loop aim the rest. Its hold cells are four times the base's,
mostly on scan shift paths. That was not traced further; hold at sign-off
is met in both modes at every corner. Clock power grows by 0.32 mW with
the 33 clocked spare flops and the larger tree.

The second table sets the change against the spare base.

==================================  ===================  ===================
Figure                              Spare base           Metal-only change
==================================  ===================  ===================
Setup WNS (ns)                      +0.761               +0.437
Setup TNS (ns)                      0                    0
Hold WNS, all corners (ns)          +0.071               +0.071
Damping loop (ns)                   +4.119               +0.761
Total power (mW)                    18.66                19.40
Wire length (m)                     2.912                2.937
Cells added, removed, resized,      n/a                  0, 0, 0, 0
moved (frozen check)
Nets rerouted (frozen check)        n/a                  510
Spares put to use                   n/a                  248 of 950
==================================  ===================  ===================

The change took 196 spares inside the damping region, 33 from the band
around it, 16 from the spread grid, 2 beside the control register (the
new register and one inverter) and 1 beside the program ROM. It leaves
702 spares for the next change: 132 in the damping region, 111 in the
band, 129 at the program ROM, 22 at the control register and 308 in the
spread grid, with 7 base cells that it left unused and tied. In the
damping region 14 ``nor2_1`` and 24 ``nand2_1`` are left of 65 and 71.
``runs/talca_ve_sp_spares.rpt`` and ``runs/talca_ve_sp_eco_spares.rpt``
list every spare with type, place and state; ``checks/spare_report.py``
wrote them from the final DEFs.

The loop cost the change 3.36 ns on sign-off's parasitics, against 1.61
ns for the released ECO with new cells. The spare base keeps 4.119 ns,
above the 3.5 ns that ``make sp-measure`` requires of it (DR-39).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 249 s
   PASS  slack        36 of 36 items passed, 121 s
   PASS  lvs          10 of 10 items passed, 801 s
   PASS  drc          3 of 3 items passed, 1393 s
   SIGNOFF PASS talca_ve_sp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check holds base layers (every cell with its place, fill too),
ports, pins, pin order, outline, clock tree and TopMetal1 to the spare
base's final DEF. Its figures were 0 added, 0 removed, 0 resized and 0
moved after the last change. One run earlier they read 2 added while the
base layers showed no change: the two spare tie-high cells that the change
had connected had no connection in the spare base, and the frozen figures
count such an instance as a cell only once it is connected. The change now
takes a constant 1 from a spare inverter whose input stays tied low.

Masks
=====

``checks/mask_compare.py`` compared the two GDS layer by layer (33 layers,
a tiled XOR, 2 minutes on 4 threads):

.. code-block:: text

   differing layers: Metal2.drawing (10/0), Via1.drawing (19/0), Via2.drawing (29/0),
     Metal3.drawing (30/0), Via3.drawing (49/0), Metal4.drawing (50/0), Via4.drawing (66/0),
     Metal5.drawing (67/0)
   PASS every front-end layer is identical

Activ, GatPoly, Cont, pSD and NWell are identical, and so are Metal1,
TopVia1 and TopMetal1. On the released ECO revision against the base the
same check fails on Activ, GatPoly, Cont, pSD and NWell.

Own scripts
===========

On the spare base: the equivalence checker proved the routed netlist equal
to the RTL (exit 0), the scan shift ran through 8 chains of 4,787 flops,
the four-state run of the netlist left no control output unknown, the
unreset run matched the model, ``make sp-flop-check`` found 3 spare flops
on ``ctrl_q``'s clock leaf, the spare report counted 950 free spares and
no fault, and ``make sp-measure`` passed its 12 figures. On the change:
the equivalence checker proved the routed netlist equal to the ECO RTL
(exit 0), the scan shift ran through the same 8 chains and 4,787 flops
(674, 674, 674, 675, 674, 674 and 675 on ``clk``, 67 on ``pclk``, each
length seen as listed, with the new register ``spare_csr_0_21`` at place
36 of chain 1, four places ahead of ``ctrl_q``),
the four-state and unreset runs passed on the ECO sources, the spare report
counted 248 spares used and 702 free with no fault, and ``make
sp-eco-measure`` passed. The change's testbench runs (the ECO revision's
cases with the rule's edge cases, 12 runs at two corners) ran on the
routed netlist in sign-off's gate-level check; the ECO revision's unit
bench runs on its RTL only, since the flat netlist has no unit boundary.

Abstracts
=========

``make views`` compared each abstract with the base's. The ECO revision's
is the base's byte for byte. The grade's, the spare base's and the
change's have the base's size, 193 pins, 274 pin shapes and obstructions
on Metal1 to TopMetal1, and differ only in the pins' antenna figures (145,
136 and 136 pins). A copy of the spare base's abstract with one pin shape
moved by 0.48 um failed the comparison:

.. code-block:: text

   DIFF pin apb_paddr[0] shapes: 1 only in base, 1 only in other (base has Metal2
     RECT 1986.62 0 1986.82 0.72; other has Metal2 RECT 1987.1 0 1987.3 0.72)
   VERDICT FAIL: 1 differences

What was not run: DRC of the spare base after the run 16 record, since its
layout did not change; hold repair from spare delay cells, which is not
scripted (DR-42).
