========================================
Run 21: glitches and the held sample bus
========================================

Sign-off prices the workload from a zero-delay simulation, so it counts no
glitches, and the testbench drives random words on ``smp_i``, ``smp_q``
and ``smp_sos`` between samples, which a down-converter that holds its bus
would not. Both leave the low-power revision's saving of 18.0% unchecked,
since its multipliers now take their operands from the delay line through
fanout buffers and the lag select, and its front end gates the sample
words. This record measures both on the released routed layouts of the
base (release 1.2) and of the low-power revision (its signed-off layout
of "Layout and sign-off of talca_ve_lp") with ``make power-gaps``.
Sign-off's figures stay the released ones. The layouts were read, not
rebuilt, and their final DEF files have the released sums (0bc18923 and
a9c8a706).

1. Runs
=======

Each layout was simulated with its whole routed netlist under the locked
testbench, in the workload run and over sign-off's window (the whole run,
1.804 ms). The netlist stands under ``tb/power/talca_ve_power.sv``, which
can hold the sample bus and delay the inputs. The simulator wrote the
toggle count of every net of the netlist (SAIF), and
``flow/glitch_power.tcl`` priced each run per instance with OpenSTA at the
typical corner, on the layout's nominal extraction, with the activity of
every pin set from the run. No pin on a net was left without activity.

The delayed runs annotate an SDF that ``flow/glitch_sdf.tcl`` writes from
the routed DEF with the typical Liberty and the nominal extraction. The
simulator took the SDF itself: every cell matched, and only the eight
SRAMs are partly annotated. Its triples hold min and max values and no
typ value, so the max values were taken and the min values were run as a
check. Timing checks are off. The inputs of each clock domain are delayed
by the midpoint of that clock's network latency at the typical corner
(clk 0.809 ns in the base and 0.749 ns in the revision, pclk 0.506 ns and
0.290 ns), so that each register takes an input in the same cycle as in
the zero-delay run. The simulator's path delays are inertial, so a pulse
narrower than a cell's delay does not pass that cell.

The runs of each layout are listed below.

=================  ============  ===========  ============================
Run                Delays        Sample bus   Testbench
=================  ============  ===========  ============================
zero_delay         none          random       pass, 24 results
held_bus           none          held         pass, 24 results
delayed            SDF max       random       24 results, reset checks
delayed_min        SDF min       random       24 results, reset checks
=================  ============  ===========  ============================

Every run compared the same 24 results and gave 3,876 fit cycles and no
sample dropped. The delayed runs fail only the testbench's two checks
that ``res_valid`` and ``apb_pready`` are low 0.5 ns after a reset is
asserted, which no netlist with gate delays meets:

::

    ERROR: tb/talca_ve_tb.sv:138: res_valid is not low at once after rst_n is asserted
    24 results and 6 register reads compared, 2 errors

2. Zero-delay figures against sign-off
======================================

The zero-delay runs were broken down by unit with the power breakdown
script, so that they can be compared with sign-off's breakdowns in
``runs/``. Sign-off simulates in another simulator and prices on its own
extraction. The table below gives the units that this record changes.

=====================  =========  =========  ==========  ==========
Figure (mW)            Base,      Base,      Low-power,  Low-power,
                       sign-off   this run   sign-off    this run
=====================  =========  =========  ==========  ==========
Four multipliers       5.957      6.006      4.683       4.731
Front end              1.641      1.645      1.205       1.208
Block                  18.108     18.177     14.848      14.899
=====================  =========  =========  ==========  ==========

The multipliers land 0.8% (base) and 1.0% (revision) above sign-off, the
front ends within 0.3%, and the blocks within 0.4%. The script fails when
the multipliers or the front end are more than 3% apart.

3. Glitches of the multipliers
==============================

The multipliers are counted as the multiplier units of the power
breakdown (7,660 cells in the base and 7,331 in the revision, each cell
by its name or by connectivity) and the cells outside them that reach the
D pin of a multiplier register without passing another register: 17 in
the base and 44 in the revision. In the revision these are the delay
line's fanout buffers and the buffers of the lag select from
``sample_valid``. In the base they are inverters and buffers on the
operand registers' outputs that the breakdown's walk by connectivity gave
to the front end or a gate accumulator. The list is written to ``multiplier_cells.txt`` and the toggles of every
net they drive to ``multiplier_toggles.tsv`` in the build folder.

The toggles and power of these cells with and without delays are given
below. The glitch power is the difference of the two.

===================================  =============  =============
Figure                               Base           Low-power
===================================  =============  =============
Toggles, zero delay                  520,796,678    494,063,944
Toggles, SDF max                     1,103,831,712  1,209,168,941
Power, zero delay (mW)               6.037          4.784
Power, SDF max (mW)                  10.446         10.074
Glitch power, SDF max (mW)           4.408          5.290
Glitch power, SDF min (mW)           4.505          5.523
===================================  =============  =============

With delays the base's multipliers toggle 2.1 times as often as without
and the revision's 2.4 times. The base glitches as much as this behind
its operand registers, so most of it comes from the arrays themselves,
whose partial products settle along paths of different lengths. The
revision's operands reach the arrays at different times: the delay
line's words through fanout buffers, and the odd or even word through a
select that ``sample_valid`` switches through its own buffers. The
revision's busiest multiplier net toggles 720,962 times against 86,794
without delays. Its multipliers glitch 0.88 mW more than the base's,
which takes 0.88 mW of their 1.27 mW saving, and with delays they draw
10.07 mW against the base's 10.45 mW.

The same runs give the whole block with delays: 24.143 mW in the base
and 21.800 mW in the revision, 5.97 mW and 6.90 mW above zero delay, so
the multipliers hold three quarters of the block's glitch power.

4. Front end with the bus held
==============================

With the sample bus held between samples, the front end and the block
draw the following.

===========================  ========  ========  ==========  ==========
Figure (mW)                  Base,     Base,     Low-power,  Low-power,
                             random    held      random      held
===========================  ========  ========  ==========  ==========
Front end                    1.645     1.417     1.208       1.028
Block                        18.177    17.927    14.899      14.699
===========================  ========  ========  ==========  ==========

Holding the bus takes 0.250 mW from the base and 0.200 mW from the
revision, almost all of it in the front end. The base loses more because
its port registers load in every cycle. The revision gates them on
``smp_valid``, but its port buffers, ``port_sos`` and the logic behind it
still follow the random words. The front end's saving falls from 0.437 mW
to 0.389 mW.

5. Saving of the low-power revision
===================================

The table below adds the measured differences to sign-off's released
figures: the multipliers' glitch power at the SDF max delays, and the
held bus as the difference of the held-bus and random-bus runs.

==========================================  ========  =========  ========
Power at the workload                       Base mW   Low-power  Saving
                                                      mW         %
==========================================  ========  =========  ========
Sign-off, released                          18.108    14.848     18.0
With the multipliers' glitches              22.516    20.138     10.6
With the bus held                           17.858    14.648     18.0
With both                                   22.267    19.938     10.5
With both, glitches at SDF min              22.363    20.171     9.8
With the bus held and every cell delayed    23.824    21.548     9.6
==========================================  ========  =========  ========

The summary of ``make power-gaps`` closes with:

::

    with both                                  22.267  19.938      10.5
    Saving with both counted: 10.5% (below the 15% goal)

**With the glitches and the held bus counted, the revision saves 10.5%,
below the 15% goal.** The held bus alone leaves the saving at 18.0%. The
glitches take it below the goal, because the revision's multipliers
glitch more than the base's and the glitch power of both is large beside
the 3.26 mW that sign-off credits to the revision. At the SDF min
delays the revision's multipliers glitch 1.02 mW more than the base's and
the saving is 9.8%. The figures of the whole block with delays, which
also count glitches in the fit engine and the accumulators, give 9.6%.

6. Failed and unchecked
=======================

* The first delayed runs took the typ values of the SDF, which are empty,
  so every path ran at zero delay and the toggles equalled the zero-delay
  run's on all but 8 of 40,294 nets. The simulator reported 621,150
  empty values without an error. The run
  script now fails when more chosen values are empty than the SDF leaves
  empty itself (4,754 in the base and 4,589 in the revision, the rise of
  ``Q`` from ``RESET_B``).
* The SDF comes from the nominal extraction only, with no crosstalk. The inertial delays drop pulses
  narrower than a cell's delay, which a real cell may pass in part.
* The glitch power is priced from toggle densities like the rest, with
  each glitch at a full swing and the Liberty's internal energy.
* The held-bus runs have zero delay. The bus does not reach the
  multipliers' operands except through the delay line, which loads only
  with a sample, so their glitches were not measured with the bus held.
* Only the workload run with seed 1 was simulated, over sign-off's
  window.
