=====================================
Run 01: trial synthesis and lag count
=====================================

The full RTL was synthesized at the slow corner with ``LAGS`` at 6, 8 and
10, each with the fit program assembled for that lag count, to choose the
lag count nearest the planned 32,000 cells. Buffers, inverters and tie
cells are counted apart from the other logic cells, because the planned
figure holds logic and a small allowance for trees and ties. The LAGS = 8
counts are those of ``make synth`` at commit 297b9e9 (before the SRAM tie
cells were grouped). The other two were run with the same synthesis
script in a scratch folder.

The counts are listed below.

=====  ======  =====  ========  ===========  ====  ===========  ==============
LAGS   SRAMs   Flops  Buffers   Inverters    Ties  Logic cells  Standard cells
=====  ======  =====  ========  ===========  ====  ===========  ==============
6      6       4,234  1,194     2,828        172   29,228       30,594
8      8       4,754  1,231     3,183        10    33,385       34,626
10     10      5,274  1,416     3,554        280   36,890       38,586
=====  ======  =====  ========  ===========  ====  ===========  ==============

Logic cells are standard cells less buffers and ties. For LAGS = 10 the
fit program does not assemble, because it needs more than the 64 entries
of the constant table, so that netlist carries the LAGS = 8 program and
its count is an estimate.

``LAGS`` stays at 8. Its 33,385 logic cells lie 1,385 from the planned
32,000, against 2,772 for LAGS = 6 and 4,890 for LAGS = 10. Counted with
buffers, LAGS = 6 would come nearer (30,594), but it would also remove a
lane and two SRAMs from the planned block.

The largest units at LAGS = 8, from a synthesis that kept the modules
apart, are the fit engine (18,588 cells, of which the program ROM is
2,954, the multiply-add 4,745 and the register file 3,841) and the four
lag multipliers (7,340). Both lie above the plan's estimates of 16,000
and 5,200. The multipliers were tried in a three-multiplication form,
which saved 5% of their cells and no area, and was not kept.

Grouping the SRAM tie cells in the wrapper (commit 928191e) later cut
the placed tie cells from 2,219 to 765, because placement repair had
given each constant SRAM pin a tie cell of its own.
