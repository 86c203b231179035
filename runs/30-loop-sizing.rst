=================================================================
Run 30: new cells on the damping loop of the second low-power ECO
=================================================================

The improvement rule cost the second low-power revision's damping loop
2.007 ns (+2.702 ns to +0.695 ns on sign-off's parasitics, run 28), where
the ECO revision lost 1.61 ns of the base's. The change stage had left
every added cell at the size that synthesis gave it, because the bar of
an ECO revision was met. In this run the change stage of
``talca_ve_lp2_eco`` sizes its own cells on the loop, which wins back
0.576 ns with no further changed cell.

1. Cause
========

The loop's worst path (run 28) runs through three added cells between
the rule's prefix tree and the revision's own logic:

======================  ====================  ========  ===========================
Cell                    Master                Delay     Load
======================  ====================  ========  ===========================
``_32743__eco10378``    ``sg13g2_a21oi_1``    0.760 ns  The rule's decision, to the
                                                        select of ``accept`` and,
                                                        250 um away, the compare
                                                        unit's select (0.07 pF)
``_32744__eco10377``    ``sg13g2_a22oi_1``    0.260 ns  The select of ``accept``
``eco10373``            ``sg13g2_inv_1``      0.382 ns  The decision's fanout, five
                                                        loads (0.05 pF)
======================  ====================  ========  ===========================

The revision drove the same fanout from an ``sg13g2_inv_4`` in 0.131 ns.
The a22oi has no larger size in the kit, and the other two have.

2. Sizing step
==============

``flow/eco_size_loop.tcl`` runs in ``flow/eco_function.tcl`` after the
change is routed, extracted and written, and only where the environment
sets ``ECO_SIZE_LOOP``. The make file sets it for ``talca_ve_lp2_eco``
alone and puts it into that stage's content stamp, with the new script.
On the routed extraction, each round tries every other drive strength of
each added cell on the worst loop path, and keeps the one that gains most,
at least 5 ps, unless it lowers the worst setup or hold slack of the
design. The added cells are then legalized with every base cell locked,
the nets of the resized and moved cells are routed again incrementally,
and the stage's checks, checkpoint, DEF and extraction follow as before.
The stage's log:

.. code-block:: text

   eco_routed: damping loop slack 0.669 ns, least SRAM clock lead 0.553 ns
   Loop sizing: _32743__eco10378 sg13g2_a21oi_1 to sg13g2_a21oi_2, loop slack 0.669 to 1.090 ns
   Loop sizing: eco10373 sg13g2_inv_1 to sg13g2_inv_4, loop slack 1.090 to 1.256 ns
   Loop sizing: 2 added cells resized, loop slack 0.669 to 1.256 ns on the routed extraction
   Loop sizing: 3 added cells resized or moved, their nets routed again
   ECO sized: 0 DRC violations, 0 antenna violations, 0 wiring faults
   eco_sized: damping loop slack 1.248 ns, least SRAM clock lead 0.553 ns
   ECO limits: 0 slew, capacitance or fanout violations

The third round found no choice worth 5 ps. ``_32744__eco10377`` moved
west by 7.68 um to make room for the wider inverter. The shift-hold stage
again found no scan input path below 0.05 ns and passed the database on.

3. Trial and sign-off
=====================

The step was first tried on a copy of the ECO's routed database, in a
folder of its own, with the shift-hold and finish stages behind it. The
trial's layout was timed by ``signoff run signoff/talca_ve_lp2_eco.toml
--only slack,electrical -D build=TRIAL`` and ``--only frozen``, and by
``checks/damping_signoff.tcl`` and ``checks/decision_ends.tcl`` on the
parasitics that sign-off extracted. It gained more than 0.5 ns, the least
gain for which the flow was to change, so the step joined the change
stage. ``make lp2-eco-route`` then rebuilt the ECO, and its final DEF and
GDS are the trial's to the byte. ``make signoff-lp2-eco`` ran the sign-off
command once on it:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 131 s
   PASS  frozen       6 of 6 items passed, 252 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS talca_ve_lp2_eco: 31 passed; not applicable: rebuilt, levels, faults

The figures of run 28's layout and of the sized layout, all on
sign-off's parasitics, are given below:

=====================================  ================  ================
Figure                                 Run 28            Sized
=====================================  ================  ================
Final DEF, GDS (sha256)                ``acd14614``,     ``16df8ad1``,
                                       ``8521138e``      ``7f030e2b``
Damping loop, slow (ns)                +0.695            +1.271
``less1_q``, worst path (ns)           +0.971            +0.983
``less1_q`` from the cost registers    +3.227            +3.712
(ns)
Damping unit's gate enables (ns)       +2.393            +2.939
Setup, worst of modes and corners      +0.244            +0.244
(ns)
Hold, func, fast (ns)                  +0.039            +0.039
Hold, shift, fast (ns)                 +0.040            +0.040
Changed cells, limit 300               166               166
Frozen rules                           pass              pass
Power at the workload (mW)             14.186            14.186
Cell area (um2)                        614,653           614,664
=====================================  ================  ================

On the new path the decision takes 0.416 ns in ``sg13g2_a21oi_2``, the
select 0.308 ns under the inverter's larger input, and the
``sg13g2_inv_4`` 0.162 ns. The loop now keeps 1.431 ns less than the
revision. The change counts the same 166 cells (162 added, 4 moved, 1
resized) against the revision, since both resized cells and the moved one
are among the added cells. The project's checks of the ECO passed on the
sized layout: ``make lp2-eco-layout-checks`` (equivalence proven, 166
cells, scan shift on 8 chains, four-state runs, unreset ``op_q``, both
lockstep comparisons), ``make lp2-eco-measure`` (loop +1.271 ns) and
``make lp2-eco-decision-ends``.

4. ECO revision
===============

The step is off in the ECO revision's stage. ``make eco-route`` ran the
edited change script again on the base, its checkpoint came out equal to
the byte, and the finish stage was not rerun. A rebuild of the change,
finish and GDS in a scratch folder gave the same final DEF and GDS
(``f6b8922a``, ``141b3238``).

The ECO revision's loop (+0.507 ns) was read the same way, on the
parasitics that sign-off extracted from its released layout. Its decision
is formed by ``_31736__eco9248``, an ``sg13g2_a22oi_1`` (0.514 ns, 0.036
pF), which also drives the compare unit's select ``_60481_``, and its
fanout is driven by ``eco9193``, an ``sg13g2_inv_1`` (0.345 ns, 0.048 pF,
five loads). The gap is the same in kind, but the decision's cell has no
larger size, so only the inverter can grow. Timed with ``eco9193`` swapped
in place on unchanged wires, the loop would keep +0.634 ns with an
``sg13g2_inv_2``, +0.673 ns with an ``sg13g2_inv_4`` and +0.585 ns with an
``sg13g2_inv_8``, a gain of 0.166 ns at most. ``less1_q`` keeps +0.861 ns
there (+3.559 ns from the cost registers) and the gate enables +2.621 ns.
The ECO revision keeps its released layout.

5. Run times
============

On 4 threads: the trial's sizing stage took 9 s, its frozen and slack
runs 55 s and 73 s; ``make lp2-eco-route`` with the GDS, views and
pictures 46 s, ``make signoff-lp2-eco`` 24 min 25 s, and the project's
checks 4 min 16 s.

6. Not checked
==============

* The sizing step was tried on this layout only. Its choices follow the
  flow's extraction, which read 0.023 ns less loop slack than sign-off.
* Sizing stops at the added cells. The revision's own cells on the loop,
  from ``_35151_`` on, keep their sizes, and the select of ``accept``
  (``sg13g2_a22oi_1``) has no larger size.
* The ECO revision's inverter sizes were timed in place, without
  legalizing or routing them.
