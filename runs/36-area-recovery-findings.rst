=====================================================================
Run 36: where the area-recovered base's wire lies, and its 20 um tree
=====================================================================

Run record 33 left two questions on the area-recovered base of
specification section 18. Its routed layout holds 3.431 m of wire against
the base's 2.851 m, with 0.51 mW more clock power, and no cause was
given. Its first full layout, with trial B's 20 um lane gaps, built a
clock tree of 1,258 cells, mostly inverters, where every other build used
920 to 1,025 buffers (design review, DR-101). Both were read at commit
0b8318a with the final layouts of release 1.7 left as they stand.

1. Wire by net class
====================

``checks/wire_classes.py`` reads the NETS section of two routed DEFs,
sums each net's routed length by layer and by region, and classes the
nets by the instance names on their pins. Specials are left out. Flat
cells take the unit of the registers and SRAMs their outputs drive, by
majority, and the program ROM's decoder is the logic cone into the
sequencer's field and opcode registers, as placement pads it. Buffers and
delay cells join their nets, so a repaired bus keeps the class of its
ends. A lane bus joins a lane's cells to cells outside that lane, and a
net whose loads are all scan, enable or reset pins is classed apart. The
regions are cut at the inner edges of the SRAMs (the centre column) and
at the SRAM rows (the bands). The script fails on a DEF without NETS, on
a route statement that it cannot read and on a net count that differs
from the section's header, and ``checks/test_wire_classes.py`` shows
each of these with the classes of a small layout.

``make ar-wire-classes`` wrote ``build/talca_ve_ar/wire_classes.rpt`` in
15 s. Its totals are sign-off's wire length of both layouts. The table
below gives the classes, the base as A and the area-recovered base as B.

::

    Class                         Nets A    A (m)    A %  Nets B    B (m)    B %  B-A (m) of diff
    Lane buses                       964    0.243    8.5    1099    0.255    7.4   +0.012     2.1
    Lanes, inside                   4344    0.289   10.1    4293    0.229    6.7   -0.060   -10.4
    ROM decoder and sequencer       4301    0.566   19.9    4595    1.031   30.1   +0.465    80.1
    Fit engine, the rest           15482    1.033   36.2   15713    1.094   31.9   +0.061    10.5
    Clock trees (clk, pclk)         1080    0.157    5.5    1171    0.170    5.0   +0.013     2.2
    Scan, enable and reset          1587    0.145    5.1    1576    0.159    4.6   +0.014     2.4
    Other                          12528    0.417   14.6   12871    0.493   14.4   +0.076    13.1
    All nets                       40286    2.851  100.0   41318    3.431  100.0   +0.581   100.0

The region and layer tables of the same report place it.

::

    Difference B-A by class and column, m
    Class                            west lanes  centre column     east lanes
    ROM decoder and sequencer            +0.006         +0.036         +0.422
    Other                                +0.135         -0.139         +0.080

    Region                              A (m)    B (m)  B-A (m)
    east lanes, south band              0.005    0.305   +0.300
    east lanes, SRAM rows               0.305    0.426   +0.121
    centre column, SRAM rows            1.793    1.668   -0.125

    Class                           Metal2    Metal3    Metal4    Metal5
    ROM decoder and sequencer       +0.054    +0.082    +0.112    +0.216

Four fifths of the extra wire, 0.465 m, belongs to the ROM decoder and
the sequencer, and 0.422 m of that lies east of the centre column. Of
the flat cells classed with the decoder and sequencer, 1,826 stand east
of the column in the area-recovered base (1,679 in the south band under
lanes 2 and 3, 147 in the rows of lane 2's channel) against one in the
base, by the same classes and the DEF's places. Their nets run back
into the column and to the sequencer on Metal4 and Metal5, which take
0.328 m of the class's 0.465 m. This is the spill of DR-92, and it follows from the
narrower centre column (747.76 um against the base's 1,065.28 um), which
no longer holds the padded decoder beside the fit engine. The routed and
congestion pictures (``runs/talca_ve_ar_routed.png``,
``runs/talca_ve_ar_congestion.png``) show the same place, against the
base's empty south band in ``runs/talca_ve_routed.png``.

The lane channels and gaps add no wire. The lanes' own nets are 0.060 m
shorter in the narrower channels, and the lane buses, which now reach a
column nearer the lanes, grow by 0.012 m. The north band carries 0.216 m
more than the base's over the lanes, 0.168 m of it in the "Other" class
(front end, multipliers, gate sums, csr, result FIFO and bridge), whose
logic moved out of the narrower column. That class gives back 0.139 m in
the column and grows by 0.076 m in all.

2. Clock wire, power and insertion delay
========================================

The clock trees' routed wire grew by 0.013 m (8%), which is 2% of the
extra wire. The figures below are from the two layouts' tree logs and
tree reports (``make ar-route``, run record 33) and sign-off.

==============================  ===========  ===========
Figure                          Base         ar
==============================  ===========  ===========
``clk`` tree cells, built       949          1,037
Tree cells, both clocks         970          1,061
``clk`` levels, root to leaf    10 to 12     12 to 14
``clk`` tree wire at the tree   148,509 um   161,176 um
Routed clock wire               0.157 m      0.170 m
Tree latency at the tree stage  1.99-2.08    2.28-2.38
(ns)
Latency the buffer families     16%          26%
add, tree log
``clk`` insertion delay,        1.906        2.186
sign-off (ns)
Clock power (mW)                3.925        4.437
==============================  ===========  ===========

The 0.28 ns longer insertion delay matches the tree's two more levels
and its latency at the tree stage (0.29 ns), and not its wire, which is
8% longer. The clock power rises 13% with 9% more tree cells and 8% more
clock wire. The figures do not tie the clock power to the 0.58 m of
signal wire. No power split by tree cells and wire was run, so the share
of each in the 0.51 mW is not known.

3. The 20 um layout's clock tree (DR-101)
=========================================

Trial B of run record 32 has the 20 um lanes, and its tree log reports
``Created 1234 clock buffers`` on ``clk`` and 24 on ``pclk``, 1,258 in
all, as the first full layout. Its tree stage was rebuilt by its own make
rule into a copy of its folder, with the inputs' hash equal to that of
the trial's build and 4 threads:

::

    make THREADS=4 AR_BUILD=/var/cache/talca/l3 -o /var/cache/talca/l3_trial_b/place.odb \
        -o build/talca_ve/pin_placement.tcl /var/cache/talca/l3_trial_b/cts.odb

The rebuilt ``cts.odb`` is byte for byte the trial's, and its tree
report and log are the same but for paths and run times: 223 buffers and
1,035 inverters (``sg13g2_inv_4`` 626, ``sg13g2_inv_2`` 202,
``sg13g2_inv_8`` 165). The tree is no random draw.

The tree logs of trial B, trials A and C, the chosen layout and the base
were compared line by line, with ``flow/cts.tcl`` and the settings. The
stage gives ``clock_tree_synthesis`` only ``-sink_clustering_size 8``
and ``-max_skew 0.15``. The low-power revisions and the long-range
derivative add ``-buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}``,
but the base, the area-recovered base and its trials give no cell list,
so the tree builder may take any of the libraries' buffers and
inverters. Every buffer-only tree's log states the builder's own choice
to keep to the buffer families, and trial B's log has no such line (the
lines are in the tools' log excerpts, section 6).

No log reports a characterization, a root or sink buffer choice or a
buffer list. Trial B's skew line (no gain from skew on purpose within
18 ps) is of the same kind as trial A's, which still kept to buffers, so
it does not tell them apart. The tree builder offers no more verbose
output for the tree, so no rerun with more output was made.

The tree's masters by level were printed from the rebuilt database and
the chosen layout's and base's tree databases, by a read-only script in
a scratch folder. Trial B's ``clk`` tree runs 17 levels deep against 14
and 12, starts with two ``sg13g2_inv_8`` in series and ends in levels 14
to 17 mostly in inverters (three quarters of level 14's cells and all
but 7 of the 698 cells of levels 15 to 17). Its ``pclk`` tree also
starts with inverters.
The chosen layout's and the base's trees hold no inverter at any level.

The inverters therefore come from the tree builder's default cell set,
which the base's flow leaves open, and the buffer-only trees of the
other builds from a choice the builder made for them and not for trial
B. What made it skip that choice at 20 um lanes is told by no log, so
DR-101 stays open. A cell list as the low-power revisions give would
take the choice away from the builder; it was not tried.

4. Not checked
==============

* Flat cells take the unit of the registers they drive, an estimate
  that ignores their place. Of the area-recovered base's flat cells
  3,672 take no unit (the base 2,857), 2,522 of them (2,443) in the scan
  enable, reset and clock trees. Their nets are classed by their other
  ends.
* The regions are cut at the SRAMs' inner edges and rows, not at the
  channels of the floorplan, and a segment is counted where it lies.
* The clock power was not split into tree cells and wire, and why the
  chosen layout's tree has two more levels than the base's was not read.
* No layout was built with a cell list for its tree, and the first full
  layout's skew of 0.302 ns was not measured again.
