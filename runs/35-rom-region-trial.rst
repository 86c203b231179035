=================================================================
Run 35: program ROM region on the area-recovered base (trial D)
=================================================================

The area-recovered base's global route ends 9,453 tracks over its
adjusted capacity, against the base's 2,043, and the program ROM's
paths set its setup margin at sign-off (run record 33, design review
DR-92). Trial D keeps the revision's floorplan and settings (70 um lane
channels, 35 um lane gaps, specification section 18) and gives the
ROM's decoder and its field and opcode registers an exclusive placement
region. It was built by ``make ar-trial-d`` into
``build/talca_ve_ar_trial_d`` from ``trials/ar/floorplan_d.tcl`` (commit
639fddd) through global routing and its repair, as run 32's trials were,
and is judged there beside trial B and the released layout. The trial is
not adopted into ``talca_ve_ar``, whose layout is unchanged.

1. Cause
========

The ROM is the logic in the fan-in of ``u_sequencer.fields_q`` and
``u_sequencer.op_q`` back to the first flops, which global placement pads
by 5 sites on each side. In the released layout's ``place.def`` it holds
4,125 cells and 48 registers, 40,516 um2 of cells and 115,360 um2 with
the padding. The table below gives where they lie, by the same regions
in both layouts (the centre column runs from 960.22 to 1,687.76 um and
the south band lies below 126 um).

==============================  ==================  ==================
ROM cells and registers         Released layout     Trial D
==============================  ==================  ==================
Centre column, between bands    1,939 (19,643 um2)  3,853 (36,056 um2)
Column's south band             359 (4,064 um2)     0
South band under lanes 2 and 3  1,688 (15,021 um2)  0
Rows east of the column         178 (1,722 um2)     0
South band, west                9 (65 um2)          0
==============================  ==================  ==================

In the base the ROM lay alone in the south-east of the centre column,
between the damping region's east edge (1,728 um) and lane 2 (2,080 um),
over about 135,000 um2 at 25% cell density. The revision's narrower
column leaves 193 um there (1,495 to 1,688 um), and the ROM spread over
about 206,000 um2 at 19%, with 1,688 of its cells in the south band
under lanes 2 and 3, where lane 2's wires pass round its set A SRAM. The
released layout's global route has 2,731 of its tracks over in the south
band under lanes 2 and 3 and 1,634 in lane 2's channel. Its worst setup
path ends at ``fields_q[14]``, whose last gate, an ``sg13g2_nand4_1``,
drives 0.095 pF with a slew of 1.705 ns.

2. Region
=========

Global placement takes an optional setting, ``rom_region_utilization``.
Where it is set, the ROM's logic and registers form the group
``program_rom`` in an exclusive square region on the damping region's
north edge, centred in the column, sized so that the members with their
padding fill it to that share. The padding counts because the placer
counts it against its density of 0.62, to which it holds each region as
well. Trial D sets 0.58:

::

    Program ROM: 3628 cells padded by 5 sites
    Program ROM region at (1117.44 359.10), 412.80 x 419.58 um, 3676 cells, 100364 um2 with padding
    [INFO GPL-0014] Region name: program_rom.
    [INFO GPL-0019] Utilization:                    56.782 %

Without the setting the script adds nothing. The released layout's
global placement was rerun with the new script and wrote a database
byte for byte equal to the one that its later stages had hashed, so
detailed placement did not run again and ``place.def`` kept its
SHA-256 (``6f1da7ef...``). ``make THREADS=4 build/talca_ve_ar/place.odb``
then found nothing to do.

3. Figures at placement and global route
========================================

The figures below are the flow's, as in run record 32, at the slow
corner with scan, clock gates, the 5% late derate and 0.25 ns of
uncertainty in. The overflow is counted against the global router's
adjusted capacity at the end of the stage, and by layer at the end of
its first route call.

==============================  ============  ============  ============
Figure                          Trial B       Released      Trial D
==============================  ============  ============  ============
Placed setup WNS (ns)           +0.787        +0.700        +0.656
Placed damping loop (ns)        +2.019        +2.056        +1.735
Setup WNS after clock tree      +0.867        +0.863        +0.779
(ns)
Global route, edges over        4,914         5,742         3,653
adjusted capacity
Tracks over, total              9,374         9,453         5,739
Horizontal / vertical           3,619 /       3,636 /       1,066 /
                                5,755         5,817         4,673
Metal2 / Metal3 (first route)   5,048 /       4,737 /       3,896 /
                                3,326         3,387         880
Metal4 / Metal5 (first route)   1,148 / 770   1,503 / 736   933 / 231
Edges short of tracks           0             0             0
Die above what detailed         2.9%          2.4%          0.3%
routing can fill
Setup WNS after repair (ns)     -0.219        +0.249        +0.650
Damping loop (ns)               +2.788        +3.021        +2.968
Least SRAM clock lead (ns)      1.005         1.128         0.769
``clk`` register arrival        0.317         0.264         0.521
spread (ns)
Clock tree cells                1,258         1,061         1,369
Area after repair (um2)         1,838,704     1,840,283     1,847,798
==============================  ============  ============  ============

Trial B has 20 um lane gaps (run record 32). The released layout is
``build/talca_ve_ar`` as run record 33 signed it off.

4. Reading the trial
====================

The overflow falls by 39% and moves away from the lanes
(``runs/talca_ve_ar_trial_d_congestion.png``). The south band under lanes
2 and 3 has no track over and lane 2's channel 26, and most of the
horizontal overflow is gone. Of the 5,739 tracks over, 3,813 lie in the
ROM's own region, 2,946 of them vertical, where the decoder's address
lines fan out, 438 in lane 1's channel and 1,149 elsewhere in the column. The
tightest area is inside the region, at (1310.4, 489.6) to (1339.2, 518.4) um,
108% of what detailed routing can fill, and 0.3% of the die is above 100%
(the global router's closing lines are in the tools' log excerpts, section 5).

The placed picture (``runs/talca_ve_ar_trial_d_placed.png``) shows the
region above the damping region. The ROM fills 141,300 um2 at 25% cell
density, as in the base. The exclusive region leaves the rest of the
column less room, so its row density falls from 49.1% to 38.2% and the
south band's rises from 32.7% to 51.0% (``checks/area_report.py`` on both
placements). Under lanes 2 and 3 the band now holds 53,799 um2 of cells
against 15,502, among them 12,585 um2 of the fit engine's FMA
registers, whose wires are short and leave no overflow there.

Setup after repair on global routes is +0.650 ns, against +0.249 ns in
the released layout, and the ROM's paths still come first. The worst
paths of ``clk`` at the end of the stage are given below.

==========================  ==============================  ========
Layout                      Path                            Slack
==========================  ==============================  ========
Released                    ``iteration_q[1]`` to           +0.249
                            ``fields_q[14]``
Released                    ``op_q[3]`` to                  +0.328
                            ``operand_a_q[26]``
Released                    ``iteration_q[1]`` to           +0.376
                            ``fields_q[24]``
Trial B                     ``fields_q[30]`` to             -0.219
                            ``operand_a_q[12]``
Trial B                     ``fields_q[33]`` to             -0.132
                            ``operand_a_q[19]``
Trial D                     ``op_q[3]`` to                  +0.650
                            ``fields_q[16]``
Trial D                     ``op_q[3]`` to                  +0.679
                            ``fields_q[17]``
Trial D                     ``op_q[3]`` to                  +0.719
                            ``fields_q[32]``
==========================  ==============================  ========

In trial D no gate on the worst path drives more than 0.074 pF and the
register's own input sees a slew of 0.086 ns, where the released layout's
last gate drove 0.095 pF at 1.705 ns. The path loses 0.314 ns to clock
skew against 0.227 ns in the released layout.

The damping loop is 0.32 ns lower at placement, the lowest of the four
trials but C, and repair brings it to +2.968 ns at global route, 0.053 ns
below the released layout's. Trial D's clock tree is built mostly of
inverters (962 of 1,369 cells), as trial B's was (1,035 of 1,258, the
first layout of run 33, DR-101), and its register arrival spread is twice the
released layout's. The least SRAM clock lead, 0.769 ns at lane 0's set A
SRAM, is 0.36 ns below the released layout's and above the base's
0.744 ns.

5. What a respin would carry
============================

A respin of the revision would set ``rom_region_utilization 0.58`` in its
settings beside the lanes that it has, and take the global placement
script at commit 087706f. At global route it would gain 3,714 tracks
(9,453 to 5,739 over the adjusted capacity, 5,742 to 3,653 edges), the
share of the die above what detailed routing can fill would fall from
2.4% to 0.3%, the south band under lanes 2 and 3 and lane 2's channel
would be clear, and setup after repair would rise by 0.401 ns to
+0.650 ns on the ROM's own paths. It would cost 0.053 ns of damping loop
at global route, 0.36 ns of SRAM clock lead, twice the register arrival
spread and 7,515 um2 of cells. What sign-off's setup, now +0.144 ns,
becomes is not known until such a layout is routed and signed off.

6. Not checked
==============

* Trial D was not routed in detail, and neither its timing ECO nor
  sign-off was run.
* The default path of the global placement script was checked on the
  released area-recovered layout alone. The other configurations rerun
  that stage when next made, and are expected to write the same
  databases.
* No other fill, place or shape of the region was tried, nor a region
  that also holds the sequencer's address and iteration registers.
* Why this tree and trial B's are built of inverters was not found
  (DR-101).
