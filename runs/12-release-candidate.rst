===================================================
Run 12: all three configurations from a clean clone
===================================================

``make -j3 signoff THREADS=4`` ran in a fresh clone of commit 026ea35,
with an empty build folder. It rebuilt the base, the ECO revision and
the 133 MHz grade from synthesis to GDS, views and pictures, ran the
sign-off command on each, and then the project's own scripts. It took 39
minutes and ended with exit code 0.

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS talca_ve: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS talca_ve_133: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS talca_ve_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The clone lay in a folder where the sign-off command finds no locked
limits to compare, so its lock check had nothing to judge. Run 13 repeats
the release from a clone where the lock is found. Every other check
passed, the record check of each configuration among them, so the base's
and the ECO revision's figures equal those recorded for release 1.0 and
the grade's those of run 11.

The final layouts are compared below with release 1.0, rebuilt in this
session from a clean clone of b1b247b (its layouts are those of
b918842). Release 1.0 wrote its GDS with the date of writing in the
library and structure records, so its GDS sums differ from build to
build. The sums marked undated are taken with those dates set to zero,
which is what the GDS writer now puts there.

======================  ==========================  ==========================
File                    Release 1.0                 Run 12
======================  ==========================  ==========================
Base final DEF          ``0bc189238bffcf33...``     ``0bc189238bffcf33...``
Base GDS                ``1393b042009e26ba...``,    ``f7c9ce9274699e79...``
                        undated
                        ``f7c9ce9274699e79...``
ECO final DEF           ``f6b8922a71d5d70b...``     ``f6b8922a71d5d70b...``
ECO GDS                 ``cb8e81d41271a87e...``,    ``141b3238dc5e2d1a...``
                        undated
                        ``141b3238dc5e2d1a...``
Grade final DEF         n/a                         ``6984089057f0f817...``
                                                    (as run 11)
Grade GDS               n/a                         ``5c98fd2175da5279...``
======================  ==========================  ==========================

The undated sums were taken by this snippet, which zeroes the 24 bytes of
dates after the header of each BGNLIB and BGNSTR record:

.. code-block:: python

   data = bytearray(open(path, "rb").read())
   pos = 0
   while pos < len(data):
       length, kind = struct.unpack(">HH", data[pos:pos + 4])
       if kind in (0x0102, 0x0502):
           data[pos + 4:pos + 28] = bytes(24)
       pos += length
   print(hashlib.sha256(data).hexdigest())

The figures of the run are listed below. The damping loop figures come
from the project's measurement on sign-off's parasitics.

==================================  ==============  ==============  ==============
Figure                              Base            ECO revision    133 MHz grade
==================================  ==============  ==============  ==============
Setup WNS, all modes and corners    +0.484 ns       +0.374 ns       +0.081 ns
Hold WNS, all modes and corners     +0.054 ns       +0.054 ns       +0.069 ns
Damping loop, slow corner           +2.118 ns       +0.507 ns       +2.200 ns
Power at the workload               18.1 mW         18.8 mW         20.4 mW
Static IR drop                      0.044%          0.044%          0.056%
Standard cells, placed              39,690          39,916          41,196
Cell area (um2)                     634,630         636,637         647,616
Mutants caught, control mutants     26 of 30, 100%  26 of 30, 95%   26 of 30, 100%
RTL compare points on random runs   239 of 16,633   241 of 16,636   240 of 16,633
==================================  ==============  ==============  ==============

The sign-off RTL check rests the points that it cannot prove on 64
random runs of 20,000 cycles. In every configuration these are the 152
product bits of the lag multipliers, 44 of the multiply-add's product,
and next states of ``operand_a_q`` and ``fields_q`` in the fit engine
(22 and 21 in the base and the grade, 23 and 22 in the ECO revision, one
``op_q`` bit in the grade). The ECO revision's two extra points are one
more operand register bit and one more program field bit, not bits of
the rule's compare. The count moves between runs of one netlist: the
grade's run 11 rested 186. The project's own equivalence jobs prove each
configuration's netlist in full.

The ECO cell count gave 242 changed cells (241 added, 1 resized, none
moved) and 15 removed. ``make budget`` in the same clone, on the base's
parasitics of this run, repeated the table of run 10 line for line.

Release review
==============

Five findings of a review of release 1.0 were fixed before this run, and
the sums above show that none moved a cell or a wire of the base or the
ECO revision.

* The ECO stages dropped every SRAM ``A_DOUT`` capacitance violation from
  their count. The flow platform's SRAM Liberty gives those pins a limit
  of 6.4e-14 pF, a unit slip for the kit's 0.064 pF, so the stages now
  hold them to 0.064 pF. The count is 0 on both layouts, and 512 when the
  same count holds them to 0.001 pF on the base's routed database.
* The ECO cell count now counts a resized cell with the added and moved
  ones: 242 of 300. Runs 05 to 09 quoted 241 for the same layout, which
  left the resized cell out.
* The ECO stage's antenna branch now legalizes its diodes with every base
  cell locked. The branch was not taken in this run (0 antenna
  violations after the ECO's routing).
* The base's routing stage counts wiring faults through the layout hook,
  so no layout script outside ``tools/`` names a command of the layout
  tool's own.
* The README gives each configuration's RTL-check figure and names the
  rested points.

What was not run: the lock check (run 13), and CI, which ran apart.
