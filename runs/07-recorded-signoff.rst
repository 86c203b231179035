============================================
Run 07: recorded sign-off of both revisions
============================================

Both revisions were signed off whole with ``--record`` (``make -j2
record``), the base with ``signoff/talca_ve.toml`` and the ECO revision
with ``signoff/talca_ve_eco.toml``, and ``runs/signoff.csv`` was
committed at 94cb232. The layouts were those of the flow at that commit:
the base rebuilt byte for byte as in run 04, and the ECO with the fanout
repair of run 06. Both gave SIGNOFF PASS.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 649 s
   PASS  drc          3 of 3 items passed, 1718 s
   SIGNOFF PASS talca_ve: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed, 326 s
   PASS  mutants      2 of 2 items passed, 490 s
   PASS  drc          3 of 3 items passed, 1784 s
   SIGNOFF PASS talca_ve_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Base revision
=============

The base's only open item after run 04 was the mutant check, at 25 of 30
caught (bar 26). Three attempts were made on the survivors, each from its
exact change:

* Outputs outside valid. ``doc/interface.rst`` now says that ``res_data``
  and ``apb_prdata`` hold their value while their qualifier is low, that
  ``apb_pslverr`` is low then, and that ``scan_out`` is free in the
  functional mode. The bench checks this in every ``clk`` and ``pclk``
  cycle of all 12 runs, and fails when the expectation or the RTL is
  broken in a scratch copy. It catches no survivor: the idle SRAM reads of
  mutant 1 only reload a read register that is reloaded before its next
  use, and the instruction register of mutant 23 already holds word 0
  whenever a fit starts.
* LAMBDA ceiling (mutant 25). The mutated compare changes only exponents
  146 and 147. A gate starts at 121 (2^-6) and raises by 2 at most once
  in each of its 10 iterations, so its highest exponent at a decision is
  139, and 146 needs 13 rejections in a row. No gate was added.
* Sticky threshold (mutant 21). The mutation counts a lowest set bit at 9
  as 11, so an addend aligned 60 or 61 places down loses its sticky bit,
  which matters only at an exact rounding tie. A bit-level model of the
  RTL's datapath found such triples for the multiply-add that forms the
  imaginary phase sum, and chosen lag words (R1 = (16385, 16821295),
  R2 = (-8410112, 1), R3 = (-16385, 16821295)) make that sum decide the
  sign of the initial w. The special-data case gained that gate (result
  0x0a00fd8b1bb225ac, 0x0a00fcba4da814d5 under the mutant), and the bench
  catches mutant 21.

The bench now catches 26 of 30 (86.7%) and 20 of 20 in control logic, so
the ``tool:`` row of the mutant check was removed. Mutant 24, the
sequencer's opcode register without its reset, stays a survivor in most
runs; ``make unreset`` still shows in four states that the workload does
not depend on that reset. The 12 runs take 9.6 s.

ECO revision
============

The ECO bench keeps the 12 runs of the base, with every base case
regenerated under the rule and four new cases added to runs 2 to 5. It
catches 26 of 30 mutants and 19 of 20 in control logic; the control
survivor is a bit of the base compare's prefix tree, which decides only
with ``IMPROVE`` at 0. The frozen check found the outline, ports, pins,
pin order and clock tree of the base, with ``improve_q`` as the one
allowed new sink.

==================================  ==============  ==============
Figure                              Base            ECO
==================================  ==============  ==============
Setup slack, slow corner (ns)       +0.484          +0.374
Hold slack, worst (ns)              +0.054          +0.054
Damping loop, sign-off RC (ns)      +2.118          +0.507
Clock skew, ``clk`` (ns)            0.212           0.212
Clock latency, ``clk`` (ns)         1.91            1.91
Port skew (ns)                      0.083           0.083
Power at the workload (mW)          18.1            18.8
Static IR drop (%)                  0.044           0.044
Placed cells                        39,690          39,916
Standard-cell area (um2)            634,630         636,637
Cells added, moved, removed         n/a             241, 0, 15
DRC markers, LVS                    0, clean        0, clean
==================================  ==============  ==============

The damping loop figures come from ``checks/damping_signoff.tcl`` on the
slow-corner parasitics that this run extracted (``make measure`` and
``make eco-measure``). The ECO's loop has 0.507 ns of slack, against
0.430 ns on the flow's own extraction.

What was not checked: the kit's density rules, as in run 04. The RTL
check of each revision rests 186 multiplier product bits on random
cycles; the project's equivalence jobs prove the base's placed netlist and
the ECO's routed netlist in full.
