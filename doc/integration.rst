============================
Talca-VE integration notes
============================

1. Views
========

Talca-VE is delivered as a hard block in eleven configurations. The base
revision is the frozen RTL at 118 MHz. The ECO revision adds the
improvement rule of the block specification, section 12, as a functional
ECO on the base's routed layout. The 133 MHz grade, ``talca_ve_133``, is
the base's RTL laid out again for a 7.50 ns core clock (section 13). The
spare base, ``talca_ve_sp``, is the base's RTL laid out again with spare
cells, and ``talca_ve_sp_eco`` makes the improvement rule on it in the
metal and via layers alone (section 14). The low-power revision,
``talca_ve_lp``, is the base's function at 18% less power (section 15).
The long-range derivative, ``talca_ve_lr``, is the low-power revision
with 1024x64 SRAMs for up to 512 range gates, in a wider outline
(section 16). The second low-power revision, ``talca_ve_lp2``, is the
base's function at 26% less power by sign-off's figure (section 17), and
``talca_ve_lp2_eco`` makes the improvement rule on it as a functional ECO
(section 17.7). The area-recovered base, ``talca_ve_ar``, is the base's
RTL on a die 15% smaller at the base's height (section 18), and
``talca_ve_ar_eco`` makes the improvement rule on it as a functional ECO
(section 19). ``make views`` builds every view
that chip integration needs, for each configuration in a folder of its
own: ``build/talca_ve/views`` for the base, ``build/talca_ve_eco/views``
for the ECO revision, ``build/talca_ve_133/views`` for the grade, and
``build/talca_ve_sp/views`` and ``build/talca_ve_sp_eco/views`` for the
spare base and its change, ``build/talca_ve_lp/views`` for the
low-power revision, ``build/talca_ve_lr/views`` for the long-range
derivative, ``build/talca_ve_lp2/views`` and
``build/talca_ve_lp2_eco/views`` for the second low-power revision and its
ECO, and ``build/talca_ve_ar/views`` and ``build/talca_ve_ar_eco/views``
for the area-recovered base and its ECO. The files below have the same
names in all eleven folders.

========================================  ==================================
View                                      File
========================================  ==================================
Layout                                    ``talca_ve.gds``
Abstract                                  ``talca_ve.lef``
Timing, slow, typical and fast corners    ``talca_ve_slow.lib``,
                                          ``talca_ve_typical.lib``,
                                          ``talca_ve_fast.lib``
Netlist, without fill cells               ``talca_ve.v``
Parasitics, slow, typical and fast        ``talca_ve_slow.spef``,
                                          ``talca_ve_typical.spef``,
                                          ``talca_ve_fast.spef``
Constraints of the functional mode        ``talca_ve_func.sdc``
Constraints of the scan shift mode        ``talca_ve_shift.sdc``
Constraints as the timing views saw them  ``talca_ve.sdc``
========================================  ==================================

Each timing view is written in a session with its own corner alone, so the
fast view carries fast clock-to-output times. ``make views`` then compares
the three views of each configuration (``checks/view_corners.py``, report
``views/corners.rpt``): each view must be at its own corner's voltage and
temperature, all three must have the same pins and arcs, and every
clock-to-output and insertion-delay arc must be faster at the fast corner
than at the typical one, and there faster than at the slow one. The views
are written from constraints without the driving cell of the ports, so
that no port driver is counted into the arcs.

The constraints of each mode are written out by a session on the
configuration's own layout, so each file stands alone: it sources no
other file, reads no environment variable and calls no procedure. The
port budgets count from the register whose clock arrives nearest the
mean at the slow corner, and the view names that register as the
reference pin of each port delay. ``make views`` reads each view from its
own folder with ``CORE_PERIOD`` set to 1.0 in the environment and
compares worst setup and hold slacks between ports and both clocks,
total negative slack and clock periods with those of the project's
constraints (``checks/mode_view.py``, reports ``views/mode_func.rpt``
and ``views/mode_shift.rpt``). They must be equal.

``make views`` also holds the abstract of every configuration that takes
the base's place to the base's abstract (``checks/lef_compare.py``,
report ``views/abstract.rpt``): the size, the pins, the shapes of each
pin and the obstructions of each layer must be equal, and a pin shape
moved by 0.48 um fails it. The pins' antenna figures follow each layout's
own wiring, so they are listed as notes, and the chip's antenna check
must take each configuration's own abstract. The comparison gave the
following.

=====================  ==========================================================
Configuration          Abstract against the base's
=====================  ==========================================================
ECO revision           equal in every item, antenna figures included (the file
                       is the same byte for byte)
133 MHz grade          size, 193 pins, 274 pin shapes and the obstructions of
                       Metal1 to TopMetal1 equal; antenna figures differ on 132
                       pins
Spare base             as the grade; antenna figures differ on 139 pins
Metal-only change      as the spare base; antenna figures differ on 139 pins
Low-power revision     as the grade; antenna figures differ on 148 pins
Second low-power       as the grade; antenna figures differ on 142 pins
revision
Second low-power ECO   compared with the second low-power revision's abstract,
                       and equal to it in every item, antenna figures included
Area-recovered base    pin names, directions, edges and order and the height
                       equal (checked alone, as for the long-range
                       derivative); width 2,648.64 um, 261 pin shapes and the
                       pin places and obstructions its own
Area-recovered ECO     compared with the area-recovered base's abstract, and
                       equal to it in every item, antenna figures included
                       (the file is the same byte for byte)
=====================  ==========================================================


2. Outline, pins and layers
===========================

The block is 3,116.16 x 1,054.62 um. The receiver front end abuts the
north edge, where the 22 sample pins are. The host subsystem abuts the
south edge, where the results, APB, clocks, resets and test pins are.
The short edges carry no pins. Signal pins lie on Metal2 and Metal3.

Signals are routed on Metal2 to Metal5 inside the block, and nothing of
the block lies on TopMetal2, which is left to the chip. Chip wiring may
cross the block on TopMetal2 only.

3. Power
========

The supply pins are the TopMetal1 straps, 6 um wide, a VDD and VSS pair
every 75 um across the whole width. The chip joins them from its
TopMetal2 grid with vias only. The SRAM supplies ``VDD!`` and
``VDDARRAY!`` are joined to ``VDD`` and ``VSS!`` to ``VSS`` inside the
block.

The static drop inside the block and the chip's drop down to the block's
pins add, and together they must stay within the 3% of the specification.
The block takes 0.5% (6 mV) of that budget, and the chip's grid the other
2.5%. The sign-off run 04 measured 0.53 mV (0.044% of 1.2 V) inside the
block, fed over all its TopMetal1 pins at the workload's 18.1 mW.

The block carries no metal fill and no density fill, only filler cells in
its rows. The chip's fill covers the block's area on every layer, and the
chip's density check covers it, which is why the block's sign-off leaves
the density rules out.

4. Clocks and resets
====================

The clocks and resets below must reach the block's south pins.

===========  ==================================  ==========================================
Port         Requirement                         Note
===========  ==================================  ==========================================
``clk``      8.47 ns or longer                   insertion delay about 1.8 ns at the slow
                                                 corner
``pclk``     20 ns or longer; may stop between   asynchronous to ``clk``; insertion delay
             accesses                            about 0.8 ns at the slow corner
``rst_n``    60 ns, and three periods of the     asynchronous assert, synchronized inside
             slower clock
``presetn``  60 ns, and three periods of the     asynchronous assert, synchronized inside
             slower clock
===========  ==================================  ==========================================

The port budgets hold against the mean clock arrival at the block's
registers (3.4 ns on samples, 3.8 ns on results and ``res_ready``, 10 ns
on APB). The chip's clock tree must allow for the block's insertion delay
in the ``.lib`` views when it balances the block against its own
registers.

5. Test
=======

In functional use ``test_mode``, ``scan_en`` and every ``scan_in`` must
be held at 0, which the block's constraints assume. In scan shift both
clocks run at 40 ns with ``test_mode`` and ``scan_en`` at 1 and both
resets held inactive. There are 8 chains. Chain 7 holds the 69 ``pclk``
flops and chains 0 to 6 the 4,687 ``clk`` flops, 669 or 670 each. The
order of every chain is written by the flow to ``scan_chains.txt`` in
each revision's build folder. In the ECO revision chain 1 holds 671
flops, since ``improve_q`` follows ``ctrl_q`` there.

6. Revisions
============

Both revisions have the same outline, pins, pin order, SRAM placement,
power grid and clock tree, and the same constraints, so the chip's
floorplan, grid and timing budgets serve either. They differ as listed
below.

=============================  ==========================  ==========================
Item                           Base revision               ECO revision
=============================  ==========================  ==========================
``CTRL`` bit 1                 reserved, reads 0           ``IMPROVE``, resets to 1
Accept rule of the fit         T < S                       T + 2^13 < S while
                                                           ``IMPROVE`` is 1
Fit program word 638           ``cmp``                     ``cmp.rule``
Flops, scan chain 1            4,756, 670                  4,757, 671
Standard cells                 39,896                      40,099
=============================  ==========================  ==========================

The ECO revision adds 211 cells and removes 8 (run record 40). Two base
cells whose names the netlist change gives to new gates of another
function are placed again, so they count as moved and resized, and 213
cells change against the limit of 300. Its new cells lie in the damping region and beside the csr, the
compare unit and the program ROM. Every view of the ECO revision replaces
the base's as a whole. Nothing else changes at the ports: with
``IMPROVE`` written 0 the ECO revision behaves as the base.

The chip picks a revision by the GDS and views that it reads, since both
are the same hard block, ``talca_ve``, with the same ports. Software that
must know which revision it runs on writes 1 to ``CTRL.IMPROVE`` and
reads it back: the base reads 0 and the ECO revision 1. Software for the
ECO revision writes ``CTRL`` by read-modify-write, because a write of 1,
as base software makes it, clears ``IMPROVE``.

7. Speed grade
==============

The 133 MHz grade has the base's die, core, pins, pin order, SRAM places,
power grid and layers, so its abstract has the base's size, pin shapes and
obstructions (section 1) and the chip's floorplan and grid serve it
unchanged. Its pins' antenna figures are its own, so the chip's antenna
check takes the grade's abstract. The sign-off run of the grade
compares its ports, pin shapes, pin order and outline with the base's
final layout. Its netlist, clock tree, placement and routing are its own,
since it was synthesized and laid out again at 7.50 ns, so its timing
views, parasitics and power differ from the base's. Its function,
registers and cycle timing are the base's, and so is its software.

The chip picks the grade by the GDS, netlist and views of
``build/talca_ve_133/views``, and may then clock ``clk`` at 7.50 ns or
longer. The port budgets stay in ns (3.4 ns on samples, 3.8 ns on results
and ``res_ready``), so at 7.50 ns the chip's side keeps the same budget as
at 8.47 ns and the block's side has 0.97 ns less. The grade's functional
SDC view sets the 7.50 ns period, and its shift SDC view is the base's.
The clock and reset table of section 4 holds for the grade with ``clk`` at
7.50 ns or longer. Its insertion delay is given in its ``.lib`` views.

8. Spare base and metal-only change
===================================

The spare base, ``talca_ve_sp``, has the base's function, registers,
ports, pins, pin order, outline, SRAM places and power grid, and carries
950 spare cells in 68 clusters (block specification, section 14). Its
netlist, placement, clock tree and routing are its own, so its timing
views, parasitics and power are its own too, and its scan chains hold 33
spare flops more than the base's (4,789 flops). A chip that may later need
a functional change without a full mask set takes the spare base in place
of the base revision. Both hold the same software, and the spare base
behaves as the base at its ports.

The spares do not reach every unit. The spare report of release 1.2's
spare base (run record 16, ``runs/talca_ve_sp_spares.rpt``, section 5)
gives the distance from each unit's cells to the nearest free spare of
each type. The fit engine, result FIFO, csr, bridge, front end,
multipliers 1 and 2 and gate accumulators 2 to 5 have a median distance of
29 to 138 um for every logic type. The four lanes, multipliers 0 and 3 and
gate accumulators 0, 1, 6 and 7 have medians of 160 to 896 um for every
logic type, because the lane channels beside the SRAMs and the band along
the north edge hold no spare cluster (block specification, section 14.9).
A metal-only change in those units would therefore take its gates from
spares that far away, and its timing must be judged on that basis before
the spare base is chosen for it. A constant 1 comes from a spare inverter,
since only 5 tie-high spares exist.

``talca_ve_sp_eco`` is the improvement rule of section 12 made on the
spare base by connecting spares. Its function, registers and software are
the ECO revision's (section 6), and it is the configuration to take where
a chip already built with the spare base must gain the rule. It changes no
cell: sign-off's frozen check holds its cells, fill, tie cells, clock tree,
ports, pins, pin order, outline and TopMetal1 to the spare base's. A
layer-by-layer comparison of the two GDS (``checks/mask_compare.py``,
report ``build/talca_ve_sp_eco/masks.rpt``) gave the masks that the change
needs:

====================  ======================  ==============================
Layer                 GDS layer               Against the spare base
====================  ======================  ==============================
Metal2                10/0                    differs
Via1                  19/0                    differs
Via2                  29/0                    differs
Metal3                30/0                    differs
Via3                  49/0                    differs
Metal4                50/0                    differs
Via4                  66/0                    differs
Metal5                67/0                    differs
NWell, Activ,         31/0, 1/0, 5/0, 6/0,    identical
GatPoly, Cont, pSD    14/0
Metal1, TopVia1,      8/0, 125/0, 126/0       identical
TopMetal1
====================  ======================  ==============================

The chip therefore needs new masks of Metal2 to Metal5 and Via1 to Via4
only. The change's timing views, netlist and parasitics replace the spare
base's as a whole.


9. Low-power revision
=====================

The low-power revision, ``talca_ve_lp``, has the base's function cycle for
cycle at every port, its registers, software, ports, pins, pin order,
outline, SRAM places, power grid and constraints (block specification,
section 15). Its RTL, netlist, placement, clock tree and routing are its
own, so its timing views, parasitics and power are its own too. Its scan
chains hold 4,591 flops, 165 fewer than the base's, in the same 8 chains
(646 flops in each ``clk`` chain and 69 in the ``pclk`` chain). Its
abstract has the base's size, pins, pin shapes and obstructions; the
antenna figures differ on 148 pins, so the chip's antenna check takes its
own abstract.

At the workload, at the typical corner, it takes 14.81 mW against the
base's 18.18 mW (sign-off run of run record 40). The static drop inside
the block, fed over all its TopMetal1 pins, is 0.54 mV (0.045%). Its clock
insertion delay at the slow corner is about 1.8 ns, and its ``clk``
registers are 0.37 ns apart in clock arrival against the base's 0.33 ns,
which its ``.lib`` views carry. Its setup slack at 8.47 ns is +0.129 ns
and its damping loop keeps 2.671 ns, so the improvement rule could be
added to it by an ECO as to the base; no such ECO has been made.

The configurations serve these needs:

=============================  ============================================
Need of the chip               Configuration
=============================  ============================================
The frozen function at         ``talca_ve``, the base
118 MHz
The improvement rule           ``talca_ve_eco``, the ECO revision
Receivers up to 66.7 Msps at   ``talca_ve_133``, the 133 MHz grade
7.50 ns
Room for a later change in     ``talca_ve_sp``, the spare base, and
the metal layers alone         ``talca_ve_sp_eco`` for the rule made so
The lowest power at 118 MHz    ``talca_ve_lp2``, the second low-power
                               revision (section 11)
Up to 512 range gates, at      ``talca_ve_lr``, the long-range derivative
pulse rates up to 7 kHz
=============================  ============================================

10. Long-range derivative
=========================

The long-range derivative, ``talca_ve_lr``, has the low-power revision's
function with 1024x64 SRAMs, so it takes up to 512 range gates (block
specification, section 16). Its ports, clocks, modes, constraints, layers
and grid are the base's. It is wider than the base, so the chip's
floorplan must give it its own place.

===============================  ==========================================
Item                             Value
===============================  ==========================================
Die                              4,717.44 x 1,054.62 um (base 3,116.16 x
                                 1,054.62 um)
Pins                             the base's edges and order; each pin lies
                                 800.64 um east of its place in the base,
                                 at the same offset from the middle of the
                                 centre column
``ID``                           0x5456_0108 (base 0x5456_0008)
``GATES``                        bits 8:0, gate count minus 1, 1 to 512
Result word                      bit 61 carries gate index bit 8, bits
                                 55:48 its bits 7:0
Pulse rate                       512 gates up to 7.2 kHz; G gates while
                                 G is at most 3,687 / f, f in kHz
Host result rate                 one result in 8,400 cycles (71 us) or
                                 less at 512 gates and 7 kHz
Clock insertion delay, slow      about 2.5 ns on ``clk``, 0.6 ns on
                                 ``pclk``
Scan chains                      7 chains of 648 ``clk`` flops and one of
                                 69 ``pclk`` flops
===============================  ==========================================

Software written for the base runs on the derivative unchanged when it
writes ``GATES`` bits 31:8 as 0 and reads gates 0 to 255. Software that
uses more gates reads ``ID`` bit 8 first, writes the 9-bit count and
takes bit 61 of each result as bit 8 of its gate. The derivative's
abstract has the base's pins, pin order and height (``make views``,
``abstract.rpt``), and its timing views are its own. Its chain order is
written to ``scan_chains.txt`` in its build folder.

11. Second low-power revision
=============================

The second low-power revision, ``talca_ve_lp2``, has the base's function
cycle for cycle at every port, its registers, software, ports, pins, pin
order, outline, SRAM places, power grid and constraints, as the first
revision has (block specification, section 17). Its lanes add each lag
product into the gate sums in the cycle that forms it, without product
registers, and its synthesis prices power. Its RTL, netlist, placement,
clock tree and routing are its own, and so are its timing views,
parasitics and power. Its scan chains hold 4,419 flops in the same 8
chains (621 or 622 flops in each ``clk`` chain and 69 in the ``pclk``
chain). Its abstract has the base's size, pins, pin shapes and
obstructions; the antenna figures differ on 142 pins, so the chip's
antenna check takes its own abstract.

The table below compares the two low-power revisions with the base at the
workload. The sign-off figures are those of release 1.10 (run record 40).
The figures with delays come from the layouts of release 1.5 (run record
26) and were not measured again on the later layouts.

================================  ============  ============  ============
Figure                            Base          First         Second
================================  ============  ============  ============
Sign-off's power, no delays (mW)  18.18         14.81         13.45
With delays and the sample bus    23.81         21.50         20.33
held, release 1.5 (mW)
Saving with delays and the bus                  9.7%          14.6%
held, release 1.5
Clock arrival at the registers,   1.72 to 2.05  1.66 to 2.03  1.65 to 2.00
slow (ns)
Setup slack at 8.47 ns (ns)       +0.172        +0.129        +0.149
Damping loop slack (ns)           +1.829        +2.671        +3.038
================================  ============  ============  ============

A chip that needs the lowest power at 118 MHz takes the second revision
in place of the first: it has the same ports, pins, outline, function
and software, and draws less both at sign-off's figure and with every
cell delayed, 1.2 mW less in the second case. Its saving with delays
stays below the 15% goal (14.6%), so a chip whose power budget rests on
that figure must allow for it. The first revision stays for a
chip that has already been built with it, since the two differ in their
layout and their timing views. The figures with delays come from the
project's own delayed simulation of each routed netlist (``make
power-gaps``), whose simulator drops pulses narrower than a cell's delay,
so they may count too few glitches, the second revision's perhaps more
than the others' (design review, DR-80).


12. Improvement rule on a low-power revision
============================================

When the instrument team validates the improvement rule, a chip built
with the second low-power revision takes ``talca_ve_lp2_eco``, the
second revision with the rule made as a functional ECO on its routed
database (block specification, section 17.7). It keeps the second
revision's outline, pins, pin order, SRAM places, power grid, clock tree
and constraints, so the chip's floorplan, grid and budgets stay. Its
registers and software are the ECO revision's (section 6): ``CTRL`` bit 1
is ``IMPROVE`` and resets to 1, word 638 of the fit program is
``cmp.rule``, and software writes ``CTRL`` by read-modify-write. With
``IMPROVE`` written 0 it behaves as the second revision at every port.

The change adds cells on the base layers, so the chip takes every view
of ``talca_ve_lp2_eco`` in place of the second revision's: GDS, abstract,
timing views and parasitics. Its abstract has the second revision's
size, pins, pin shapes and obstructions. The table below gives the
figures that the chip's budgets read (run record 40).

================================  ==================  ==================
Figure                            Second revision     With the rule
================================  ==================  ==================
Sign-off's power (mW)             13.446              14.180
Setup slack at 8.47 ns (ns)       +0.149              +0.063
Standard cells, fill left out     40,209              40,436
Flops, scan chain 1               4,419, 621          4,420, 622
================================  ==================  ==================

The first low-power revision has no ECO of its own. A chip that needs the
lowest power takes the second revision (section 11), which has the same
ports, pins, outline, function and software. A chip built with the first
revision that needs the rule would take new masks of the base layers and
new views either way, so it takes ``talca_ve_lp2_eco`` in their place.
The ECO's change script and patch would serve the first revision as
they serve the second, but no such layout is made or signed off.


13. Area-recovered base
=======================

A chip whose floorplan needs width back takes ``talca_ve_ar``, the base's
RTL, function, registers, software, ports, pin order, clocks, modes and
constraints on a die 467.52 um narrower at the base's height (block
specification, section 18). Its SRAMs, cells, clock tree, routing and
views are its own, and its routed netlist is proven equal to the base's
RTL. The table below gives what the chip's floorplan and budgets read
(run record 33).

===============================  ==========================================
Item                             Value
===============================  ==========================================
Die                              2,648.64 x 1,054.62 um (base 3,116.16 x
                                 1,054.62 um), 2,793,309 um2, 15.0% less
Width freed for the chip         467.52 um
Pins                             the base's edges, order, layers and
                                 spacing; each pin lies 233.76 um west of
                                 its place in the base, at the same offset
                                 from the middle of the centre column
Supply pins                      35 TopMetal1 pairs, 6 um wide, every 75 um
                                 (base 41 pairs and one more VSS strap)
Abstract                         193 pins, 261 pin shapes (base 274), the
                                 obstructions of Metal1 to TopMetal1 over
                                 the narrower die
Scan chains                      the base's 8 chains, ordered by place
                                 anew, in ``scan_chains.txt`` of its build
                                 folder
===============================  ==========================================

The chip moves the block's neighbours together by 467.52 um, moves the
sample bus of the receiver front end and the result, APB, clock, reset
and test wiring of the host subsystem by 233.76 um west against the
block's west edge, and joins the 35 supply pairs from its TopMetal2 grid
as for the base (section 3). The block's abstract holds the base's pins,
pin names, pin order and height (``make views``, ``abstract.rpt``, which
checks names, edges and order), and its size, pin places and
obstructions are its own. Its timing views are its own, written per
corner as for the others, so the chip's budgets take its insertion delay
and port timing from its ``.lib`` views.

When the instrument team validates the improvement rule, a chip built
with the area-recovered base takes ``talca_ve_ar_eco``, the area-recovered
base with the rule made as a functional ECO on its routed database
(block specification, section 19). It keeps the area-recovered base's
outline, pins, pin order, SRAM places, power grid, clock tree and
constraints, so the chip's floorplan, grid and budgets stay. Its
registers and software are the ECO revision's (section 6): ``CTRL`` bit 1
is ``IMPROVE`` and resets to 1, word 638 of the fit program is
``cmp.rule``, and software writes ``CTRL`` by read-modify-write. With
``IMPROVE`` written 0 it behaves as the base at every port.

The change adds cells on the base layers, so the chip takes every view
of ``talca_ve_ar_eco`` in place of the area-recovered base's: GDS, timing
views and parasitics. Its abstract is the area-recovered base's byte for
byte. The table below gives the figures that the chip's budgets read
(run record 40).

================================  ==================  ==================
Figure                            Area-recovered      With the rule
                                  base
================================  ==================  ==================
Sign-off's power (mW)             18.573              19.311
Setup slack at 8.47 ns (ns)       +0.393              +0.384
Damping loop, sign-off RC (ns)    +2.743              +1.531
Standard cells, fill left out     41,245              41,422
Flops, scan chain 1               4,756, 670          4,757, 671
================================  ==================  ==================

On the layout of release 1.7 a placement region of its own for the
program ROM's decoder in the centre column cleared the band under lanes 2
and 3 at global route, ended 5,739 tracks over the adjusted capacity
against 9,453 and left setup +0.650 ns after repair against +0.249 ns,
for a least SRAM clock lead of about 0.77 ns against 1.13 ns (run record
35). The layout of release 1.10 ends 2,723 tracks over at global route
without it, and the trial was not repeated on it. Such a region would be
one setting of the revision's flow, and the die, pins, SRAM places and
abstract would stay. A layout with it has not been routed or signed off.
