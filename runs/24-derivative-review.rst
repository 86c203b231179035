=======================================================
Run 24: the derivative's unchecked cases and its mutant
=======================================================

Release 1.4 left three things about the long-range derivative unseen: the
profile's check of the longest fit had never failed, two cases of more
than 256 gates were never run, and the ``tool:`` row of mutant 23 quoted
nothing of the command. This record closes the first two with tests and
tries the third again. The derivative's layout is release 1.4's; only
its testbench, cases and sign-off's pending reason changed.

1. Longest fit of the profile
=============================

The testbench takes ``+fit_goal=N``, which can only lower the 7,800-cycle
goal of the longest gate fit, and only with the bench's own host. ``make
lr-profile`` now ends with a run at a goal of 3,875 cycles, one below the
longest fit, which must fail on that check and no other:

::

    %Error: ... profile: the longest gate fit takes 3876 cycles, above 3875

The target checks the exit status, that no ``BENCH PASS`` line is
printed, that this line is, and that exactly one assertion failed. The
whole target takes 8 minutes 39 seconds.

2. More than 256 gates
======================

``model/make_cases_lr.py`` generates a case ``gates_511``: a batch of 511
gates whose two shots are complete, so that the fit runs to gate 510 and
its 9-bit last-gate compare is met, with samples after each shot's last
gate. The model asserts that the fit reaches gate 510. The bench's twelve
runs are the limit of sign-off's bench check, so the case joins the core
reset run, whose third reset now lands in cycle 451,282 of it, during the
fit of gate 260, after which the case is replayed whole. ``+reset_results
=0,0,260`` makes the run fail unless that many results were taken when
each of its three resets lands. A passing run prints:

::

    core reset in cycle 451282 after 260 results, the last of gate 259
    511 results compared, highest gate 510

The bench cannot look inside the design, so the gate counter's value at
the reset is taken from the results at the port (260 taken with
``res_ready`` held high) and the model's timing.

``checks/test_lr_bench.py`` shows the run failing on bad inputs:

::

    gates_511: result 510 in cycle 853256: expected 33fe7fff1043ec2e, got 33fe7fff1043ec2f
    gates_511: 180 results taken before the core reset in cycle 322302, expected 260

The core reset run takes 12.0 s and the twelve runs 34.3 s on four
threads, within sign-off's 40 seconds (the design file states 35). The
base's cases, regenerated, are byte for byte the committed ones. Lines
99.8% and branches 99.4% are covered, and the mutant check catches 25 of
30 with the same five survivors as release 1.4. The lockstep comparison
against the low-power RTL passes its twelve runs.

3. Mutant 23 with more patience
===============================

The sign-off command's row for the mutant and the ends of its proof logs
are:

::

    23,all,survived,,"rtl/lr/sample_frontend.sv:318: u_frontend.batch_end stuck at 1 in
        'batch_end && covered_next != 10'd0', in the logic of u_frontend.u_gate_fit.enable"

    proof23.log:   No output failed in 7 frames.
                   Reached limit on the number of timeframes (8).
    spread23.log:  45 : ... 2046 937 3050      3   927     10.25 sec   (pdr, cut at its CPU limit)

``patience`` multiplies every tool's time-out of a large design. The
derivative's configuration with ``patience = 8``
(``signoff/talca_ve_lr_patience.toml``, which includes the released one)
ran the mutant check alone, with its own output folder, in 123 s:

::

    OPEN  mutants      1 of 2 items passed, 123 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The proofs ran with the same limits as before (``prlimit --cpu=20`` with
``dprove ... -A 8``, and ``prlimit --cpu=14`` with ``pdr``, which reached
frame 52 this time), so the mutant still survives and its ``tool:`` row
stays, now with these lines in its reason. ``make lr-mutant-proof``
stands in as before.

4. Not checked
==============

* The derivative's netlists were not run through the longer bench outside
  sign-off's own gate-level check.
* ``checks/test_lr_bench.py`` runs the bench under the project's simulator
  wrapper; the failures above under the sign-off's simulator were run by
  hand.
