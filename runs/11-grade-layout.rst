=================================================
Run 11: the 133 MHz grade's layout and sign-off
=================================================

The grade was laid out three times, each time from synthesis at 7.50 ns
through the routed timing ECO stage, by the same stage scripts as the
base with ``flow/settings_133.tcl``. Each layout took about a minute and
a half on six threads, and the same layout came out on four threads.

The first layout (commit a199d47) kept the base's core but placed its pins
afresh. The flow closed it (+0.101 ns setup and +0.131 ns hold on its own
extraction), but sign-off failed the frozen check, because the pin placer
orders pins by the cells that they reach:

.. code-block:: text

   FAIL  frozen       2 of 4 items passed, 199 s
           fail pins: 153 changes: apb_paddr[10] (was Metal2 1122.62 0.0 1122.82 0.72,
             is Metal2 1105.82 0.0 1106.02 0.72), ...
           fail pin_order: 142 changes: ...

The base's pins stage now writes its pin placement and the grade replays
it (933ec4b, DR-37). The second layout then passed every sign-off check
through LVS, with +0.139 ns of setup slack and +1.481 ns on the damping
loop on sign-off's parasitics. Its DRC was not run to the end, because
the review of section 13 (DR-29) showed that the loop's 1.0 ns aim could
not hold the improvement rule's 1.61 ns. The third layout (e7c4804) keeps
1.7 ns on the loop in repair and was signed off whole with ``make
record-grade``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 225 s
   PASS  slack        36 of 36 items passed, 87 s
   PASS  lvs          10 of 10 items passed, 671 s
   PASS  drc          3 of 3 items passed, 1249 s
   SIGNOFF PASS talca_ve_133: 30 passed; not applicable: rebuilt, levels, faults, record

In the third layout the routed design first missed on two sequencer
paths, which the routed timing ECO stage repaired in two rounds of
sizing and buffering with incremental routing:

.. code-block:: text

   eco_before: setup WNS -0.194 ns, hold WNS 0.052 ns, 0 slew, capacitance or fanout violations
     u_fit_engine.u_operand.operand_a_q[25]$_DFF_P_/D   -0.19 (VIOLATED)
     u_fit_engine.u_operand.operand_a_q[18]$_DFF_P_/D   -0.13 (VIOLATED)
   eco_round1: setup WNS 0.096 ns, hold WNS 0.115 ns, 0 slew, capacitance or fanout violations
   eco_round2: setup WNS 0.105 ns, hold WNS 0.115 ns, 0 slew, capacitance or fanout violations

In the third layout every pin shape and the pin order equal the base's,
as the frozen check shows, and the eight SRAMs stand at the base's places
and orientations (compared in both final DEFs). The three layouts are
compared below. Flow figures are the flow's own extraction at its last
stage.

The global router reserves part of each layer's tracks (the layer
adjustments of ``flow/settings.tcl``) and counts overflow against that
adjusted capacity. Its first iteration routes every net without regard to
congestion, and its count ("first routes") includes gcell edges that are
short of tracks outright ("short edges"). The router then reroutes until no edge is short
of tracks. What is left is overflow into the reserve only, where every
edge still has free tracks, and detailed routing starts from there. The
table gives both, and the count at the end of the global route stage,
after repair and the incremental reroute. The earlier version of this
table gave the count at the end of the first route call (1,307, 1,826
and 2,030) under the label "first global route". The figures were read
from the global route logs of the three commits, rebuilt in worktrees of
them: the end of the first route call came out as before in each.

==================================  ============  ============  ============
Figure                              Own pins      Base pins,    Base pins,
                                                  loop 1.0 ns   loop 1.7 ns
==================================  ============  ============  ============
Commit                              a199d47       933ec4b       e7c4804
Setup WNS, flow (ns)                +0.101        +0.116        +0.105
Hold WNS, flow (ns)                 +0.131        +0.103        +0.115
Damping loop, flow (ns)             +1.339        +1.443        +2.153
Overflow, first routes (tracks)     19,915        20,480        20,446
Short edges, first routes           1,892         1,941         1,912
Overflow, end of first route call   1,307         1,826         2,030
Overflow, end of global routing     1,333         1,683         1,848
Short edges, end of global routing  0             0             0
Router DRC after detailed route     0             0             0
Standard cells                      41,625        41,165        41,196
Cell area (um2)                     652,077       647,314       647,616
Sign-off                            FAIL, frozen  stopped at    PASS
                                                  DRC
Setup WNS, sign-off RC (ns)         not kept      +0.139        +0.081
Damping loop, sign-off RC (ns)      not kept      +1.481        +2.200
==================================  ============  ============  ============

The 1.7 ns aim cost 31 cells, 302 um2 and 0.058 ns of the sequencer's
setup slack, and left 2.200 ns on the loop, 0.59 ns more than the
improvement rule took at 8.47 ns.

The table below sets the grade against the release 1.0 base layout timed
at 7.50 ns (run 10). Both columns are at the slow corner on sign-off's
parasitics, and the grade's come from its sign-off report. The endpoint
counts and class figures come from ``checks/endpoint_paths.tcl`` on each
run's sign-off folder.

==================================  ===================  ===================
Figure                              Base layout at       Grade, run 11
                                    7.50 ns (run 10)
==================================  ===================  ===================
Setup WNS (ns)                      -0.486               +0.081
Setup TNS (ns)                      -9.164               0
Failing endpoints                   46                   0
Hold WNS, all corners (ns)          +0.054 (at 8.47 ns)  +0.069
Damping loop (ns)                   +1.148               +2.200
SRAM read (ns)                      +0.541               +0.511
Input ports, output ports (ns)      +0.740, +2.652       +0.785, +2.465
Standard cells                      39,690               41,196
Cell area (um2)                     634,630              647,616
Power at the workload (mW)          18.1 (at 8.47 ns)    20.4
Static IR drop                      0.044%               0.056% (0.67 mV)
Router and DRC deck violations      0, 0                 0, 0
==================================  ===================  ===================

The sequencer classes are still the grade's closest paths (+0.081 ns
from the program fields to the operand registers, +0.120 ns through the
program ROM). The SRAM clock lead fell from 0.744 ns to 0.523 ns at
least. The grade's tree is shorter (clk registers at 1.40 to 1.70 ns
against 1.88 to 2.12 ns), and the tree stage weighs the lead against the
distance to an earlier tree net, so it took nearer nets with less lead.
The read path kept +0.511 ns, so the lead was left as built.

The project's own scripts passed on the third layout: the equivalence
checker proved the routed netlist equal to the RTL, the scan shift ran
through all 8 chains (4,754 flops), the four-state run of the netlist
left no control output unknown, the unreset run matched the model, and
``make grade-measure`` gave the figures below.

.. code-block:: text

   PASS  utilization_first_floorplan_pct          53.800 %     54.0 +- 0.5
   PASS  outline_aspect                            2.955       3.0 +- 5%, long edges north and south
   PASS  topmetal1_wide_space_violations               0       83 wide parts, 5.0 um apart over runs of 50 um
   PASS  damping_loop_slack_slow_ns                2.200 ns    at least 0.0
   VERDICT PASS: 12 figures, 0 failed

The sign-off RTL check rested 186 compare points on random cycles: 144
product bits of the lag multipliers and 42 of the multiply-add. The
mutant check caught 26 of 30, with the base's four survivors. The
layout picture is ``talca_ve_133_routed.png``.

What was not run: the second layout's DRC, and the first layout's checks
after the frozen one, which were stopped once each layout was replaced.
