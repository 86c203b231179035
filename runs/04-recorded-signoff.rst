=====================================
Run 04: recorded sign-off, base block
=====================================

The layout of commit 2d37d62 was signed off with ``--record`` at commit
3218c42, whose flow is the same. The verdict is OPEN: 28 checks passed,
and only the mutant check stays open, as listed in ``signoff/pending``.
The block is not signed off until that item closes.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   OPEN  mutants      1 of 2 items passed, 83.333 % (at least 85), 25 of 30 caught
   PASS  drc          3 of 3 items passed, 1288 s   (density not checked)
   PASS  lvs          10 of 10 items passed
   SIGNOFF OPEN talca_ve (not signed off): 28 passed; open: mutants

The scan_in port buffers that run 03 missed are kept now, and the
fanout of every clock net is within 8. The project's own scripts passed
on the same layout: the scan shift simulation through all 8 chains (4,754
flops, 0 and 1 through every flop), the four-state run on the RTL and on
the final netlist, and the measurements. The damping loop was timed again
on sign-off's own slow-corner parasitics by ``checks/damping_signoff.tcl``.

The figures of run 03 and of this run are compared below. Both come from
the sign-off command, except the damping loop, which comes from the
flow's final report in run 03 and from sign-off's parasitics here.

==================================  ==============  ==============
Figure                              Run 03          Run 04
==================================  ==============  ==============
Setup slack, slow corner (ns)       +0.121          +0.484
Hold slack, worst (ns)              +0.020          +0.054
Damping loop slack, slow (ns)       +2.138          +2.118
Clock skew, ``clk`` (ns)            0.217           0.212
Clock latency, ``clk`` (ns)         1.91            1.91
Clock slew at registers (ps)        64              64
Port skew (ns)                      n/a             0.083
Power at the workload (mW)          18.1            18.1
Static IR drop (%)                  0.044           0.044
Placed cells                        39,714          39,690
Standard-cell area (um2)            636,120         634,630
Utilization (%)                     57.5            57.4
Router violations, DRC markers      0, 0            0, 0
Electrical check                    FAIL            PASS
==================================  ==============  ==============

What was not checked: the kit's density rules (the block leaves fill of
the upper layers to the chip). The DRC ran the kit's main and extra
rules, 862 in all. The IR drop is the sign-off figure with the block fed over all of
its TopMetal1 supply pins, so it leaves out the chip's own grid. The RTL
check proves 16,447 of 16,633 compare points and rests the other 186, all
multiplier product bits, on 20,000 random cycles; the project's own
equivalence job proves the placed netlist against the RTL in full.

``make signoff`` was then run in a clean clone of commit 6efd9bf, from
synthesis to GDS and views. It gave the same verdict with 29 checks
passed, the record check among them (every figure equal to
``signoff.csv``), and the project's own scripts passed.

Later runs of the mutant check alone on the same tree showed that its
verdict changes from run to run. Mutant 24 (the sequencer's opcode
register without its reset) was set aside in 3 of 12 runs, when the
command's own proof of it finished within its CPU limit, and the draw
then passed at 26 of 30. The pending row became a ``tool:`` row, with
``checks/unreset_register.py`` standing in for that proof.

A last ``make signoff`` at commit 23ec22e, with the ``tool:`` row, gave
SIGNOFF OPEN with 29 checks passed (the record check among them, every
figure as in ``signoff.csv``) and the mutant check open at 25 of 30. The
scan shift, four-state, measurement and unreset-register scripts passed.
