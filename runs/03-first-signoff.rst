===================================
Run 03: first sign-off of the block
===================================

The first whole sign-off ran on the layout of commit 66e1523 (routed with
no router or antenna violation, setup +0.111 ns and hold +0.063 ns in the
flow). It failed two checks and left one open.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 75 s
           fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[2], ...
   OPEN  mutants      1 of 2 items passed, 242 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL talca_ve (not signed off): 27 passed; failed: electrical, record; open: mutants

An earlier start on the layout of commit 322b1bd, stopped after LVS when
its result was clear, had failed the structure check on 23 unread APB
inputs and the fanout check on one clock leaf with 9 loads.

The causes and fixes were these.

* The unread inputs are the two byte-address bits, the write data above
  bit 11 and ``apb_penable``. Nothing in the design needs them, so they
  are listed under ``[[allow]]`` with their reasons (commit 66e1523).
* Two SRAM clock buffers had picked the same tree net, which then drove
  nine loads. The choice now counts each buffer as a load for the SRAMs
  that follow (commit b1368a1).
* ``scan_in`` became a constant in functional mode once its case
  analysis replaced the false path that had left the first flop of each
  chain unconstrained. Timing repair then removed six of the port buffers
  as buffers of a constant. They are now kept (commit 2d37d62).
* ``record`` needs a first run with ``--record`` (run 04).

The mutant check stays open at 25 of 30 caught. The five survivors are
listed in ``signoff/pending`` with the reason each is not observable at
the ports.

Every other check passed, DRC (21 minutes, density not checked) and LVS
among them. The main figures are below.

=========================  ================
Figure                     Value
=========================  ================
Setup slack, slow corner   +0.121 ns
Hold slack, worst          +0.020 ns (shift, fast)
Clock skew (``clk``)       0.217 ns
Power at the workload      18.1 mW
Static IR drop             0.04%
Placed cells               39,714
Utilization                57.5%
=========================  ================
