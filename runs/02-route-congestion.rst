============================================
Run 02: router violations at the program ROM
============================================

The first routing of the full netlist on the planned floorplan (commit
7a0a7c0) left 3,061 router violations after nine rounds, and the router
stopped without closing. The violations sat in one patch of the centre
column around (1,900 um, 420 um).

Most were shorts on Metal2 (944) and Metal3 (569) and spacing faults on
Metal2 (488). The router's own lines are kept in
``tools/log_excerpts.rst``.

Global routing had passed with 9,088 tracks of overflow on the adjusted
capacity, and its congestion report showed edges up to 13 tracks over
their real capacity in the same patch. No flop lay there: the 1,218
cells were nand2, nand4 and nor4 gates, the decoder of the fit
sequencer's program ROM (799 words of 48 bits). Its address lines reach
hundreds of gates and its 48 output trees gather from all of them, so its
wiring per unit area is far above the rest of the design.

Two causes were found. Global placement ran with ``-skip_io``, which also
turns off its timing and routability aims, so nothing spread the ROM. And
the ROM was placed at the same density as the datapath. The pins are
placed before global placement, so ``-skip_io`` was dropped. The ROM's
cells are found as the fan-in of the instruction register and keep free
sites on both sides. The results at global routing are listed below
(scratch runs on the same netlist, commit c9b889c for the last).

==================================  ==============  ==================  =========
Placement                           Overflow        Worst edge over     Setup WNS
                                    (tracks)        capacity (tracks)   at GR (ns)
==================================  ==============  ==================  =========
as first run                        9,088           13                  0.139
routability aims on                 4,833           7                   0.641
aims on, ROM padded by 2 sites      4,758           7                   0.660
aims on, ROM padded by 5 sites      1,172           4                   0.891
==================================  ==============  ==================  =========

Padding by 5 sites was kept. The damping loop kept 2.26 ns of slack at
global routing. The detailed routing result of that placement is in the
run table.
