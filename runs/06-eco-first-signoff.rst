==========================================
Run 06: first sign-off of the ECO revision
==========================================

The ECO layout built by the flow of commit 2414185 (the stage of run 05 with the
prefix compare) was signed off whole with ``signoff/talca_ve_eco.toml``.
The verdict was FAIL: 29 checks passed, the electrical check failed on
fanout, and the record check could not run, since ``signoff.csv`` had no
row for the ECO revision yet.

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 82 s
           fail fanout/func/slow_1p08V_125C: 3 pins over; worst _31410_/Y 14 (at most 8), rebuffer4385/Y 11 (at most 8)
   PASS  slack        36 of 36 items passed, 85 s
   PASS  frozen       6 of 6 items passed, 183 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  mutants      2 of 2 items passed, 331 s
   PASS  drc          3 of 3 items passed, 1375 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL talca_ve_eco (not signed off): 29 passed; failed: electrical, record

The new gates of the rule's compare read the cost registers and some
base nets beside them, and three base nets then drove 11 to 14 pins,
over the cells' fanout limit of 8. The ECO stage had checked the router's
result but no electrical limit. It now buffers exactly the nets over the
limit, with every other net held, and fails on any slew, capacitance or
fanout violation left on the extracted layout. The repair added 4 buffers
and resized one cell, and the limits came out clean.

==================================  ==============  ==============
Figure                              Run 06          After the fix
==================================  ==============  ==============
Cells added                         237             241
Cells moved, resized, removed       0, 0, 15        0, 1, 15
Fanout violations                   3               0
Damping loop, flow (ns)             +0.394          +0.430
Setup WNS, sign-off (ns)            +0.373          see run 07
Hold WNS, sign-off (ns)             +0.054          see run 07
==================================  ==============  ==============

Everything else passed in run 06: the ECO bench with its 12 runs and 26
of 30 mutants caught, coverage, gate-level runs, the equivalence of the
routed netlist to the resynthesized ECO RTL, the frozen outline, pins,
pin order, ports and clock tree (with ``improve_q`` as the one allowed
change), timing in both modes at three corners, IR drop, DRC and LVS.

While the fix was made, the base's layout stages ran again, because the
shared tool include had changed. The rebuilt base gave a ``final.def``
and ``final.v`` identical byte for byte to those of run 04's flow.
