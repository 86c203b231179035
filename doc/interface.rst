============================
Talca-VE interface reference
============================

1. Ports
========

All ports are listed below. Inputs are driven by ``sg13g2_buf_4`` and
every port is loaded with 20 fF.

====================  ===  =====  ======  =====================================
Port                  Dir  Width  Clock   Function
====================  ===  =====  ======  =====================================
``clk``               in   1              core clock, 8.47 ns (7.50 ns in
                                              the 133 MHz grade)
``rst_n``             in   1              core reset, active low
``pclk``              in   1              APB clock, 20 ns
``presetn``           in   1              APB reset, active low
``smp_valid``         in   1      clk     sample valid
``smp_sos``           in   1      clk     start of shot, with ``smp_valid``
``smp_i``             in   10     clk     in-phase sample, two's complement
``smp_q``             in   10     clk     quadrature sample, two's complement
``res_valid``         out  1      clk     result valid
``res_ready``         in   1      clk     host ready
``res_data``          out  64     clk     result word
``apb_psel``          in   1      pclk    APB select
``apb_penable``       in   1      pclk    APB enable
``apb_pwrite``        in   1      pclk    APB write
``apb_paddr``         in   12     pclk    APB byte address
``apb_pwdata``        in   32     pclk    APB write data
``apb_prdata``        out  32     pclk    APB read data
``apb_pready``        out  1      pclk    APB ready
``apb_pslverr``       out  1      pclk    APB error
``test_mode``         in   1              test mode, 0 in use
``scan_en``           in   1              scan enable, 0 in use
``scan_in``           in   8              scan chain inputs
``scan_out``          out  8              scan chain outputs
====================  ===  =====  ======  =====================================

Samples enter on the north edge. Results, APB, clocks, resets and test
ports leave on the south edge.

``scan_out`` is defined only in the ``shift`` mode. In the ``func`` mode
its value is free. It shows the last flop of each chain, carries no
meaning and is not timed, and ``test_mode``, ``scan_en`` and ``scan_in``
must be held at 0.

2. Sample input
===============

A sample is taken in a cycle with ``smp_valid`` high, at most one every
second cycle (section 2.2 of the block specification). ``smp_sos`` is read
only with ``smp_valid``. No sample is taken while ``rst_n`` is asserted or
in the first cycle after its release (block specification, section 6.3).

3. Result output
================

``res_valid`` and ``res_data`` follow the valid and ready rules of the
block specification, section 4.2. The result word is defined in its
section 4.1. In the long-range derivative (block specification, section
16.2) bit 61 carries bit 8 of the gate index, and bits 55:48 its bits
7:0, so gates 0 to 255 read as in the base. The table below gives ``res_data`` in the cycles without a
valid result.

==============  =====  ===================================================
Output          Value  Rule while ``res_valid`` is low
==============  =====  ===================================================
``res_data``    held   Equal to its value in the previous ``clk`` cycle,
                       which is the last result taken. A core reset does
                       not change it. From power-up to the first result it
                       is undefined.
==============  =====  ===================================================

4. APB
======

4.1 Transfers
-------------

The APB slave follows AMBA APB with ``apb_pready`` and ``apb_pslverr``. The
setup phase has ``apb_psel`` high and ``apb_penable`` low. The bridge
captures ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` at the end of the
setup phase. Every access is passed to the core, so ``apb_pready`` stays
low for several ``pclk`` cycles and rises at the latest at the ``pclk``
edge 9 ``clk`` periods plus 6 ``pclk`` periods after the end of the setup
phase, the ninth ``pclk`` edge at 8.47 ns and 20 ns. ``apb_pready`` is
high for one cycle at the end of each access, with ``apb_prdata`` valid
for a read.
``apb_pslverr`` is high in that cycle in these cases:

* the address is not in the register map below; nothing changes and a
  read returns 0;
* ``rst_n`` was low at the ``pclk`` edge that begins the setup phase, or
  at any time after it up to the ``pclk`` edge that raises
  ``apb_pready``; nothing changes and a read returns 0.

A core reset that is asserted after that edge, while ``apb_pready`` is
high, cannot change the response, which comes from registers. That access
ends with OKAY and the read data of the core before its reset, and the
reset then clears the core's registers.

Byte strobes are not used, and the two lowest address bits are ignored.

The response outputs in the cycles with ``apb_pready`` low, including
those with ``presetn`` asserted and those between accesses, are listed
below. In the cycle with ``apb_pready`` high that ends a write,
``apb_prdata`` is free.

=================  =====  ================================================
Output             Value  Rule while ``apb_pready`` is low
=================  =====  ================================================
``apb_prdata``     held   Equal to its value in the previous ``pclk``
                          cycle, so it changes only at the edge that
                          raises ``apb_pready``. Neither reset changes it.
                          From power-up to the first completed access it
                          is undefined.
``apb_pslverr``    zero   Low in every such cycle.
=================  =====  ================================================

4.2 Accesses that meet
----------------------

==============================================  ================================
Case                                            Outcome
==============================================  ================================
APB access while ``rst_n`` is asserted          ``apb_pslverr``, no effect
``rst_n`` asserted during an APB access         ``apb_pslverr``, no effect
``presetn`` asserted during an APB access       access abandoned; a write that
                                                the core had taken stays
APB access in the first cycle after a reset     completes normally once the
ends                                            core is out of reset
``GATES`` or ``BATCH`` written during a batch   takes effect at the next batch
``GATES`` written during a fit                  no effect on that fit
``GATES`` bit 8 set by base software            the long-range derivative
                                                takes 257 to 512 gates, so
                                                software for both writes
                                                bits 31:8 as 0 (bit 8 as
                                                needed for the derivative)
``CTRL.IMPROVE`` written during a fit (ECO)     takes effect at the fit's next
                                                cost compare or decision; a
                                                decision in the cycle of the
                                                write may use either value
``CTRL`` = 1 written by base software (ECO)     turns the improvement rule off,
                                                so ``CTRL`` is written by
                                                read-modify-write
Batch ends while the fit engine is busy         batch lost, ``OVERRUN`` + 1
Start of shot before a shot is complete         shot ends early, ``EARLY`` + 1
Sample in the cycle after a sample              not taken, ``DROPPED`` + 1
``res_ready`` low with the FIFO full            fit engine stalls at ``SEND``
Write to a counter                              counter cleared; a count in
                                                the same cycle is lost
==============================================  ================================

5. Registers
============

The registers are in the ``clk`` domain. All are 32 bits wide. Bits not
listed read 0 and ignore writes.

=========  =======  ======  ===========  =========================================
Offset     Name     Access  Reset        Fields
=========  =======  ======  ===========  =========================================
0x000      CTRL     RW      0x0000_0000  [0] ENABLE; [1] reserved, reads 0
                            (base)       in the base revision
                            0x0000_0002  [0] ENABLE; [1] IMPROVE, the
                            (ECO)        improvement rule of the ECO
                                         revision
0x004      GATES    RW      0x0000_00FF  [7:0] gate count minus 1 (1 to 256);
                                         [8:0], 1 to 512 gates, in the
                                         long-range derivative
0x008      BATCH    RW      0x0000_00FF  [11:0] batch length minus 1 (1 to 4,096
                                         shots)
0x00C      STATUS   RO      0x0000_0000  [0] fit busy; [1] fit set (0 = A,
                                         1 = B); [2] batch open, set at the
                                         start of shot that opens a batch and
                                         cleared when the batch ends or is
                                         discarded
0x010      EARLY    RW      0x0000_0000  shots ended early; a write clears it
0x014      OVERRUN  RW      0x0000_0000  batches lost to a busy fit engine; a
                                         write clears it
0x018      DROPPED  RW      0x0000_0000  samples not taken; a write clears it
0x01C      BATCHES  RW      0x0000_0000  batches handed to the fit engine; a
                                         write clears it
0x020      ID       RO      0x5456_0008  [7:0] LAGS, [31:8] block identifier
                            (base)       0x545600
                            0x5456_0108  [7:0] LAGS, [31:8] block identifier
                            (lr)         0x545601 of the long-range
                                         derivative
=========  =======  ======  ===========  =========================================

Counters saturate at 2^32 - 1. The specified batch length is 256 to 4,096
shots. Shorter batches are accepted, and the throughput of section 5 of
the block specification then no longer holds.
