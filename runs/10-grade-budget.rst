===================================================
Run 10: release 1.0's base layout timed at 7.50 ns
===================================================

Before any layout of the 133 MHz grade (block specification, section
13), the base's final layout of release 1.0 was timed at a 7.50 ns core
clock. Only the period changed: the same constraints, with
``CORE_PERIOD`` at 7.50, were read on the routed database and the
slow-corner parasitics that the sign-off command extracted from that
layout (final DEF sum ``0bc18923...``, the same in every build of release
1.0). ``checks/endpoint_paths.tcl`` wrote the worst path of every
endpoint within 1.5 ns of failing, and ``checks/endpoint_classes.py``
grouped them by start and end unit. ``make budget`` runs both.

.. code-block:: text

   clk period 7.500 ns, worst setup slack -0.486 ns, TNS -9.164 ns
   endpoints below 0.0 ns written: 46

The table below is the output of ``checks/endpoint_classes.py``. Near
counts the passing endpoints within 0.3 ns. Depth is the cell count of
the class's worst path, and Wire is the share of its delay spent between
a driver and its loads (the load-dependent part sits in the driving
cell's delay).

.. code-block:: text

   =======================================================================  =======  =======  ====  =====  =====
   Class                                                                      Worst  Failing  Near  Depth   Wire
                                                                               (ns)                          (%)
   =======================================================================  =======  =======  ====  =====  =====
   u_fit_engine.u_sequencer to u_fit_engine.u_operand                        -0.486       27    33     11    4.6
   u_fit_engine.u_sequencer to u_fit_engine.u_sequencer                      -0.411       19     7     19    2.0
   u_fit_engine to u_fit_engine.u_convert                                    +0.106        0     4     36    0.5
   u_fit_engine.u_operand to u_fit_engine.u_fma                              +0.140        0    10     32    0.5
   g_lane[*].u_lane to g_lane[*].u_lane                                      +0.200        0     5     32    0.5
   u_fit_engine.u_fma to u_fit_engine.u_fma                                  +0.202        0     4     30    0.5
   g_accumulator[*].u_accumulator to g_accumulator[*].u_accumulator          +0.206        0     2     27    0.4
   g_multiplier[*].u_multiplier to g_multiplier[*].u_multiplier              +0.254        0     2     31    0.4
   u_fit_engine.u_convert to u_fit_engine.u_convert                          +0.317        0     0     31    0.3
   u_fit_engine.u_operand to u_fit_engine.u_convert                          +0.324        0     0     32    0.4
   u_frontend to u_frontend                                                  +0.501        0     0     27    0.9
   SRAM read to g_lane[*].u_lane.g_set[*]                                    +0.541        0     0      1    1.7
   u_fit_engine.u_fma to u_fit_engine.u_damping                              +0.564        0     0     23    1.1
   input port to u_result_fifo.g_entry[*].u_entry_gate                       +0.740        0     0      8    1.0
   u_fit_engine.u_fma to u_fit_engine.u_regfile.g_entry[*]                   +0.784        0     0     19    0.9
   input port to u_result_fifo.g_entry[*]                                    +0.887        0     0     10    0.9
   u_fit_engine.u_sequencer to u_fit_engine.u_sequencer.u_instruction_gate   +0.990        0     0     13    2.0
   u_fit_engine.u_fma to u_fit_engine.u_sequencer                            +1.062        0     0     19    1.8
   u_csr.g_counter[*] to u_csr.g_counter[*]                                  +1.303        0     0     25    0.3
   =======================================================================  =======  =======  ====  =====  =====

The table lists each endpoint once, under its worst path. Classes that
such a list can hide were timed on their own:

.. code-block:: text

   class damping loop                 worst +1.148 ns
   class SRAM read                    worst +0.541 ns
   class SRAM write                   worst +2.431 ns
   class input ports                  worst +0.740 ns
   class output ports                 worst +2.652 ns
   class crossing pclk to clk         worst +2.632 ns
   class crossing clk to pclk         worst +6.220 ns

Every failing endpoint lies in the fit sequencer, in two classes:

* Program fields to operand registers (27 endpoints, -0.486 ns). The
  registered fields of the program word select a register-file entry and
  an operand code, and the path runs through the register file's read
  select and the operand select into ``operand_a_q`` and ``operand_c_q``.
  It is 11 to 19 cells deep, with 0.1 to 0.3 ns of wire.
* Iteration count to program fields (19 endpoints, -0.411 ns), through
  the program ROM's decoder into ``fields_q`` and ``op_q``, 19 to 26
  cells deep, with 0.1 to 0.2 ns of wire.

Both are logic-depth paths. Their gates were sized and their structure
chosen by synthesis for 8.47 ns, and the wire they cross is short,
because the sequencer, register file and operand registers already sit
together in the centre column. The worst path of each class holds weak
cells that carry most of its delay, as the lines below from its report
show (delay and arrival in ns). The tree also works against both: the
launching registers are clocked 0.50 ns (``fields_q[2]``) and 0.30 ns
(``iteration_q[1]``) after the capturing ones.

.. code-block:: text

   fields_q[2] to operand_a_q[15], launch clock 2.102, capture clock 1.601
     1.202    6.646 ^ rebuffer5878/X (sg13g2_buf_1)
     1.430    8.076 v _41230_/Y (sg13g2_nand4_1)
   iteration_q[1] to fields_q[41], launch clock 1.958, capture clock 1.658
     0.989    6.592 v _31965_/Y (sg13g2_nand2_1)
     1.486    8.488 v _47917_/Y (sg13g2_nand4_1)

No port, crossing, SRAM or wire-bound class fails, and the SRAM read
path keeps 0.54 ns.

Plan
====

The plan below takes each class's need from the table. Only what a class
needs is changed, so every other setting stays the base's.

======================  ===================================================
Item                    Plan and reason
======================  ===================================================
Synthesis               Again at 7.50 ns, with the base's 10% late derate
                        and 1.0 ns damping margin. Both failing classes
                        are 11 to 26 cells deep with under 5% wire, which
                        only restructuring and sizing for the shorter
                        period shortens.
Floorplan and regions   The base's core (3,096.00 x 1,031.94 um), so the
                        die, rows, SRAM places and pins are the base's.
                        No class is wire-bound, so no region moves. The
                        damping region keeps its 55% aim, since the loop
                        has 1.15 ns.
SRAM placement          Unchanged. SRAM read keeps 0.54 ns and SRAM write
                        2.43 ns.
Placement and repair    The base's density, ROM padding, setup margin
                        (0.1 ns) and hold margin (0.1 ns). The near
                        classes (convert +0.106, operand to multiply-add
                        +0.140, lanes +0.200 ns) are left to repair.
Clock tree              The base's settings (fanout 8, skew aim 0.15 ns,
                        SRAM lead 1.0 ns). The late launch clocks of the
                        sequencer cost up to 0.50 ns, so the grade's tree
                        is read for them first. Useful skew is kept in
                        reserve: launching ``iteration_q`` 0.95 ns and
                        ``fields_q`` 0.50 ns earlier would leave +0.014,
                        +0.039 and +0.112 ns on the three paths that they
                        join, if no other input of ``fields_q`` is near.
Sizing and ECO          Left to the flow's repair and the routed timing
                        ECO stage, which already runs with a 0.1 ns aim.
Ports and crossings     Nothing. Their budgets are in ns and their worst
                        slack is 0.74 ns (input) and 2.63 ns (crossing).
======================  ===================================================

The grade's settings file, ``flow/settings_133.tcl``, therefore differs
from the base's in the core size alone, which keeps the base's outline.
The placement regions, ROM spacing and clock tree are built again from
the grade's netlist with the base's settings.
If synthesis at 7.50 ns leaves the sequencer short, the next attempt is
useful skew on ``iteration_q`` and the operand registers within the
margins above, and then sizing on the routed database.

What was not run: the fast corner and the shift mode were not timed at
7.50 ns here, since hold and shift do not depend on the core period.

Review
======

A fresh review of the requirements, section 13 of the specification and
this plan found eight faults (DR-29 to DR-36 in the design review). Two
changed the plan. The damping loop's aim of 1.0 ns would not leave room
for the improvement rule, whose 1.61 ns of logic does not shrink with the
period, so the grade's repair now keeps 1.7 ns on the loop (DR-29). The
grade's pins were first placed afresh and then replayed from the base
(run 11), which the plan had taken for granted. The other findings
corrected figures and wording of section 13.
