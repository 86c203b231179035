=====================================================
Run 18: power of the base and the low-power plan
=====================================================

The chip's next tapeout asks the block for at least 15% less power at the
same clock and function: 15.4 mW or less against the base's 18.11 mW at
the workload, at the typical corner. This record breaks the base's power
down and plans the recovery before any change. The breakdown comes from
the base's sign-off run of release 1.2 (run 17: per-instance power,
activity of the workload over its whole run, and the routed netlist), read
by ``make power-breakdown`` (``checks/power_breakdown.py``), whose full
output is committed as ``runs/talca_ve_power.rpt``.

Breakdown of the base
=====================

Sign-off groups the flops' clock-pin power with the flops and gives the
clock group only the tree buffers and clock gates. The breakdown splits
each flop's power into its clock pin, estimated from the Liberty tables of
its clock pin and the pin's toggle density, and the rest.

=================================  ======  =======  =====
Class                              Cells   mW       %
=================================  ======  =======  =====
Clock tree buffers                 978     3.685    20.4
Clock gates                        100     0.240    1.3
Flop clock pins (estimate)         4,754   4.101    22.6
Flop data                          4,754   4.077    22.5
Other logic                        25,363  3.948    21.8
Repair buffers and inverters       5,260   0.806    4.5
Synthesis buffers and inverters    2,584   0.630    3.5
Hold cells                         275     0.011    0.1
Port buffers                       158     0.043    0.2
SRAMs                              8       0.567    3.1
Total                                      18.108   100.0
=================================  ======  =======  =====

By unit, each lane takes 2.51 to 2.57 mW, of which its lag multiplier
takes 1.48 to 1.50 mW; the four multipliers together take 5.96 mW, a
third of the block. The fit engine takes 2.43 mW (multiply-add 0.60,
register file 0.55, sequencer 0.38, operand unit 0.37), the front end
1.64 mW, the clock tree 3.69 mW, and the result FIFO, csr and bridge
0.11 mW together.

The clock-gate table gives the cause of most of it. 633 flops sit on the
free-running clock and take 4.19 mW, with 2.85 mW of tree buffers above
them and above the gates' clock pins. A flop whose clock runs costs about
5 uW whether its data moves or not; behind a closed gate it costs 0.3 uW.
The nine gates of the sample path (the delay line and the eight gate
accumulators, 571 flops) are open in 46.2% of the cycles, since a sample
arrives about every 2.17 cycles of the workload. Every other gate is open
in at most 17% of the cycles.

=============================================  =====  =====  ===========
Register group                                 Flops  mW     Clock
=============================================  =====  =====  ===========
Gate accumulator sums (eight)                  400    1.564  46% gated
Multiplier products                            168    1.376  free
Multiplier operand registers                   160    1.146  free
Delay line                                     160    0.751  46% gated
Register file                                  1,024  0.408  1% gated
Write-back code of the fit engine              28     0.148  free
Lane steps                                     20     0.109  free
=============================================  =====  =====  ===========

Causes and plan
===============

The largest consumers, their cause and the recovery planned for each, with
the estimate made from the figures above:

#. Lag multipliers, 5.96 mW. The operand registers copy the delay line in
   every cycle (160 flops on the free clock, 1.15 mW, and about 20 leaves
   of the tree). The delay line itself holds still for at least one cycle
   after each sample, so the product can be formed from it directly, one
   cycle earlier, and the accumulators' tags and valids move one cycle
   earlier with it. Between samples (8% of the cycles) the lag select goes
   back to the even lag and the multipliers form a product that nothing
   reads; holding the select at the odd lag there keeps them still.
   Estimate: 1.2 mW for the registers, 0.2 mW of tree, 0.25 mW of logic.
#. Registers with rare enables on the free clock (about 170 flops, 0.85
   mW): the sample words, shot count, covered-gate count, fit count, lane
   tag, check delay, lane steps, write-back code and source, gate
   position and wait count. Each gets a clock gate with ``test_mode`` on
   its test enable. Estimate: 0.7 mW.
#. Clock tree, 3.69 mW. Fewer sinks on the free clock (items 1 and 2) take
   leaves away. The tree aims at a slew of 84 ps at the registers and uses
   ``sg13g2_buf_16`` near its root (27 cells, 0.91 mW); a slew aim of
   140 ps, still inside the clock slew limit, and buffers up to
   ``sg13g2_buf_8`` make it smaller. Estimate: 0.4 mW from the sinks,
   0.3 mW from the tree's own settings.
#. Buffers, inverters and other logic, 5.44 mW. Repair with power priced
   against area, and power recovery within the setup margin and the damping
   loop's budget after repair. Estimate: 0.2 to 0.3 mW.
#. Hold cells, 0.011 mW. Nothing to win on the base. The routed repair
   round pads hold only where it misses (design review, DR-52), so
   that the revision does not grow as the spare base did, whose routed
   round added 703 hold cells.
#. SRAMs, 0.57 mW. Every read of the lane RTL serves a read-modify-write
   or a fit read, and the idle reads of mutant 1 are a mutant's, not the
   design's. No change.

Together the estimates come to 3.3 to 3.4 mW, against the 2.71 mW needed.

What stays equal
================

Every port keeps its behaviour cycle for cycle. Some changes keep every
register's value in every cycle: clock gates on an enable that the RTL
already had, and shift registers gated only while they hold zeros, where
a shift changes nothing. The rest change registers that no register of
the base matches:

* The multipliers' operand registers are gone, so the products, the
  accumulators' tags and valids, the gate sums and the lanes' writes come
  one cycle earlier. The fit engine reads the lanes 15 cycles after the
  batch end, so the earlier writes reach it in the same cycle as before.
* Between samples the products hold the odd lag's product, which no
  accumulator takes, since each takes a product only with its valid.
* The sample words (``port_i``, ``port_q``) load only in cycles with
  ``smp_valid``; the front end reads them only in the cycle after.
* The write-back code and source of the fit engine shift only while a
  write is on its way; they are read only with ``write_valid_q[3]``.

The test for all of them is the lockstep comparison (``make
lp-lockstep``): the base and the revision run side by side under the top
testbench in all twelve runs, and every output port is compared in every
cycle of both clocks. The project's equivalence job cannot take the
revision's RTL against the base's, since it compares the SRAMs at their
pins and the lanes now write one cycle earlier; run against the base's
RTL it ends not equivalent at the first SRAM address pin, as it must (run
19).

Outline, pins, SRAM places, constraints, scan and modes stay the base's.
Full scan stays, and the new gates are open in test mode.
