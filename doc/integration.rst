============================
Talca-VE integration notes
============================

1. Views
========

Talca-VE is delivered as a hard block. ``make views`` and ``make gds``
build every view that chip integration needs into ``build/talca_ve``.

========================================  ==================================
View                                      File
========================================  ==================================
Layout                                    ``final.gds``
Abstract                                  ``views/talca_ve.lef``
Timing, slow, typical and fast corners    ``views/talca_ve_slow.lib``,
                                          ``views/talca_ve_typical.lib``,
                                          ``views/talca_ve_fast.lib``
Netlist, without fill cells               ``views/talca_ve.v``
Constraints of the block                  ``views/talca_ve.sdc``
Parasitics, nominal, slow and fast        ``final.spef``, ``final_slow.spef``,
                                          ``final_fast.spef``
========================================  ==================================

Each timing view is written in a session with its own corner alone, so the
fast view carries fast clock-to-output times. The views are written from
constraints without the driving cell of the ports, so that no port
driver is counted into the arcs.

2. Outline, pins and layers
===========================

The block is 3,116.16 x 1,054.62 um. The receiver front end abuts the
north edge, where the 22 sample pins are. The host subsystem abuts the
south edge, where the results, APB, clocks, resets and test pins are.
The short edges carry no pins. Signal pins lie on Metal2 and Metal3.

Signals are routed on Metal2 to Metal5 inside the block, and nothing of
the block lies on TopMetal2, which is left to the chip. Chip wiring may
cross the block on TopMetal2 only.

3. Power
========

The supply pins are the TopMetal1 straps, 6 um wide, a VDD and VSS pair
every 75 um across the whole width. The chip joins them from its
TopMetal2 grid with vias only. The SRAM supplies ``VDD!`` and
``VDDARRAY!`` are joined to ``VDD`` and ``VSS!`` to ``VSS`` inside the
block.

The static drop inside the block and the chip's drop down to the block's
pins add, and together they must stay within the 3% of the specification.
The block takes 0.5% (6 mV) of that budget, and the chip's grid the other
2.5%. The sign-off run 04 measured 0.53 mV (0.044% of 1.2 V) inside the
block, fed over all its TopMetal1 pins at the workload's 18.1 mW.

The block carries no metal fill and no density fill, only filler cells in
its rows. The chip's fill covers the block's area on every layer, and the
chip's density check covers it, which is why the block's sign-off leaves
the density rules out.

4. Clocks and resets
====================

The clocks and resets below must reach the block's south pins.

===========  ==================  ==========================================
Port         Requirement         Note
===========  ==================  ==========================================
``clk``      8.47 ns or longer   insertion delay about 1.9 ns at the slow
                                 corner
``pclk``     20 ns or longer     asynchronous to ``clk``; insertion delay
                                 about 0.9 ns at the slow corner
``rst_n``    60 ns at least      asynchronous assert, synchronized inside
``presetn``  60 ns at least      asynchronous assert, synchronized inside
===========  ==================  ==========================================

The port budgets hold against the mean clock arrival at the block's
registers (3.4 ns on samples, 3.8 ns on results and ``res_ready``, 10 ns
on APB). The chip's clock tree must allow for the block's insertion delay
in the ``.lib`` views when it balances the block against its own
registers.

5. Test
=======

In functional use ``test_mode``, ``scan_en`` and every ``scan_in`` must
be held at 0, which the block's constraints assume. In scan shift both
clocks run at 40 ns with ``test_mode`` and ``scan_en`` at 1 and both
resets held inactive. There are 8 chains. Chain 7 holds the 67 ``pclk``
flops and chains 0 to 6 the 4,687 ``clk`` flops, 669 or 670 each. The
order of every chain is written by the flow to
``build/talca_ve/scan_chains.txt``.
