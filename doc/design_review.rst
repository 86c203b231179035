======================
Talca-VE design review
======================

1. Findings
===========

The plan was reviewed before design work in three independent passes,
each given only the requirements and the plan. Each pass worked concrete
cases through the plan and reported faults that it could show. The table
below keeps every finding with its fix and the test or run that covers
it. The status column says whether that test or run exists and passes in
the current tree.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - A first shot that ends early at gate 17 of 256 leaves gates 18 to
       255 with the previous batch's words, and later shots add onto
       them. With every shot short, the batch never ends.
     - A batch ends when its last shot ends, complete or early. Each set
       keeps a covered-gate count, and only covered gates are fitted
       (block specification, section 2.5).
     - Testbench case ``early``: short first shot, every shot short, a
       shot with no complete gate, with results and ``EARLY`` matched to
       the reference model.
   * - DR-2
     - moderate
     - A gate count written for batch N+1 while batch N is being fitted
       makes the fit engine fit stale gates.
     - The covered-gate count belongs to the set and is copied at the
       change of roles (section 2.6).
     - Testbench case ``config``: ``GATES`` written during a batch and
       during a fit.
   * - DR-3
     - serious
     - ``presetn`` during a core write lets the master change address and
       data while the core samples them. ``rst_n`` after the acknowledge
       returns cleared data as OKAY.
     - The bridge holds address, direction and data in its own registers,
       returns read data from a ``pclk`` register, crossing data
       registers have no reset, and an access overlapped by a core reset
       ends with ``apb_pslverr`` (section 6).
     - Testbench run ``resets``: each reset alone in each ``pclk`` cycle
       of an access, from a random start state, and an access in the
       first cycle after each reset.
   * - DR-4
     - serious
     - In scan shift a 0 shifted into the core reset synchronizer clears
       the chains being shifted.
     - ``reset_sync`` selects its reset input when ``test_mode`` is 1
       (section 7).
     - Scan shift simulation through every chain with 0 and 1 in every
       synchronizer flop (``make scan-sim``).
   * - DR-5
     - moderate
     - A 15 ns ``rst_n`` pulse between two ``pclk`` edges resets the core
       but not the bridge's view, and ``apb_pready`` never rises.
     - The bridge senses ``rst_n`` through its own asynchronously
       asserted ``reset_sync``. Each reset has a minimum length (section
       6.3).
     - Testbench run ``resets``: a 15 ns ``rst_n`` pulse during an
       access, and resets at their minimum length alone and together.
   * - DR-6
     - moderate
     - APB outputs from ``clk`` flops and inputs read by ``clk`` flops
       leave the 10 ns budgets untimed or timed against an arbitrary edge.
     - Every ``apb_*`` output comes from a ``pclk`` flop and every input
       is captured in ``pclk``.
     - Sign-off timing of the ``apb_*`` budgets in ``func`` and the
       crossings check.
   * - DR-7
     - moderate
     - An improvement rule built from the base subtraction adds four gates
       after the borrow, and a saved cost of +0 wraps so that every trial
       is accepted.
     - The rule is formed beside the base compare in 33 bits and selected
       last. The base closes the damping loop with 1.0 ns of slack.
     - Damping loop slack in the placed and signed-off timing reports of
       both revisions, and an ECO testbench case with a saved cost of +0.
   * - DR-8
     - moderate
     - The cell estimate leaves out SRAM tie cells, hold delay cells at
       the SRAM inputs and tree buffers.
     - One tie cell per SRAM, SRAM clocks ahead of their drivers, and
       trees counted in the estimate.
     - Cell counts at first synthesis and after routing, with ties,
       delay cells and buffers apart; hold at both corners.
   * - DR-9
     - moderate
     - The normal equations keep about 36 values live, more than 32
       registers.
     - The w column is orthogonal to A and b, so the system splits into
       a 2x2 system and a scalar (section 3.1).
     - The assembler fails on a program that needs more than 32
       registers. Fit-cycle figure of the workload run.
   * - DR-10
     - moderate
     - The grid had no strap widths or pitches, so the 3% drop could not
       be estimated.
     - Starting grid of TopMetal1 and Metal5 straps with Metal5 along
       the SRAMs' supply pins.
     - Sign-off ``ir`` at the workload's power.
