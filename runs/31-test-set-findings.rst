====================================================================
Run 31: the ECO unit bench and the rule-off comparison's early read
====================================================================

The review of release 1.6 found two gaps in the test set of the ECO
revisions. The fit engine's unit bench, copied into both ECO revisions
unchanged, left the engine's new ``improve`` input unconnected and failed
on the ECO revisions' own RTL, and no target ran it (design review,
DR-90). The rule-off lockstep comparison of the second low-power
revision and its ECO excepts ``CTRL`` bit 1 on a read before the first
``CTRL`` write after a core reset, but no run made such a read (DR-84).

1. Fit engine unit bench of the ECO revisions
=============================================

The ECO's unit bench patch now also patches the fit engine's bench, its
case and directed scripts and its make file in the ECO source trees. The
base's files are unchanged, and so is the ECO's RTL patch, so no released
layout moves: the 38 RTL files of ``build/talca_ve_eco/src/rtl`` and the
21 of ``build/talca_ve_lp2_eco/src/rtl`` have the same sums before and
after. The bench drives ``improve`` from a plusarg that it requires
(``+improve=0`` or ``+improve=1``), the case scripts run the ECO model at
the value given and write it at the head of the case file, and the bench
fails on a case made for the other value.

A copy built from commit 3e2c5ce gave the fault of run 28
(``FAIL fit_engine: 195 errors, 185 results in 7 fits``). ``make
eco-fit-engine``, now in ``make ci``, gave the following in 28 s (four
fits each).

======================  =======  ========================================
RTL                     IMPROVE  Result
======================  =======  ========================================
``talca_ve_eco``        0        PASS, 33 results, 58,209 cycles
``talca_ve_lp2_eco``    0        PASS, 33 results, 58,209 cycles
``talca_ve_eco``        1        PASS, 32 results, 84,050 cycles
``talca_ve_lp2_eco``    1        PASS, 32 results, 84,050 cycles
======================  =======  ========================================

``checks/test_eco_fit_engine.py`` builds both revisions' sources from
the committed files and patches without fuzz. With the rule margin halved
(``RULE_OFFSET`` of ``fit_damping.sv`` at 2^12 in place of 2^13) the
bench fails on both revisions with the rule on, ``FAIL, 6 errors, 30
results in 4 fits``, the first being ``ERROR gate 3: result
12030131218a547e, model 120301312189547d``. With the rule off the same
mutant passes, as it must. The test also shows a case made for the other
value and a run without the plusarg failing, and a copy of it with the
mutant left equal to the real margin failed both mutant tests. 7 tests
passed in 29 s.

2. Rule-off comparison, read before the first write
===================================================

The second low-power revision's bench reads ``CTRL`` nowhere, so the
comparison adds a thirteenth run of its own, ``+test=cases
+cases=drop,enable +seed=13 +ctrl_read_first``. The wrapper then queues a
``CTRL`` read on the bench's APB master as each of the two cases starts,
after its core reset and before the case's own accesses, and the bench
compares the read data with 0, the revision's reset value. The script
fails a run that asks for the read and masks none.

===============================  ===========  ==========
Figure                           Before       After
===============================  ===========  ==========
Runs                             12           13
``CTRL`` reads excepted          0            2
``CTRL`` write responses         21           23
excepted
Samples excepted                 1,382,571    1,393,613
===============================  ===========  ==========

The first twelve runs keep their cycle counts and figures. ``make
lp2-eco-rule-off-lockstep`` took 13.5 s. ``checks/test_lockstep.py``
(35 tests, 17 s) takes the exception out of a copy of the wrapper, and
the new run then fails at its first read, ahead of any write response:

::

    FAIL mismatch: apb_prdata (CTRL read before its first write) at 304.920 ns
    (falling clk): second low-power 0000000000000000, ECO 0000000000000002

It also fails when bit 2 of the ECO's ``CTRL`` read data copies
``IMPROVE`` (``ECO 0000000000000006``), and when the read is never made
(``FAIL +ctrl_read_first gave no masked CTRL read``).

3. Not checked
==============

* The directed bench of the fit engine was run on the ECO revision's RTL
  at both values, not on the second low-power ECO's.
* The wrapper's upward calls into the bench were run in the project's
  simulator only.
