==============================
Talca-VE block specification
==============================

1. Overview
===========

Talca-VE estimates the radial wind velocity of a coherent Doppler lidar
from complex baseband samples. It accumulates the autocorrelation of the
samples over range gates and shots, and fits a Gaussian spectral model to
each gate's lags. For each gate it returns velocity, spectral width, SNR,
iteration count and a converged flag as one 64-bit result.

The block is one flat level, ``talca_ve``, in IHP SG13G2. The core clock
``clk`` runs at 118 MHz (8.47 ns) at the slow corner (1.08 V, 125 C), and
the APB clock ``pclk`` at 50 MHz, asynchronous to ``clk``. The block holds
about 32,000 standard cells and eight ``RM_IHPSG13_1P_512x64_c2_bm_bist``
SRAMs.

The parameter ``LAGS`` sets the number of lags. It is 8 in this revision.
``LAGS`` / 2 multipliers, lanes and SRAMs per set follow from it.

2. Data flow
============

2.1 Units
---------

The units are listed below for ``LAGS`` = 8.

========================  ======  ================================================
Unit                      Copies  Function
========================  ======  ================================================
``sample_frontend``       1       input registers, delay line, gate, shot and
                                  batch control
``lag_multiplier``        4       complex lag products for two lags each
``gate_accumulator``      8       16-sample complex sum, rounded to 20 bits
``lane``                  4       read-modify-write of two lags into the active
                                  set, read registers of both SRAMs
``sram_512x64``           8       wrapper of the SRAM macro
``fit_engine``            1       Levenberg-Marquardt fit, one gate at a time
``result_fifo``           1       4-entry result queue, registered ``res_*``
``apb_bridge``            1       APB slave in ``pclk``
``csr``                   1       control and status registers in ``clk``
``clock_gate``            100     wrapper of ``sg13g2_slgcp_1``
``sync_2ff``              4       two-flop synchronizer
``reset_sync``            3       reset synchronizer with test bypass
========================  ======  ================================================

2.2 Samples and shots
---------------------

A sample is a complex value x[n] = I + jQ with 10-bit two's complement I
and Q. It is taken from ``smp_i`` and ``smp_q`` in a cycle in which
``smp_valid`` is high. That cycle is the sample's arrival cycle. Samples
must be at least two cycles apart. A sample whose arrival cycle directly
follows that of the previous taken sample is not taken, and is counted in
``DROPPED``. Every other sample is taken, and is then used or ignored by
the shot rules below.

A sample with ``smp_sos`` high starts a shot and is its sample n = 0. The
following samples of the shot are n = 1, 2 and so on. Gate g of a shot
holds samples n = 16g to 16g + 15, for g from 0 to G - 1, where G is the
gate count. A gate is complete when its sample 16g + 15 has arrived. A shot
is complete when its gate G - 1 is complete. Samples after that, up to the
next start of shot, are ignored. Samples before the first start of shot
after reset are ignored as well.

2.3 Lag products and gate sums
------------------------------

For lag l (0 to ``LAGS`` - 1) and sample n the lag product is

    p_l[n] = x[n] * conj(x[n - l])

where x[n - l] is taken as zero when n - l < 0, so products never reach
into the previous shot. The real part is I[n]I[n-l] + Q[n]Q[n-l] and the
imaginary part is Q[n]I[n-l] - I[n]Q[n-l], each exact in 21 bits.

Multiplier k forms the products of lags 2k and 2k + 1 on alternate cycles,
so one sample every second cycle keeps every multiplier busy.

The gate sum of gate g and lag l is the exact 25-bit sum
S = sum of p_l[n] for n = 16g to 16g + 15, formed separately for the real
and the imaginary part. It is rounded to 20 bits as
floor((S + 16) / 32), which is an arithmetic shift right by 5 after adding
16.

2.4 Shot accumulation
---------------------

Two SRAM sets, A and B, take turns. One is active and accumulates, the
other feeds the fit engine. Each set holds one SRAM in each lane. Lane k
owns lags 2k and 2k + 1. The word of gate g and lag l is at address
{l[0], g[7:0]} of lane l/2's SRAM. Bits 31:0 hold the real sum and bits
63:32 the imaginary sum, both 32-bit two's complement.

A batch is a run of B consecutive shots, where B is the batch length. The
first shot of a batch writes each gate sum into its word. Every later shot
of the batch reads the word, adds the gate sum, and writes the word back.
A batch adds at most 4,096 sums of at most 2^19 in magnitude, so a word
cannot overflow, and no set is ever cleared.

2.5 Batches, early ends and covered gates
-----------------------------------------

The gate count G and batch length B are read from ``GATES`` and ``BATCH``
at the start of shot that begins a batch, and hold for the whole batch.

A shot ends when it is complete, or at the next start of shot, whichever
comes first. A shot that ends at a start of shot before it is complete has
ended early, and ``EARLY`` counts it. The start of shot that ends a shot
also begins the next one.

Each set keeps a covered-gate count C. The first shot of a batch sets C to
the number of gates that it completed, and each later shot that completes
fewer gates lowers C to its own number. Every gate below C has therefore
been written by the first shot and accumulated by every later one. Words
of gates at or above C may hold sums from an earlier batch, and are never
fitted.

A batch ends when its B-th shot ends. If that shot is complete, the next
batch begins at the next start of shot. If it ended early, the start of
shot that ended it begins the next batch.

When ``CTRL.ENABLE`` is 0, a start of shot ends the current shot, if one
is open, as usual but begins no shot. If that shot was the batch's last,
the batch ends and is handed over as above. Otherwise the batch in
progress is discarded without being counted, also when its last shot had
already completed. The next batch begins at the first start of shot
with ``CTRL.ENABLE`` at 1. ``CTRL.ENABLE``, ``GATES`` and ``BATCH`` are read
in the cycle after the start of shot's arrival cycle.

2.6 Change of roles and overrun
-------------------------------

Let t be the arrival cycle of the sample that ends a batch: the last sample
of its last shot's last gate, or the start of shot that ended that shot
early. In cycle t + 16 the block checks the fit engine.

* If the fit engine is idle, the sets change roles at the end of cycle
  t + 16. The set that has just accumulated, with its covered-gate count,
  goes to the fit engine, and ``BATCHES`` counts it. If its count is at
  least 1, the fit engine issues its first instruction in cycle t + 17 and
  is busy from then on. A set with a covered-gate count of 0 gives no
  result.
* If the fit engine is busy, the batch is lost and ``OVERRUN`` counts it.
  The roles stay as they are, and the next batch accumulates into the same
  set, starting with a first shot that writes.

The fit engine keeps its own copy of the covered-gate count, taken at the
change of roles. Writes to ``GATES`` during a fit do not change it.

3. Fit engine
=============

3.1 Model
---------

For each gate the fit engine fits

    R(l) = A exp(-b l^2) exp(j w l),    l = 1 to ``LAGS`` - 1

to the gate's lag words by Levenberg-Marquardt, minimizing the sum of the
squared real and imaginary residuals. Lag 0 is left out of the fit because
it carries the detector noise. Lag 0 gives the noise power as
Re R(0) - A.

The model's lag terms are formed by recurrence. With q = exp(-b) and
r = exp(jw), exp(-b (l+1)^2) = exp(-b l^2) q^(2l+1) and
exp(jw(l+1)) = exp(jwl) r. Only one exponential and one sine and cosine
evaluation are needed for each model evaluation.

The w column of the Jacobian is orthogonal to the A and b columns, because
exp(jwl) has unit magnitude. The damped normal equations therefore split
into a 2x2 system for A and b and a scalar equation for w.

The algorithm, its initial estimates and its convergence test are given
by the fit program (section 3.5). The reference model runs the same
program, so every result is defined bit for bit.

3.2 Arithmetic
--------------

The arithmetic is one pipelined FP32 fused multiply-add and small integer
helpers. There is no divider and no second multiplier.

The multiply-add computes d = (+/-) a b (+/-) c with a single rounding.

* Subnormal inputs are taken as zero of the same sign.
* A NaN input, infinity times zero, and the sum of opposite infinities give
  the canonical NaN 0x7FC00000. Other infinite operands give the infinity
  that IEEE 754 gives.
* The exact result is rounded to 24 significant bits, to nearest with ties
  to even, with an unbounded exponent. A rounded magnitude of 2^128 or more
  gives infinity of the result's sign. A rounded magnitude below 2^-126
  gives zero of the result's sign.
* An exact zero result is -0 only when the product and the addend are both
  zero and both negative. Otherwise it is +0.

3.3 Registers of the fit engine
-------------------------------

The register file ``fit_regfile`` holds 32 words of 32 bits in flip-flops,
R0 to R31. The damping unit ``fit_damping`` holds the parameter and cost
registers listed below. All are readable or writable by instructions
through the operand codes in section 3.4.

=========  ====================================================
Register   Use
=========  ====================================================
SA SB SW   saved parameters A, b, w
TA TB TW   trial parameters A, b, w
SCOST      saved cost
TCOST      trial cost
LAMBDA     damping factor, always a power of two
ACCF       result of the last accept decision
RVEL       velocity field of the result (16 bits)
RWID       width field of the result (16 bits)
RSNR       SNR field of the result (16 bits)
FLAG       compare flag
CONV       converged flag of the gate
ITER       iteration count of the gate (4 bits)
=========  ====================================================

3.4 Instruction set
-------------------

The sequencer ``fit_sequencer`` issues at most one instruction per cycle
from a fixed program. There are no interrupts and no data-dependent
branches other than ``LOOP``, so a gate's time depends only on its
iteration count and on result back-pressure at ``SEND``.

An instruction issued in cycle t reads its operands in cycle t. The
operands are registered at the end of cycle t in the multiply-add's input
registers. Every instruction that writes a register writes it at the end
of cycle t + 4, whatever its kind, so a dependent instruction may issue in
cycle t + 5 at the earliest. There is no bypass and no interlock: the
program is scheduled for these latencies. Writes in flight at the end of a
gate still land.

Instruction word (48 bits).

==========  =======  ===============================================
Bits        Field    Meaning
==========  =======  ===============================================
47:44       op       operation
43:37       dst      destination code
36:30       a        operand code a
29:23       b        operand code b
22:16       c        operand code c
15          np       negate the product (``FMA``)
14          nc       negate the addend (``FMA``)
13          acc      form the accept decision in this cycle
12:0        imm      immediate
==========  =======  ===============================================

Operand and destination codes (7 bits).

=========  ====================================  ==========================
Code       Read                                  Write
=========  ====================================  ==========================
0-31       R0 to R31                             R0 to R31
32-95      constants K0 to K63 of the program     not writable
96         PA (see below)                        TA
97         PB                                    TB
98         PW                                    TW
99         LAMBDA                                LAMBDA
100        SCOST                                 SCOST
101        TCOST                                 TCOST
102        reads 0                               SA
103        reads 0                               SB
104        reads 0                               SW
105        reads 0                               RVEL (bits 15:0)
106        reads 0                               RWID (bits 15:0)
107        reads 0                               RSNR (bits 15:0)
127        reads 0                               no write
=========  ====================================  ==========================

PA reads SA, except in a cycle whose instruction has acc set and whose
accept decision is true, where it reads TA. PB and PW read SB and SW, or
TB and TW, alike. This is the one-cycle damping loop of section 3.6.

Operations.

====  ======  =====================================================
op    Name    Action
====  ======  =====================================================
0     NOP     nothing
1     FMA     d = (np ? -1 : 1) a b + (nc ? -1 : 1) c, section 3.2
2     LD      read the word of lag imm[3:0] of the current gate from
              the fit set; the lane's read register holds it from cycle
              t + 3 until the next ``LD`` to that lane
3     CVT     d = FP32 of the signed 32-bit real (imm[4] = 0) or
              imaginary (imm[4] = 1) half of the read register of the
              lane of lag imm[3:0], rounded to nearest even
4     CMP     FLAG = a < b in IEEE order (false if either is NaN; zeros
              and subnormals compare as zero); FLAG is written at the
              end of t + 4
5     SEL     d = FLAG ? a : b, FLAG as it stands in cycle t
6     SCL     d = a 2^n, where n is bits 8:0 of b as a signed number;
              zero and subnormal a give zero, infinity stays, NaN gives
              the canonical NaN, an exponent above 254 gives infinity
              and one below 1 gives zero, all with a's sign
7     ISUB    d = b - (imm[0] ? a >> 1 : a), on the 32-bit encodings,
              modulo 2^32 (reciprocal and square-root seeds)
8     F2I     d = a rounded to the nearest integer, ties to even, as a
              32-bit two's complement integer; saturates at -2^31 and
              2^31 - 1; NaN gives 0
9     GEXP    d = FP32 of (e - 127) for a normal a with exponent field e;
              -127.0 for zero and subnormal a; 128.0 for infinity and
              NaN
10    GMAN    d = {0, 127, a[22:0]}, the significand of a in [1, 2)
11    ABS     d = a with its sign bit cleared
12    CONV    CONV = FLAG (imm[0] = 0) or FLAG and ACCF (imm[0] = 1),
              FLAG as it stands in cycle t
13    WAIT    issue nothing for imm cycles in all, this one included
              (imm from 1 to 8191)
14    LOOP    ITER = ITER + 1; if the new ITER is below 10 and CONV is
              0, continue at address imm, else at the next address
15    SEND    push the result (section 4.1) into the result FIFO and end
              the gate; the cycle repeats while the FIFO is full
====  ======  =====================================================

A field that an operation does not use is zero. A ``SEND`` holds until the
FIFO has a free entry at the start of a cycle, and pushes at the end of
that cycle.

At the start of each gate the sequencer sets its address to 0 and clears
ITER, CONV and FLAG. The cycle after a ``SEND`` issues address 0 of the
next gate, or the fit engine becomes idle after the set's last covered
gate.

The rules below complete the table for the cases the program meets.

* The acc bit may be set on any operation. The writes of the accept
  decision (section 3.6) land at the end of cycle t itself, and are the
  one exception to the write at the end of t + 4. They use TA, TB, TW,
  TCOST, SCOST and LAMBDA as they stand in cycle t. No other write to SA,
  SB, SW, SCOST or LAMBDA may land at the end of a cycle with acc set.
* The dst field is used by ``FMA``, ``CVT``, ``SEL``, ``SCL``, ``ISUB``,
  ``F2I``, ``GEXP``, ``GMAN`` and ``ABS``. An ``FMA`` whose result is not
  kept has dst 127. Operand codes 108 to 126 are not used.
* A write to RVEL, RWID or RSNR keeps bits 15:0 of the value.
* ``CVT`` reads the read register of the lane of lag imm[3:0], whichever of
  the lane's two lags it holds, so the program issues the matching ``LD``
  at least 3 cycles earlier and no other ``LD`` to that lane in between
  whose data arrives before the ``CVT`` reads.
* ``LOOP`` decides with the incremented count and CONV as they stand in
  cycle t. The program never reads ITER within 4 cycles after a ``LOOP``,
  so it cannot tell whether ITER itself changes at the end of t or of
  t + 4.
* At a ``SEND`` no write to FLAG, CONV or ITER is in flight, so the clear
  at the start of the next gate is never overtaken. Other writes may still
  be in flight and land in the next gate.

The core reset clears the sequencer (address, busy, gate counter), the
write enables of every instruction in flight, ITER, CONV, FLAG and ACCF.
R0 to R31, SA, SB, SW, TA, TB, TW, SCOST, TCOST, LAMBDA, RVEL, RWID, RSNR,
the multiply-add's data stages and the lanes' read registers have no
reset. The program writes each of them in every gate before it reads it,
so their contents at reset never reach a result.

3.5 Fit program
---------------

The fit program and its constant table are written in the project's own
assembly language. The assembler places every instruction as early as its
operands allow, fills the gaps with ``WAIT``, checks every latency of
section 3.4 and allocates the register file. It writes the program ROM and
the constant ROM of the RTL and the program image of the reference model
from the same source. The current program uses 62 constants and 29
registers.

The program runs in three blocks. The gate start loads the lag words,
forms the initial estimate, evaluates its cost and solves the first damped
step. The iteration block evaluates the trial parameters, forms the accept
decision and the convergence flag, solves the next step and ends in
``LOOP``. The last block forms the result fields and ends in ``SEND``. Loads
and conversions overlap the arithmetic of each block. The block lengths are
listed below, as printed by ``python3 model/fit_asm.py`` and confirmed
cycle by cycle by the reference model.

========================================  ================
Block                                     Cycles
========================================  ================
Gate start, to the first trial            508
One LM iteration                          323
Result fields and ``SEND``                138
Gate with 10 iterations                   3,876
========================================  ================

The initial estimate takes w from the phase of the sum of R(l + 1)
conj(R(l)) over l = 1 to ``LAGS`` - 2, by an octant-reduced arctangent
polynomial. It takes b from the magnitudes of R(1) and R(2) as
(log2 ``|R(1)|^2`` - log2 ``|R(2)|^2``) ln 2 / 6, raised to at least 0.001, and A
as ``|R(1)|`` exp(b). Logarithms use ``GEXP`` and ``GMAN`` with a polynomial,
and 2^x uses a rounding constant, a polynomial and ``SCL``. Reciprocals and
inverse square roots start from an ``ISUB`` seed and take three Newton
steps.

Each model evaluation forms exp(-b) and the cosine and sine of w, the
latter from w reduced to [-pi, pi], quartered and doubled twice. The lag
terms follow by the recurrences of section 3.1. The residuals are turned
back by exp(-jwl), which leaves the cost and the sums of the split normal
equations in real products. The A and b step is solved in the relative
amplitude step dA/A, with Marquardt damping of both diagonal terms by
(1 + LAMBDA). LAMBDA starts at 2^-6, and the first SCOST is the cost of the
initial estimate.

A gate has converged when the trial cost differs from the saved cost by
less than a part of the saved cost plus 2^-28 of the lag energy, the sum of
``|R(l)|^2`` over the fitted lags. The part is 2^-12 for an accepted trial and
2^-20 for a rejected one, because a step that overshoots the minimum can
land on almost the same cost. The energy term covers the rounding noise of
the cost itself, which ends fits of clean data. The normal-equation sums
of the saved point are kept and replaced by those of the trial when it is
accepted, so each iteration evaluates the model once.

The result fields use the saved parameters. The velocity wraps w into
[-pi, pi] before scaling, because the model does not change when w moves
by 2 pi. The width uses b raised to at least 0, and the SNR uses ``|A|`` in
the logarithm.

3.6 Damping loop
----------------

One path is closed in a single cycle. It starts at the registered trial
cost TCOST and the saved cost SCOST, compares them, forms the accept
decision and the damping update, selects between the trial and the saved
parameters, and ends at the multiply-add's input registers through the PA,
PB and PW operand codes.

The compare is an unsigned compare of the 32-bit encodings, formed as a
33-bit subtraction whose borrow is the decision. Costs are never negative,
so the encodings order as the values do. A NaN or infinite trial cost is
never accepted against a finite saved cost. An infinite trial cost would be
accepted against a NaN saved cost, which orders above it, but a NaN saved
cost comes only from a NaN initial w, and every trial of that gate is then
NaN as well.

At the end of a cycle whose instruction has acc set:

* if TCOST < SCOST: SA, SB, SW take TA, TB, TW; SCOST takes TCOST; the
  exponent field e of LAMBDA becomes max(e - 3, 87), so 2^-40 is the
  floor; ACCF is set;
* otherwise: e becomes min(e + 2, 147), so 2^20 is the ceiling; ACCF is
  cleared.

An acc on a ``WAIT`` that lasts several cycles, or on a ``SEND`` that
stalls, forms its decision once, in its first cycle.

The decision is a 33-bit borrow formed by a prefix tree. It drives the
clock-gate enables of SA, SB, SW and SCOST, the exponent select of LAMBDA,
ACCF and the last 2:1 select in front of the 96 operand flops of PA, PB
and PW. Every other input of the operand registers is formed before the
decision arrives, so the decision passes only that select. The damping
unit and the operand registers are kept together in placement.
The base revision closes this loop with at least 1.0 ns of slack at the
slow corner, which leaves room for the later improvement rule.

The control register keeps bit 1 free for that rule. The trial and saved
costs stay in registers named ``trial_cost_q`` and ``saved_cost_q``, and the
decision in a net named ``accept``, inside ``fit_damping``.

4. Results
==========

4.1 Result word
---------------

Each fitted gate gives one 64-bit word.

======  ===========  ============================================
Bits    Field        Meaning
======  ===========  ============================================
15:0    velocity     round(w 2^15 / pi), signed, saturated
31:16   width        round(sqrt(2b) 2^15 / pi), unsigned,
                     saturated at 65535
47:32   snr          round(256 log2(A / N)), signed, saturated,
                     where N = Re R(0) - A; 32767 if N <= 0
55:48   gate         gate index
59:56   iterations   LM iterations done (1 to 10)
60      converged    the convergence test passed
63:61   zero
======  ===========  ============================================

The velocity is w in radians per sample, so a field of 2^15 stands for pi.
The host scales it by the laser wavelength and the sample rate. The
fields are formed by the fit program with the helper instructions, so
their rounding is the program's and the reference model's.

4.2 Result interface
--------------------

``res_valid`` and ``res_data`` come from registers. A result moves at the
rising edge of ``clk`` at which ``res_valid`` and ``res_ready`` are both
high. ``res_data`` holds while ``res_valid`` is high and ``res_ready`` is
low. ``res_valid`` is low while ``rst_n`` is asserted and in the cycles
after reset until the first result.

4.3 Result FIFO and back-pressure
---------------------------------

The result FIFO holds 4 results, the one on ``res_data`` included. A
``SEND`` in cycle s pushes at the end of s, and ``res_valid`` is high from cycle s + 1 if the FIFO was empty. A
result leaves in a cycle with ``res_valid`` and ``res_ready`` high. A push
and a pop can meet in one cycle. The fit engine stalls at ``SEND`` while
the FIFO holds 4 results at the start of a cycle, so results are never
lost. A host that holds ``res_ready`` low long enough stalls the fit
engine, and later batches then overrun.

5. Throughput
=============

At one sample every second cycle a gate takes 32 cycles, and each lane
makes four SRAM accesses in that time. No sample is dropped at that rate.

A gate's fit, with 10 iterations, takes at most 11,000 cycles, so 256
gates take at most 2,816,000 cycles (23.9 ms), less than the shortest
batch of 256 shots at 10 kHz (25.6 ms).

6. Clocks and resets
====================

6.1 Clocks
----------

===========  ==========  =============================================
Clock        Period      Domain
===========  ==========  =============================================
``clk``      8.47 ns     everything except the APB bridge
``pclk``     20 ns       ``apb_bridge``; asynchronous to ``clk``
===========  ==========  =============================================

In scan shift both clocks run at 40 ns.

6.2 Crossings
-------------

The bridge loads address, direction and write data into its own ``pclk``
registers when it raises its request, and holds them until the request
falls. The request and the acknowledge cross through ``sync_2ff`` in a
4-phase handshake. The ``csr`` reads only the bridge's registers, from the
cycle after it sees the request rise, and loads read data into a ``clk``
holding register before it raises the acknowledge. The bridge loads that
value into its ``pclk`` read register when it sees the acknowledge rise.
The data registers on both sides have no reset, so a reset of one side
cannot change data that the other side is sampling. The bridge loads its
request registers only at the edge that raises the request.

Every path between the two clocks, and from ``rst_n`` and ``presetn``, is
held to one ``clk`` period of wire and logic delay, with no clock-to-clock
check. The receiving side samples the data at least two ``clk`` cycles, or
one ``pclk`` cycle, after the synchronized request or acknowledge, so
data that lands within one ``clk`` period is stable when it is read.

Both request synchronizer stages in the ``csr`` and its edge register
reset to 1, so a request that is high when the core leaves reset shows no
rise. The ``csr``'s acknowledge also resets to 1, and falls once the
synchronized request is low. The bridge raises a request only while its
synchronized acknowledge is low, so a request raised after a core reset
always finds the ``csr`` out of reset and shows it a rise, whatever the
ratio of the two clocks. The bridge's acknowledge synchronizer also
resets to 1, so after ``presetn`` the bridge waits for the real
acknowledge before it raises a new request.

6.3 Resets
----------

``rst_n`` and ``presetn`` are active low, asserted asynchronously, and
released through a ``reset_sync`` in each domain. The bridge also senses
``rst_n`` through a ``reset_sync`` of its own in ``pclk``, which asserts
at once, so even a short core reset is seen by the bridge. One ``pclk``
register samples that sense, and the bridge takes the request, the state,
the error and the read data of an access from this copy alone, so they
agree however close to an edge ``rst_n`` falls. The register has a whole
``pclk`` period to settle before the logic behind it. The copy taken at
the edge that raises ``apb_pready`` covers a reset in the cycle before
it, and fails the access through ``apb_pslverr`` and ``apb_prdata``
while ``apb_pready`` is high. The sense also clears the request flop at
once, so no request is raised in the cycle before the copy falls, when a
short reset may already have released the ``csr``.

The resets clear the registers below and must be held for the minimum
given.

=============  ==============================================  ==================
Reset          Clears                                          Minimum
=============  ==============================================  ==================
``rst_n``      the control registers of all ``clk`` logic:     60 ns, and three
               batch and shot state, fit engine sequencer      periods of the
               and flags, result FIFO state, counters, CSR     slower clock
               fields, the bridge's request; it sets the
               acknowledge
``presetn``    the bridge's control: state, ``apb_pready``,    60 ns, and three
               ``apb_pslverr``, and the request at the next    periods of the
               ``pclk`` edge                                   slower clock
=============  ==============================================  ==================

Each minimum is three periods of the slower of ``clk`` and ``pclk``, and at
least 60 ns. SRAM contents, data registers of the datapath (the fit
register file and parameter registers among them, section 3.4) and the
data registers of the crossing are not cleared. No output depends on them
before they are written.

A reset of one domain alone behaves as follows.

* ``rst_n`` alone: an APB access that is in progress, or that starts,
  while the core is in reset completes with ``apb_pslverr`` high and has
  no effect, in the window that the interface reference, section 4.1,
  gives. A request that is still high when the core leaves reset is
  ignored until it falls. Cycle 0 is the ``clk`` cycle that begins at the
  first rising edge with ``rst_n`` high. While ``rst_n`` is asserted and
  in cycle 0, ``res_valid`` is low and no sample is taken, nor counted in
  ``DROPPED``. A sample in cycle 1 is taken.
* ``presetn`` alone: the access in progress is abandoned. The core
  completes or drops its side of the handshake, and the bridge accepts no
  new access until the acknowledge has fallen. Core registers keep their
  values, so a write that the core had already taken stays.

7. Modes and test
=================

===========  =======================================================
Mode         Setting
===========  =======================================================
``func``     ``test_mode`` = 0, ``scan_en`` = 0
``shift``    ``test_mode`` = 1, ``scan_en`` = 1, both clocks 40 ns,
             resets held inactive by the tester
===========  =======================================================

Every flop is a scan flop. There are 8 chains, ``scan_in[i]`` to
``scan_out[i]``. The ``pclk`` flops form chain 7 alone, so no chain crosses
a clock domain. The ``clk`` flops form chains 0 to 6, stitched by location
after global placement. No chain ends on a synchronizer's first stage.
Every clock gate takes ``test_mode`` on its test enable, so all registers
shift. Inside ``reset_sync`` the reset input is selected when
``test_mode`` is 1, so a value shifted through a synchronizer never resets
its domain.

8. Memories
===========

Each of the eight SRAMs is a ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 by
191.34 um, with its pins on one long edge. Its clock-to-output at the slow
corner is 6.4 to 6.7 ns, so its read data is registered in flops at its
pins. Its BIST inputs are tied off, ``A_DLY`` is tied high and the bit mask
``A_BM`` is all ones. The kit limits every output to a fanout of 8, so one
tie cell per SRAM cannot drive its 207 constant pins. Each wrapper holds 9
tie-high and 18 tie-low cells, each serving up to eight neighbouring pins,
216 in all, and layout keeps them as they are.

Each lane reads its active-set SRAM only for the read-modify-write of its
own lags, and its fit-set SRAM only for the fit engine's ``LD``. The two
never meet on one SRAM.

9. Floorplan and clocking
=========================

9.1 Outline
-----------

The block is a strip three times as wide as it is tall. The receiver front
end lies to the north and the host subsystem to the south, so samples
enter on the north edge and everything else leaves on the south edge. The
short edges carry no pins.

The core is sized from the first synthesis at LAGS = 8 for a starting
utilization of 54%, counted as standard cells and SRAMs over the core
area. The figures below come from the floorplan stage of commit 8c29c58.

========================================  ====================
Item                                      Value
========================================  ====================
Standard-cell area at synthesis           518,234 um2
SRAM area, 8 x 784.48 x 191.34 um         1,200,819 um2
Core, rounded to rows and sites           3,096.00 x 1,031.94 um
Utilization at the floorplan              53.8%
Die, with a 10.08 um and 11.34 um margin  3,116.16 x 1,054.62 um
========================================  ====================

9.2 SRAMs and lanes
-------------------

The SRAMs stand upright (784.48 um tall), because four unrotated ones in
a row would be wider than the core. Each lane holds its set A SRAM, a
110 um lane channel and its set B SRAM, mirrored so that both pin edges
face the channel with bit 0 at the same end. Lanes 0 and 1 sit at the west
end and lanes 2 and 3 at the east end, 30 um apart, and every SRAM keeps a
10 um halo. The SRAMs are centred vertically, which leaves bands of about
125 um to the north and south for the gate sums going out to the lanes
and the read data coming back to the fit engine. The centre column
between the lanes, about 1,065 um wide, holds the front end and
multipliers near the north edge and the fit engine, csr, result FIFO and
bridge near the south edge.

The damping unit, the multiply-add's operand registers and the logic
between them are kept in one exclusive placement region of about
340 x 180 um in the south half of the centre column, so that the
one-cycle damping loop stays short. The region is sized for 55%
utilization, which leaves about 27,000 um2 free inside it for the later
improvement rule, far above the 2,000 um2 that rule needs. The fit sequencer's program ROM, a
decoder of about 3,600 cells whose address lines reach hundreds of gates,
keeps five free sites on each side of every cell. Packed at the density
of the datapath it overflowed global routing by up to 13 tracks on an
edge.

9.3 Power grid
--------------

Standard-cell rails run on Metal1. Metal5 straps 2 um wide run east to
west, one VDD and VSS pair every 37.8 um (ten rows), centred in a row so
that no rail lies between two straps of one net. TopMetal1 straps 6 um
wide run north to south, one pair every 75 um, with the VDD and VSS straps
31.5 um apart. They are the block's supply pins, joined to the Metal5
straps by via stacks. TopMetal2 is left to the chip. Over each SRAM, whose
supply bars run on Metal4 across its width once it is upright, Metal5
straps 2 um wide lie along the bars at their 11.24 um pitch and join them
with Via4. The SRAMs' ``VDD!`` and ``VDDARRAY!`` join ``VDD`` and ``VSS!``
joins ``VSS``.

9.4 Clock trees
---------------

Each clock gets its own tree with a fanout of at most 8, the kit's limit,
and a skew target of 0.15 ns. The SRAM clock pins are taken off the tree
before it is built and then hung on an earlier net of the ``clk`` tree,
each through its own buffer, so that the SRAMs are clocked ahead of the
lane registers that drive and capture them. This closes hold into the
SRAM inputs and adds to the read path. The functional ECO adds one flop
on ``ctrl_q``'s leaf (section 12.5), and the tree is frozen from then
on, so every revision's tree leaves that leaf at least one pin below the
limit: where the builder fills it, the register sink of the leaf that
lies nearest another leaf buffer of ``clk`` with room moves to that leaf
before timing repair. The choice weighs distance alone, not the other
leaf's clock arrival (design review, DR-113). The SRAM lead and the tree's
insertion delay and skew are reported for each stage and recorded in the
run records. Every register group with an enable is clocked through an
instantiated clock gate, which takes ``test_mode`` on its test enable.

10. Unit interfaces
===================

The signals between the units are listed below. All are in the ``clk``
domain unless marked. Pulses last one cycle.

10.1 Front end and csr
----------------------

=====================  =======  =============================================
Signal                 Width    Meaning
=====================  =======  =============================================
``cfg_enable``         1        CTRL.ENABLE
``cfg_gates_m1``       8        GATES field
``cfg_batch_m1``       12       BATCH field
``early_pulse``        1        a shot ended early
``overrun_pulse``      1        a batch was lost
``dropped_pulse``      1        a sample was not taken
``batch_pulse``        1        a set was handed to the fit engine
``batch_open``         1        a batch is accumulating
``fit_set``            1        set read by the fit engine (0 = A, 1 = B)
=====================  =======  =============================================

10.2 Front end, lanes and fit engine
------------------------------------

=====================  ===========  =========================================
Signal                 Width        Meaning
=====================  ===========  =========================================
``fit_start``          1            pulse in cycle t + 16 of section 2.6 when
                                    the roles change and the count is not 0
``fit_gates``          9            covered-gate count, with ``fit_start``
``fit_busy``           1            from the fit engine, section 2.6
``fit_rd_en``          1            registered ``LD`` request, in cycle t + 1
``fit_rd_lag``         4            lag of the request
``fit_rd_gate``        8            gate of the request
``fit_rd_data``        64 x lanes   each lane's fit-set read register
=====================  ===========  =========================================

An ``LD`` issued in cycle t drives ``fit_rd_en`` in cycle t + 1. Lane
``fit_rd_lag`` / 2 presents address {``fit_rd_lag[0]``, ``fit_rd_gate``} to
its fit-set SRAM in that cycle, the SRAM is clocked at its end, and the
lane's read register takes the data at the end of cycle t + 2.

10.3 Fit engine and result FIFO
-------------------------------

=====================  =======  =============================================
Signal                 Width    Meaning
=====================  =======  =============================================
``res_push``           1        ``SEND`` pushes in this cycle
``res_word``           64       result word, with ``res_push``
``res_full``           1        the FIFO holds 4 results
``fit_busy``           1        status, also to the csr
=====================  =======  =============================================

10.4 Program ROM
----------------

The program and constant ROMs are generated from the fit program. They
are combinational.

* ``fit_program_rom``: input ``addr`` (13 bits), output ``word`` (48 bits).
* ``fit_constant_rom``: input ``index`` (6 bits), output ``value`` (32 bits).

11. RTL freeze
==============

The RTL is frozen at commit 1302863, the last change to ``rtl/``. Later
RTL changes need a reason from a report, a review or a failing test, and
a functional ECO is applied as a patch to a copy of the RTL, so that the
frozen revision still builds. The figures below are those on which the outline is
based, from the floorplan stage of the frozen RTL.

==============================================  =======================
Item                                            Value
==============================================  =======================
Standard-cell area at synthesis (LAGS = 8)      518,878 um2
Standard cells at synthesis                     34,858
SRAM area (8 macros)                            1,200,819 um2
Core outline at 54% starting utilization        3,096.00 x 1,031.94 um
Die outline                                     3,116.16 x 1,054.62 um
==============================================  =======================

12. ECO revision: improvement rule
==================================

12.1 Rule
---------

The ECO revision adds one accept rule to the damping loop of section 3.6.
With the rule enabled, a trial is accepted only when its cost encoding lies
below the saved cost's encoding less 2^13. The rule is enabled by
``CTRL.IMPROVE`` (bit 1), which resets to 1. With ``CTRL.IMPROVE`` at 0 the
ECO revision behaves exactly as the base revision.

The decision at an instruction with acc set is computed from the 32-bit
encodings T of TCOST and S of SCOST as 33-bit unsigned values:

==========================  ============================================
``CTRL.IMPROVE``            Trial accepted when
==========================  ============================================
0                           T < S
1                           T + 2^13 < S
==========================  ============================================

The sum is formed in 33 bits, so it never wraps. A saved cost whose
encoding is 2^13 or less accepts no trial. Since results below 2^-126 are
flushed to zero (section 3.2), the only such cost that a fit can reach is
+0, and the smallest nonzero saved cost, 0x0080_0000, accepts only a trial
of +0. Within one binade of S, 2^13 units of the encoding are 2^-10 of the
binade's lower bound, so an accepted trial improves on S by more than
2^-11 to 2^-10 of it (0.05% to 0.1%), depending on where S lies in its
binade. An accepted trial updates SA, SB, SW, SCOST, LAMBDA and ACCF as in
section 3.6, and a rejected one multiplies LAMBDA by four and clears ACCF.

Non-finite costs follow from the encodings, as in the base revision. An
infinite or NaN trial cost is never accepted against a finite saved cost,
because the encoding of infinity (0x7F80_0000) exceeds that of the largest
finite cost by one. Against the canonical NaN saved cost (0x7FC0_0000), a
trial of encoding below 0x7FBF_E000 is accepted, an infinite trial cost
among them. As in the base revision, a NaN saved cost comes only from a
NaN initial w, and every trial of that gate is then NaN as well.

12.2 Compare of the fit program
-------------------------------

The fit program of section 3.5 decides twice in each iteration. Its
``CMP`` of TCOST against SCOST sets FLAG, which selects the saved
normal-equation sums and the part of the convergence test, and the acc
of its step instruction forms the accept decision in hardware. Both must
follow the same rule, or an iteration keeps the trial's sums beside the
saved parameters. The ECO revision therefore changes that ``CMP``:

====  ======  =====================================================
Op    Name    Action in the ECO revision
====  ======  =====================================================
4     CMP     as in section 3.4 with imm[0] = 0, or with
              ``CTRL.IMPROVE`` at 0; with imm[0] = 1 and
              ``CTRL.IMPROVE`` at 1, FLAG takes the rule's decision
              T + 2^13 < S on TCOST and SCOST as they stand in cycle
              t + 1, and is written at the end of t + 4
====  ======  =====================================================

The program's cost compare is assembled with imm[0] = 1 (``cmp.rule``),
and the assembler accepts imm[0] = 1 only on a ``CMP`` of TCOST against
SCOST. In the base revision that bit is ignored, so one program word
changes.

12.3 Convergence
----------------

The convergence test of section 3.5 is unchanged. It takes the part of
2^-12 when FLAG shows an accepted trial and 2^-20 otherwise. An accepted
trial improves on the saved cost by more than 2^-11 of it, more than the
part of 2^-12, so it converges only through the lag-energy term. A trial
that improves by less than the rule asks is rejected and tested with the
part of 2^-20. LAMBDA is then multiplied by four at each rejection, the
step shrinks, and the fit ends when the trial cost comes within 2^-20 of
the saved cost plus the energy term, or after 10 iterations. A fit whose
initial estimate lies within the rule's margin of the minimum can
therefore end at its initial estimate, flagged as converged when the
shrinking trials meet the test, and a fit that starts with LAMBDA near its
floor can end unconverged after 10 rejections. On noisy data this is the
common end: in the bench's cases of noisy gates the rule leaves most fits
unconverged after 10 iterations (none of the 15 gates of the early-shot
case converge, against all 15 in the base revision), while clean tones
converge under either rule. The schedule and the 3,876-cycle bound of a
gate are unchanged.

12.4 Changes of the enable
--------------------------

``CTRL.IMPROVE`` is read directly by the compare and the damping unit. A
write to ``CTRL`` takes effect in the ``clk`` cycle after the csr takes the
write. The request reaches the csr through a two-flop synchronizer, so
that cycle moves by one ``clk`` cycle with the phase of the two clocks,
and a decision in that cycle can use either value. The bench drives both
clocks with known phases, and the reference model gives the exact cycle.
A write during a fit changes the rule from the next ``CMP`` or decision
on. If it lands
between the cost compare of an iteration and that iteration's decision,
the iteration keeps FLAG of the old rule and the decision of the new one,
and that gate's result is exact only in the reference model's terms.

Because ``CTRL`` holds both ``ENABLE`` and ``IMPROVE``, software that was
written for the base revision and writes ``CTRL`` = 1 turns the rule off.
``CTRL`` is therefore written by read-modify-write. To change the rule for
a whole profile, software clears ``ENABLE``, waits until ``STATUS`` shows
no batch open and the fit engine idle, writes ``IMPROVE`` and sets
``ENABLE`` again. No fit can start between those steps, because a fit
starts only when a batch ends. A core reset returns ``CTRL.IMPROVE`` to 1,
and ``presetn`` alone leaves it as it was.

Software tells the revisions apart by writing 1 to ``CTRL.IMPROVE`` and
reading it back. The bit reads 1 in the ECO revision and 0 in the base.

12.5 Implementation
-------------------

The rule adds one register, ``improve_q`` in the csr, which holds
``CTRL.IMPROVE`` beside ``ctrl_q``. The damping unit compares TCOST +
2^13 against SCOST beside the base compare, from the same registers. The
base decision stays in a net named ``lower_cost``, the rule's decision
goes to the damping unit's select and to the compare unit, and the enable
selects last, in front of the existing ``accept`` fanout. The rule's
compare is formed like the base compare: a carry-save layer takes in the
constant 2^13, and a prefix tree forms the sign of S - T - 1 - 2^13 in 34
bits. A compare written as a plain sum and less-than became a ripple of 17
gates and missed the loop. The compare unit gains a select in front of
its flag register, and the program ROM changes one bit of one word.

The rule's compare reads cost registers that are placed for the base, and
its cells fill free sites of the damping region, so the loop is slower
than the base's. Its slack at the slow corner is +0.507 ns on sign-off's
parasitics, against +2.118 ns in the base revision (run 07).

The revision is a functional ECO on the routed base layout. The outline,
the pins, the SRAM placement and the clock tree are frozen. The new flop
joins the clock leaf of ``ctrl_q``, which the revision's tree leaves
room for (section 9.4), and its scan chain, directly after ``ctrl_q``,
so that chain is one flop longer. The change stage stops where the leaf
is full, and ``make eco-leaf-join`` fails where the flop is on another
leaf or the leaf drives more than 8 pins. At most 300 cells may be
added or moved. A resized cell takes a new master in its place, so it is
counted with them. In release 1.10 the ECO changes 213 cells and removes
8: 211 are added, and two base cells whose names the netlist change
gives to new gates of another function are placed again, so they count
as moved and resized.

13. Speed grade at 133 MHz
==========================

13.1 Targets
------------

``talca_ve_133`` is a faster grade of the base revision, for receivers
whose down-converter delivers up to 66.7 Msps, one sample every second
cycle at 133 MHz. It is the base's frozen RTL of section 11, laid out for
a core clock of 7.50 ns. Its function, cycle timing, registers and ports
are those of the base. Only the timing targets of ``clk`` differ, as
listed below.

===============================  ===========================  =================
Target                           Grade                        Base
===============================  ===========================  =================
Core clock ``clk``, slow corner  7.50 ns (133 MHz)            8.47 ns (118 MHz)
``clk`` uncertainty              0.25 ns setup, 50 ps hold    same
APB clock ``pclk``               20 ns, 0.6 ns setup and      same
                                 50 ps hold uncertainty
Modes                            ``func``, and ``shift`` at   same
                                 25 MHz on both clocks
Sample input delay               3.4 ns of 7.50 ns            3.4 ns of 8.47 ns
Result output and ready delay    3.8 ns of 7.50 ns            3.8 ns of 8.47 ns
APB input and output delay       10 ns of 20 ns               same
Crossing and reset bound         one ``clk`` period, 7.50 ns  8.47 ns
Damping loop, slow corner        slack not negative, layout   at least 1.0 ns
                                 aims at 1.7 ns
Longest gate fit, 10 iterations  at most 11,000 cycles        same
Signal and grid layers           Metal1 to Metal5, grid on    same
                                 Metal5 and TopMetal1
Static IR drop                   within 3% per rail           same
Outline, pins and pin order      the base's                   section 9.1
===============================  ===========================  =================

The timing targets hold at the slow corner with 5% on-chip variation, and
hold also at the fast corner. Sign-off takes them from the grade's own
limits, which differ from the base's in the period of ``clk`` alone.

13.2 Throughput
---------------

The schedule in cycles is the base's, so every figure of section 5 scales
with the period. At one sample every second cycle the block takes 66.7
Msps and drops none. A gate's fit of at most 11,000 cycles takes at most
82.5 us, and 256 gates take at most 21.1 ms, less than the shortest batch
of 256 shots at 10 kHz (25.6 ms).

13.3 Budget
-----------

At 7.50 ns a register-to-register path has 7.25 ns less its setup time
and clock skew, 0.97 ns less than at 8.47 ns. Each port keeps its budget
in ns, so an input from ``smp_*`` has 3.85 ns inside the block and an
output or ``res_ready`` 3.45 ns, each less the register's setup time and
its offset from the mean clock arrival. The crossing and reset bound of
section 6.2 follows the period, since the constraints take it from the
``clk`` clock, so a crossing has 7.50 ns for its wire and logic delay.

The SRAM read path has the least room. Its clock-to-output of up to
6.7 ns (7.04 ns with the 5% late derate) leaves about nothing of the
7.25 ns window, so the read data is captured in time only because the
SRAMs are clocked ahead of their lane registers (section 9.4). Each 0.1 ns
of that lead lost costs 0.1 ns of read slack. The write path has over
2 ns to spare, so the lead may grow.

The base's final layout, timed at 7.50 ns on sign-off's parasitics,
misses on 46 endpoints, all in the fit sequencer (run record 10). They
are paths of 11 to 26 cells with under 5% of their delay in wires, so
the grade is synthesized again at 7.50 ns. The floorplan, SRAM places and
pins are the base's, and the placement regions, program ROM spacing and
clock tree are built again from the new netlist with the base's settings.

The improvement rule of section 12 cost the damping loop 1.61 ns at
8.47 ns, a logic delay that does not shrink with the period. The grade's
layout therefore aims at 1.7 ns of loop slack instead of the base's
1.0 ns, so that the same rule could be added to the grade as an ECO. The
sign-off target stays a slack that is not negative. The loop slack is
measured by the project's own script on sign-off's parasitics, since the
sign-off command has no figure for it.

13.4 Selection
--------------

The grade has the base's die, core, pins and pin order, so the chip can
take either grade in the same place with the same abstract. Its timing
views, netlist, parasitics and power are its own. The chip picks a grade
by the GDS, netlist and timing views that it takes in, and clocks it at
no more than that grade's ``clk`` frequency.

14. Spare cells and metal-only changes
======================================

14.1 Revisions
--------------

``talca_ve_sp`` is the base revision laid out again with spare cells, so
that a later change of the size of the improvement rule can be made in the
metal and via layers alone. Its RTL, function, timing targets, outline,
pins and pin order are the base's. ``talca_ve_sp_eco`` is the rule of
section 12 made as such a change on the spare base's routed database. It
adds, moves, resizes and removes no cell, and its RTL is the ECO
revision's.

14.2 Sizing
-----------

The spares are sized from the change that they must take. Release 1.0's
ECO revision added 241 cells and resized one. Its added logic is cut out
by place, as the cells lie in the ECO layout, and synthesized again with
every cell but the spare types barred (``make sp-sizing``). A cell inside
the damping region counts there, and any other cell at the nearest of the
program ROM's registers (``fields_q``, ``op_q``) and the control register
(``ctrl_q``). The change then maps onto the cells below.

=================  =======  ===========  ================  =====
Type               Damping  Program ROM  Control register  Total
=================  =======  ===========  ================  =====
``inv_1``          41       9            3                 53
``nand2_1``        40       24           1                 65
``nor2_1``         43       23           1                 67
``a21oi_1``        31       8            3                 42
``o21ai_1``        26       9            1                 36
``xnor2_1``        14       0            0                 14
``buf_2``          0        4            0                 4
``tiehi``          1        1            0                 2
``tielo``          0        1            2                 3
``sdfrbpq_1``      0        0            1                 1
Total              196      79           12                287
=================  =======  ===========  ================  =====

Each place's mix, in the following table, holds at least 1.5 times that
count of each type. The damping band and the spread grid add spares of
the common types everywhere else, and buffers and delay cells serve
fanout and hold repair. A constant 0 joins the spares' own tie nets, and
a constant 1 comes from a spare inverter whose input stays tied. The
mix's tie-high cells are left unused, because a cell with no connection
reads as a new cell once it is connected.

=======================  =======  ====  ===========  ========  ======  =====
Type                     Damping  Band  Program ROM  Control   Spread  Total
                                                     register
=======================  =======  ====  ===========  ========  ======  =====
``inv_1``                69       32    17           5         54      177
``nand2_1``              71       32    36           2         54      195
``nor2_1``               65       32    35           2         54      188
``a21oi_1``              47       16    12           5         27      107
``o21ai_1``              39       16    14           2         27      98
``xnor2_1``              21       16    2            1         27      67
``buf_2``                4        0     6            2         27      39
``dlygate4sd3_1``        8        0     4            2         27      41
``sdfrbpq_1``            2        0     2            2         27      33
``tiehi``                2        0     2            1         0       5
Clusters                 18       16    6            1         27      68
Total                    328      144   130          24        324     950
=======================  =======  ====  ===========  ========  ======  =====

The 950 spares and their 257 tie cells are 3.2% of the 38,150 cells of the
netlist at global placement, and 2.9% of the spare base's 41,919 placed
cells.

14.3 Types and places
---------------------

The logic types are those onto which the change maps with the fewest
kinds: ``inv_1``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1`` and
``xnor2_1``. Fewer kinds put more of each kind into every cluster, so a
gate of the change finds its type nearby. Synthesis times the change's
ports against a virtual clock, so that it is built for delay (12 levels in
the damping region, against 18 when built for area).

The places and clusters are:

* Damping: a grid of 6 by 3 clusters over the damping region, within
  about 40 um of any point of it. These spares join the region.
* Band: 16 clusters on a ring 20 um outside the damping region, 70 um
  apart, where the rule's compare meets the convert unit and the operand
  registers.
* Program ROM: a grid of 2 by 3 clusters over the ROM's decoder and
  registers, without the outer tenth of them on each side.
* Control register: one cluster beside ``ctrl_q``.
* Spread: a grid of 150 um over the rest of the core, at every point where
  the placed cells fill at least 35% of the surrounding square, outside the
  SRAMs, their halos and the damping band. It serves the fit engine, result
  FIFO, csr, bridge and front end, multipliers 1 and 2 and gate
  accumulators 2 to 5. The lane channels beside the SRAMs and the band
  along the north edge hold no spread cluster, so the lanes, multipliers 0
  and 3 and gate accumulators 0, 1, 6 and 7 lie farther from their spares
  (section 14.9).

Every spare input is tied low through a ``tielo`` cell that drives at most
8 inputs, since the cells' fanout limit of 8 holds on tie nets too, and
every output is left open. Spare gates, tie cells and tie nets are held
against repair. Antenna repair needs no spare diode: the router alone
cleared every antenna of the change in all its attempts, whose change
stage fails on any antenna violation (run record 15).

14.4 New register
-----------------

The rule's register (``CTRL.IMPROVE``) resets to 1 and is built, as in
release 1.0, from an ``sdfrbpq_1`` whose output is inverted. Every spare
flop is an ``sdfrbpq_1`` on the ``clk`` tree, reset from the control
register's reset net and stitched into a scan chain in the spare base, so
a change that uses one touches no clock, reset or scan net. The cost is
33 clocked flops, about 0.7% of the 4,754 scan flops. The control
register's cluster puts two spare flops beside ``ctrl_q``, and the change
takes a spare flop that shares ``ctrl_q``'s clock leaf. The spare base's
layout checks fail when none does. An unclocked spare flop would have had to join
that leaf and the chain in the change, which a metal-only change can do
but which the frozen clock tree and the chain lengths would then show.

14.5 Metal-only change
----------------------

The change may alter the signal metal and via layers, Metal2 to Metal5 and
Via1 to Via4, with Metal1 only where a pin needs it. Every cell keeps its
place and orientation, fill and tie cells included, and the clock tree's
cells, the grid's straps and TopMetal1 are unchanged. At most 300 spares
may be put to use, and no cell may be added, moved, resized or removed.
Cells that the change leaves unused stay in place with their inputs tied
low and count as spares from then on.

14.6 Change flow
----------------

The change starts from the spare base's routed database and the ECO
revision's synthesized netlist, with the rule's register renamed to the
chosen spare flop and the other spare flops left off the chains. A scratch
session takes the spare base, without its spares, onto that netlist and
writes the cells that it adds or removes and the pins that move. The
added logic is cut out by place and mapped onto the spare types alone.
Each mapped cell takes the nearest free spare of its type to the mean
place of its nets' pins, the damping region's first, and pairs of cells
swap spares while that brings both nearer. The change is then made three
times: each later pass weights the cells whose spares lay on paths within
0.3 ns of failing in an earlier pass, so that they take the nearest
spares. Nets over the fanout limit hand their farthest loads to a spare
buffer. Cells that serve the scan chains alone keep their pins, and the
change fails unless every chain of the spare base runs whole through the
changed connections and every touched net has one driver. The change
stage connects the spares, ties the inputs of the cells that it leaves
unused, reroutes the touched nets and fails on any added, removed, moved
or resized cell, and its last pass on any setup, hold or damping loop
miss.

14.7 Placement
--------------

The spares go into a new placement after global placement, not into the
released base's placement. A trial of both at placement (``make
sp-trial``, run record 15) gave the same density in the damping region
(60.4% and 60.5% with spares, 54.8% without) and 0.27 ns more damping loop
slack in the released placement (2.314 ns against 2.040 ns). But the
spare flops there join clock and reset nets that repair had already
buffered, which cost 3.8 ns of recovery slack at placement, and the tree,
chains and routing would be built again in either case. In a new
placement repair sees the spares, and the loop slack is set by the
repair's aim (section 14.8).

14.8 Budgets
------------

The rule cost the damping loop 1.61 ns with new cells placed beside their
loads. Made from spares up to about 40 um away, its gates drive longer
wires, and the change took 3.05 to 3.25 ns of loop slack in the flow's
extraction in its later attempts, and 3.36 ns on sign-off's parasitics.
The spare base must therefore keep at least 3.5 ns on the loop on
sign-off's parasitics, which its own measurement checks, above the
specification's 1.0 ns. Its repair aims at 3.0 ns on the loop, which left
4.1 ns, and at 0.8 ns of setup slack on every path, since the rule also
lengthens the compare paths into the convert unit, which end outside the
loop. The change's target is a loop slack that is not negative.

14.9 Reach of the spares
------------------------

The spare report gives, for every unit, the distance from the unit's cells
to the nearest free spare of each type, measured between cell centres
along the routing directions (section 5 of the spare report). Cells without a unit in their instance name, which are most of
the synthesis and repair cells, take the unit that most of their signal
nets lead to. In the spare base of release 1.2 (run record 16) ten units lie farther than the grid's
150 um pitch from a free spare of every logic type, counted by the median
over their cells. They are listed below, with each range taken over the
nine types other than ``tiehi``.

==================  =====  ===========  ==============  ==========
Unit                Cells  Median (um)  Largest (um)    Cells over
                                                        150 um
==================  =====  ===========  ==============  ==========
Lane 0              1,417  860 to 890   991 to 1,025    95%
Lane 1              1,406  349 to 377   469 to 502      85 to 87%
Lane 2              1,397  349 to 423   879 to 1,003    88 to 89%
Lane 3              1,406  858 to 896   1,025 to 1,165  98%
Multiplier 0        2,004  160 to 171   341 to 376      57 to 63%
Multiplier 3        2,075  167 to 176   429 to 472      61 to 68%
Gate accumulator 0  282    211 to 246   382 to 407      60 to 67%
Gate accumulator 1  193    187 to 222   351 to 387      61 to 65%
Gate accumulator 6  264    278 to 300   419 to 442      79 to 80%
Gate accumulator 7  203    274 to 297   409 to 432      77%
==================  =====  ===========  ==============  ==========

Two gaps in the spread grid leave these units without near spares. The
lanes' logic stands in the 110 um channels between each lane's two SRAMs.
The grid points in the channels of lanes 1 and 3 fall within the 20 um
margin kept around every SRAM halo, and the windows over the channels of
lanes 0 and 2 take in SRAM and halo area, which counts as empty, so they
stay below 35%. The grid holds only whole 150 um windows counted from the
core's south edge, so its six rows cover 900 um of the 1,032 um core
height, and the band of about 130 um along the north edge has no row.
Multipliers 0 and 3 and gate accumulators 0, 1, 6 and 7 place 57 to 85% of
their cells in that band.

The front end, csr and bridge have medians of 64 to 119 um, but 5 to 37%
of their cells, depending on unit and type, lie farther than 150 um from a
free spare of a logic type. The sequencer has a median of 138 um to a free
spare flop, and 46% of its cells lie beyond 150 um from one. The other
units of the fit engine, the result FIFO, multipliers 1 and 2 and gate
accumulators 2 to 5 have medians of 29 to 112 um, with at most 9% of their
cells beyond 150 um. The spare base holds only 5 tie-high spares, so every
unit but the damping unit has a median above 150 um to a free one, and a
constant 1 comes from a spare inverter instead (section 14.2). The
metal-only change of release 1.2 took 229 of its 248 spares from the
damping region and the band around it, and its own spare report lists
the same ten units (run record 16); on the layout of release 1.10 it uses
255 spares (run record 40). A later metal-only change in any of those
units would take its gates from spares that far away.

15. Low-power revision
======================

15.1 Revision and targets
-------------------------

``talca_ve_lp`` is the base revision with its power at the workload cut by
at least 15%, from 18.11 mW to 15.4 mW or less at the typical corner, at
the same 8.47 ns clock. Its ports, function cycle for cycle, registers
visible to software, modes, scan, constraints, outline, pins, pin order
and SRAM places are the base's. Its power is judged on the base's
testbench, runs and plusargs, so the workload and its window are the
base's. It keeps every other limit of the base, and its damping loop keeps
at least 1.7 ns of slack at the slow corner on sign-off's parasitics,
which leaves room for the improvement rule of section 12 (1.61 ns).

15.2 Changes
------------

The changes follow from the base's power breakdown (run record 18). Each
saving below is measured by unit from sign-off's per-instance power of the
base and of the revision (run record 19).

=============================  ===========================================  =========
Change                         Reason                                       Saving mW
=============================  ===========================================  =========
Multipliers take their         The operand registers copied the delay line  1.28
operands from the delay line,  in every cycle (160 flops on the free
one cycle earlier              clock); between samples the lag select went
                               back to the even lag, and the multipliers
                               formed products that nothing read
Clock gates on the front       These registers loaded or shifted in every   0.75
end's sample words, shot and   cycle although their enables are rare; each
covered-gate counts, fit       gate takes ``test_mode`` on its test enable
count, lane tag and check
delay, on the lanes' steps,
the write-back code and
source, and the sequencer's
gate position and wait count
Clock tree                     Fewer sinks on the free clock, a slew aim    1.25
                               of 140 ps in place of 84 ps, buffers up to
                               ``sg13g2_buf_8``, and placement and repair
                               that price power
=============================  ===========================================  =========

The multipliers now form the even lag's product in the cycle of the
sample and the odd lag's in the next, each from the delay line, which
holds still for at least one cycle after each sample. The lag select is
``sample_valid`` itself, so between samples the operands stay at the odd
lag and the products and their registers do not move. The products, and
with them the accumulators' tags and valids, the gate sums and the lanes'
read-modify-write cycles, come one cycle earlier than in the base. The
fit engine reads a batch 15 cycles after its end, and the lanes finish
their last writes well before, so the fit sees the same words in the same
cycle.

15.3 Registers that differ from the base
----------------------------------------

Registers that are gated only on an enable that the base's RTL already
had, and shift registers that are gated only while they hold zeros, hold
the base's value in every cycle. The registers below hold other values in
cycles in which nothing reads them, or are gone. The lockstep comparison
runs the base and the revision side by side under the top testbench in
all twelve runs and compares every output port in every cycle of both
clocks (``make lp-lockstep``).

==============================  ==========================================
Register                        Why no port sees the difference
==============================  ==========================================
Multiplier operand registers    Removed; the products come one cycle
                                earlier, and so does every stage that
                                follows, up to the lanes' writes
``lag_odd`` (each multiplier)   Removed; the select is ``sample_valid``
``product_odd_valid``           Removed; the accumulators' valids come one
                                stage earlier
Products (each multiplier)      Between samples they hold the odd lag's
                                product; an accumulator takes a product
                                only with its valid
``port_i``, ``port_q``          Load only with ``smp_valid``; the front
                                end reads them only in the next cycle
``dst_q``, ``from_fma_q``       Shift only while a write is on its way;
                                read only with ``write_valid_q[3]``
==============================  ==========================================

The project's equivalence job proves the revision's netlist against the
revision's RTL. It cannot take the revision's RTL against the base's,
because it compares the SRAMs at their pins and the lanes write one cycle
earlier.

15.4 Layout
-----------

The layout takes the base's core, rows, pins and SRAM places, and the
base's flow with the settings of ``flow/settings_lp.tcl``:

* The clock tree aims at a slew of 140 ps at the registers, within the
  sign-off clock slew limit, and is built from ``sg13g2_buf_2``,
  ``sg13g2_buf_4`` and ``sg13g2_buf_8``. Its skew at the tree stage is
  about 0.17 ns, above the base's 0.15 ns target; timing and hold are met
  with it at every corner.
* Placement and repair price power against area and give slack beyond
  their aim to power. The electrical repair runs again after each setup
  repair, since slack spent on power takes buffers out of the ``scan_en``
  tree too.
* Repair keeps 2.0 ns on the damping loop.
* A routed repair round that setup or the limits start pads hold only
  where it misses.

16. Long-range derivative
=========================

16.1 Derivative and targets
---------------------------

``talca_ve_lr`` serves a long-range lidar head with up to 512 range gates
(about 20.8 km at 40.7 m a gate) at pulse rates up to 7 kHz. It is the
low-power revision of section 15, with its function cycle for cycle and
its power changes, and with each set's four SRAMs deepened to
``RM_IHPSG13_1P_1024x64_c2_bm_bist``, which hold both lags of a lane for
up to 512 gates. Its targets are the base's clocks, modes, port budgets,
layers and IR drop, the longest gate fit at most 7,800 cycles with no
sample dropped, and a die of at most 5,030,000 um2 at the base's height.
The damping loop keeps at least 1.7 ns of slack at the slow corner on
sign-off's parasitics, as in the low-power revision, which leaves room
for the improvement rule of section 12 (1.61 ns).

16.2 Changes
------------

* Each SRAM wrapper, ``sram_1024x64``, holds a 1024x64 SRAM. The word of
  gate g and lag l is at address {l[0], g[8:0]} of lane l/2's SRAM, so
  the lane's two lags lie in the two halves of the SRAM as in the base.
* ``GATES`` takes bits [8:0], the gate count minus 1 (1 to 512). Its reset
  value stays 0x0FF, 256 gates, as in the base. Bits above 8 read 0 and
  ignore writes.
* The result word keeps every field of section 4.1. Bits 55:48 carry bits
  7:0 of the gate index and bit 61 carries bit 8, so a host written for
  the base reads gates 0 to 255 unchanged. Bits 63:62 are 0.
* ``ID`` reads 0x5456_0108: bits 7:0 give ``LAGS``, 8, and bits 31:8 the
  block identifier 0x545601 of the derivative, against the base's
  0x545600. A host that reads bit 8 of ``ID`` knows that ``GATES`` takes
  9 bits and that bit 61 of the result word carries gate index bit 8.

Every register, address and compare that holds a gate index or a gate
count takes its new width:

=============================================  ==============  ==============
Register or signal                             Base, lp        Derivative
=============================================  ==============  ==============
``csr.gates_q``, ``cfg_gates_m1``              [7:0]           [8:0]
front end ``gates_m1``, the batch's G - 1      [7:0]           [8:0]
front end ``gate_index`` (gate of the shot)    [7:0]           [8:0]
front end ``sample_gate``, ``lane_gate``       [7:0]           [8:0]
front end ``covered``, ``completed_gates``,    [8:0]           [9:0]
``covered_next``, ``fit_gates``
lane ``gate_q``                                [7:0]           [8:0]
lane read-modify-write and fit addresses       [8:0]           [9:0]
sequencer ``gate_q``, ``last_gate_q``,         [7:0]           [8:0]
``fit_rd_gate``
compare of the shot's last gate                8 bits          9 bits
(``gate_index == gates_m1``) and of the fit's
last gate (``gate_q == last_gate_q``)
=============================================  ==============  ==============

The unit ports that carry them widen with them: the lanes' ``gate`` and
``fit_rd_gate`` inputs and the fit engine's ``fit_gates`` and
``fit_rd_gate`` ports. No other register changes width. A batch still adds
at most 4,096 sums of at most 2^19 in magnitude, so a 32-bit word still
cannot overflow. The 1024x64 has one more address pin than the 512x64, so
each wrapper ties 208 constant pins, on the 9 tie-high and 18 tie-low
cells of section 8, none serving more than eight pins.

A host written for the base that writes ``GATES`` with bit 8 set gets more
than 256 gates here, where the base ignores that bit. The lockstep
comparison of section 15.3 therefore pairs the derivative with the
low-power revision at 256 gates or fewer, and leaves out the one case
that writes 0xFFFF_FF00 (``make lr-lockstep``).

16.3 Throughput
---------------

A shot of 512 gates is 8,192 samples, 16,384 cycles at one sample every
second cycle, within the 16,857 cycles of a 7 kHz pulse period at
118 MHz, so no sample is dropped. A gate's fit with 10 iterations takes
3,876 cycles (section 3.5), against the goal of at most 7,800 cycles, so
512 gates take at most 1,984,512 cycles (16.8 ms) with no back-pressure.
The shortest batch, 256 shots at 7 kHz, lasts 36.57 ms, 4,315,000 cycles,
so a 512-gate profile leaves before the next batch closes; 512 fits of
7,800 cycles would take 3,993,600 cycles, about 7.5% less, which is the
margin for the change of roles and result back-pressure.

The fit engine waits at ``SEND`` while the result FIFO is full (section
4.3), so a profile leaves in time only if the host takes results fast
enough. At 512 gates and 7 kHz the host must take one result at least
every 8,400 cycles (71 us) from the first result on. The last result then
leaves before the next batch closes, which holds up to 8,441 cycles. Up to
8,507 cycles the fit engine is still idle at the next batch's check, with
its last four results in the FIFO, and a slower host loses every second
batch to ``OVERRUN``.

A shot of G gates takes 32 G cycles, and a pulse period at f kHz is
118,000 / f cycles, so a shot keeps all its gates only for G at most
3,687 / f: 368 gates at 10 kHz, and 512 gates up to 7.2 kHz. A host that
sets more gates than that gets shots that end early (section 2.5). Below 512 gates and 7 kHz every figure of sections 2 to 5
holds as in the base.

16.4 What stays
---------------

Ports, clocks, modes, scan and clock gating, constraints, the damping
loop in one cycle, the fit program and its schedule, and the cycle
behaviour of every register of the low-power revision are unchanged. At
256 gates or fewer, with ``GATES`` bits 31:8 written as 0, the
derivative's ports equal the low-power revision's in every cycle, except
the value that an ``ID`` read returns.

16.5 Outline
------------

The receiver front end lies to the north and the host subsystem to the
south, as for the base, and they fix the strip's height. The die keeps the
base's 1,054.62 um, and its width follows from 54% starting utilization
of cells and SRAMs at the derivative's first synthesis, by the rule of
section 9.1 with the height fixed. The figures below come from the
synthesis and floorplan stage of the derivative's first layout (run
record 22).

=========================================  ====================
Item                                       Value
=========================================  ====================
Standard-cell area at synthesis            506,026 um2
SRAM area, 8 x 784.48 x 336.46 um          2,111,569 um2
Core height, the base's                    1,031.94 um
Core width, (cells + SRAMs) / 0.54 /       4,697.28 um
height, rounded to sites
Die, with the base's margins               4,717.44 x 1,054.62 um
Die area                                   4,975,107 um2
=========================================  ====================

The die may grow to 5,030,000 um2, which the same rule gives for up to
535,000 um2 of cells at synthesis. Ports stay on the base's edges in the
base's order. Each pin keeps its offset from the middle of the centre
column that it had in the base, so the pins move east by 800.64 um with
the column and keep the base's spacing (integration notes, section 10).
The strip is 4.47 times as wide as it is tall, because its neighbours fix
its height.

16.6 Floorplan and timing budget
--------------------------------

The SRAMs stand upright, 336.46 um wide and 784.48 um tall, the same
height as the base's. The lanes keep the base's arrangement: each lane
holds its set A SRAM, a 110 um channel and its set B SRAM, mirrored so
that both pin edges face the channel, lanes 0 and 1 at the west end and
lanes 2 and 3 at the east end, 30 um apart, with a 10 um halo. A lane is
782.92 um wide against the base's 492.68 um. The centre column, between
the lane groups, is 1,485.78 um wide and holds the front end and
multipliers in the north and the fit engine, csr, result FIFO and bridge
in the south, with the damping region of section 9.2 sized by the same
rule. The SRAMs are centred vertically, which leaves bands of about
123 um to the north and south, as in the base.

The outer lanes' channels lie 1,957 um from the column's middle, 656 um
farther than in the base, and the inner lanes' 1,144 um. Other
arrangements were weighed and none is shorter: the SRAMs take 2,692 um of
the 4,697 um core in any order, and with the column in the middle the
farthest channel lies half of the remaining lane width away. Lanes laid
flat, with set A above set B, give the same distances and leave no band
for the gate sums.

The kit's Liberty gives the 1024x64 a clock-to-output of 7.17 to 7.58 ns
at the slow corner, against 6.31 to 6.73 ns for the 512x64, and the same
setup and hold limits on its inputs. The budget of the paths that the
deeper SRAM and the wider column stretch is set out below at the slow
corner, with the 5% late derate of the constraints, a period of 8.47 ns
and 0.25 ns of uncertainty.

=========================  =================================================
Path                       Budget
=========================  =================================================
SRAM read, to the lane's   Clock-to-output up to 7.58 ns, 7.96 ns with the
read register at the pins  derate. With 0.25 ns of uncertainty and the read
                           register's setup of up to 0.32 ns, the path
                           misses by 0.06 ns without a lead, so the SRAM is
                           clocked about 1.0 ns ahead of its lane registers
                           (section 9.4) and the lead is the read path's
                           slack. Nothing but the register may stand at the
                           SRAM's outputs.
SRAM inputs, from the      Setup of at most 0.97 ns (``A_MEN``, ``A_WEN``)
lane registers under the   leaves about 6.2 ns for logic and wire in the
lead                       channel. Hold limits reach 1.38 ns at the slow
                           corner and 0.64 ns at the fast one, and the lead
                           adds to both.
Gate sums to the lanes     One full cycle from the accumulators' output
                           registers in the north of the column to the
                           lanes' addend registers, up to 2.1 mm over the
                           north band on Metal3 to Metal5 with repeaters
Read data to the fit       One full cycle from the lanes' read registers
engine                     through the lane's set select and the fit
                           engine's load path, up to 2.1 mm over the south
                           band
Fit engine to the lanes    Address and lag of a load, one cycle to the
                           lanes' registers and the SRAM inputs
=========================  =================================================

The first placement of the derivative (run record 22) measured these
paths. No new pipeline stage is needed, and none that would change a
port's cycles is added. The flow's repair places repeaters on the long
wires of the bands.

16.7 Layout
-----------

The layout takes the base's flow with the settings of
``flow/settings_lr.tcl``:

* The core is 4,697.28 x 1,031.94 um (section 16.5), and the base's pins
  are replayed 800.64 um east, at their offsets from the middle of the
  centre column.
* The power grid is the base's across the wider die. The 1024x64's
  supply bars lie where the 512x64's do and are only longer, so the same
  Metal5 straps cross them.
* The clock tree, placement and repair are the low-power revision's
  (section 15.4), and repair keeps 2.0 ns on the damping loop.
* The SRAM clocks may reach an early tree net up to 2 mm away: the tree
  stage charges 0.1 ns per mm of distance, against the base's 0.5 ns,
  which left the east lanes' SRAMs with a lead of 0.55 ns (design review,
  DR-65). The least lead is now 0.95 ns.
* After the timing ECO the routed database is timed once more in scan
  shift, and each scan input whose path to its chain's first flop keeps
  less than 0.05 ns of hold at the fast corner gets one delay cell
  (DR-69).

17. Second low-power revision
=============================

17.1 Revision and targets
-------------------------

``talca_ve_lp2`` is the low-power revision (section 15) changed so that
its power at the workload stays at least 15% below the base's when the
glitches of every cell and a sample bus that holds between samples are
counted. The measure is one workload run of each routed netlist under the
top testbench with the sample bus held, its cell and wire delays taken
from an SDF at the typical corner (max values, and min values as a check),
and the whole block priced per instance over sign-off's window by the
project's own scripts (``make power-gaps``). The revision must draw at
least 15% less than the base's routed netlist measured by the same run.
Sign-off's own figure, from a run without delays, must stay at 15.4 mW or
less, as for the first revision.

Its ports, function cycle for cycle at every port, registers visible to
software, modes, scan, constraints, outline, pins, pin order and SRAM
places are the base's, and it keeps every other limit of the base. The
damping loop, its registers and their cycles are those of section 12, and
it keeps at least 1.7 ns of slack at the slow corner on sign-off's
parasitics.

17.2 Where the glitch power lies
--------------------------------

The table below splits the four multipliers of the base and of the
low-power revision by part of the array, from the per-net toggles of run
record 21 (SDF max, random sample bus). The parts are found by
connectivity (``checks/glitch_parts.py``, run record 25). Figures are in
mW.

==========================  ===========  ===========  ===========  ===========
Part                        Base, no     Base, SDF    Low-power,   Low-power,
                            delays       max          no delays    SDF max
==========================  ===========  ===========  ===========  ===========
Operand registers and       1.347        1.510        0            0
their select
Operand fanout and select   0.623        0.623        0.783        1.072
Partial products            0.921        1.201        0.861        1.303
Reduction tree              1.536        3.773        1.525        4.204
Final adder                 0.230        0.988        0.231        1.064
Product registers           1.379        2.352        1.384        2.431
All                         6.037        10.446       4.784        10.074
==========================  ===========  ===========  ===========  ===========

The reduction tree holds half of the glitch power, and the product
registers take another 1.0 mW on their D pins, since a glitch that
reaches a flop's data input costs internal power there. The low-power
revision's operands reach the arrays over 1.27 to 1.53 ns at the typical
corner, against 0.66 to 1.00 ns in the base, because the older operand
passes the lag select on ``sample_valid`` and its fanout tree. That
spread costs 0.29 mW in the select itself and about 0.68 mW in the
partial products, tree and adder behind it. Outside the multipliers the
gate accumulators gain 0.82 mW with delays and the fit engine 0.61 mW.

The long-range derivative's multipliers draw 0.16 mW more than the
low-power revision's at sign-off. That figure has no delays, and its cause
is wire load: the derivative's product register outputs carry 59 fF of
wire each against 25 fF, which adds 0.21 mW of switching power.

17.3 Changes
------------

Each change was tried on one lane (a multiplier and its two gate
accumulators, placed, with its clock tree and the delay line that feeds
it) under realistic samples, priced with and without delays (run record
25). The savings below are those trials' per-lane figures times four,
and are estimates for the block.

===================================  ==============================  =========  ==========
Change                               Reason                          With       Without
                                                                     delays     delays
                                                                     (mW)       (mW)
===================================  ==============================  =========  ==========
Products go straight into the gate   The product registers cost      1.5        1.8
accumulators, which add them in the  2.4 mW with delays, more than
cycle that forms them                the adders' glitches that they
                                     stopped
Synthesis prices power, glitches     The tool builds the arrays and  0.7        0.1
included, at a weight of 1% of       adders to switch less
power for 1% of area
Each multiplier keeps its own lag-   The select leaves a flop        not        0
select flop                          beside the array in step with   seen on
                                     the delay line, instead of      one lane
                                     ``sample_valid``'s fanout tree
===================================  ==============================  =========  ==========

The revision loses the 168 product flops and the eight accumulators' tag
flops of the product's first sample, and gains four select flops: 4,417
flops against 4,589, and 172 fewer sinks on the free clock. Its
synthesized area is the first revision's within 0.1%.

Measured on the routed block (run record 26), the changes saved 1.4 mW
without delays and 1.2 mW with them against the first revision, less
than the trials promised: in the block the lanes' datapath glitches 0.19
mW more than the first revision's, where one lane in the trials
glitched less. With delays and the bus held
the revision draws 14.6% less than the base, short of the 15% goal.

17.4 Changes weighed and not taken
----------------------------------

The changes below were weighed with the same figures or trials.

===================================  ====================================================
Change                               Why it was not taken
===================================  ====================================================
Operand registers at the arrays,     The base's 164 operand flops and their select draw
loaded from one clock edge           1.35 mW without delays to save the 0.88 mW of glitch
                                     power that the skewed operands cost
Hand-written balanced reduction      Baugh-Wooley rows and a Wallace tree of carry-save
tree                                 adders took 30% more cells and 0.7 mW more per lane
                                     with delays than the tool's own arrays
Multipliers synthesized to a short   Balanced, shallow arrays saved 0.43 mW per lane with
path budget (3.5 ns)                 delays but cost 0.22 mW per lane without, which
                                     would take sign-off's figure over 15.4 mW
Booth recoding                       The synthesis tool picks radix-4 digits or rows of
                                     AND gates for each product by its own rating; forcing
                                     a form means writing the array out, as above
Products in carry-save form into     Without product registers the tree's glitches reach
three-input accumulators             two carry-propagate adders in each lane: 1.5 mW more
                                     per lane with delays
One carry network for the product    The single deep sum glitched more at its end: 0.2 mW
and the running sum; one adder       more per lane. Sharing one adder between the lane's
shared by the lane's two lags        two lags saved 0.2 mW per lane, less than the change
                                     taken
Operand isolation                    The operands already hold at the odd lag between
                                     samples. Holding each accumulator's product input at
                                     zero outside its cycle gained nothing per lane
===================================  ====================================================

17.5 Registers that differ from the low-power revision
------------------------------------------------------

The table below lists the registers whose cycle or presence differs from
the low-power revision's. No port's cycle moves, and the damping loop is
untouched. The lockstep comparison runs the base and this revision side
by side under the top testbench in all twelve runs and compares every
output port in every cycle of both clocks (``make lp2-lockstep``).

=================================  ===================================================
Register                           Change and why no port sees it
=================================  ===================================================
``total_re``, ``total_im`` (each   Load in the cycle that forms the product, one cycle
gate accumulator)                  earlier. The lag's next product comes two cycles
                                   later at the earliest, so the finished sum still
                                   stands when ``sum_valid`` is high, in its old cycle
``product_re``, ``product_im``     Removed
(each multiplier)
``product_first`` (each gate       Removed. ``sample_first`` holds for both cycles in
accumulator)                       which the sample's products form
``lag_even`` (each multiplier)     New. It loads the same value as ``sample_valid``
=================================  ===================================================

17.6 Layout
-----------

The layout takes the base's core, rows, pins and SRAM places and the
first revision's settings (section 15.4), in ``flow/settings_lp2.tcl``.
Scan shift hold is repaired before detailed routing: after global
routing, one session times the functional mode at the slow and fast
corners and scan shift at the fast corner, and pads each scan data input
and scan output port whose shift hold is under 0.05 ns with a delay
cell, as long as neither functional figure gets worse
(``flow/hold_both_modes.tcl``). Detailed routing starts from that stage,
and after the timing ECO the routed database is timed in scan shift once
more as in section 16.7.

17.7 Improvement rule on the second revision
--------------------------------------------

``talca_ve_lp2_eco`` is the second revision with the improvement rule of
section 12, made as a functional ECO on the second revision's routed
database, as the ECO revision is on the base's. It behaves cycle for cycle
as the ECO revision at every port, with ``CTRL.IMPROVE`` at either value,
and with the rule off as the second revision, except that ``CTRL`` bit 1
reads 1 from a core reset until software first writes ``CTRL``. It keeps the second
revision's limits, and its damping loop must not be negative at the slow
corner on sign-off's parasitics, the bar of an ECO revision.

The RTL change is section 12.5's, made on the revision's own sources. The
ECO revision's RTL patch applies without fuzz to a flat copy of the
second revision's files, which the table below lists with their origin.

=========================  ==============  =====================================
File                       Taken from      Change
=========================  ==============  =====================================
``csr.sv``                 base            ``improve_q``, its read bit and
                                           ``cfg_improve``
``fit_convert.sv``         base            Select in front of ``less1_q``
``fit_damping.sv``         base            Rule's compare, ``improved`` and the
                                           select of ``accept``
``fit_program_rom.sv``     base            Bit 0 of word 638 (``cmp.rule``)
``fit_engine.sv``          low-power       ``improve`` and ``improved`` wired
                                           to the damping and compare units
``talca_ve.sv``            second          ``cfg_improve`` wired from the csr
                           low-power       to the fit engine
=========================  ==============  =====================================

The ECO revision's change added 241 cells to the base, resized one and
removed 15: the rule's carry-save layer and prefix tree, the select of
``accept`` and of ``less1_q``, ``improve_q`` with its read data, and
buffers on base nets that the new gates loaded past the fanout limit of
8. The damping, compare and csr units are the same RTL in the second
revision, so the change touches the same logic, but the revision's
netlist differs where the rule joins it. Its synthesis prices power, so
the base compare, its drivers into the ``accept`` fanout and the cost
registers' buffers are other cells in other places, and the new gates are
mapped and legalized against them. The plan estimated 150 to 250 changed
cells. On the layout of release 1.10 the change adds 241 cells and
removes 14, 241 changed cells against the limit of 300, and moves no
base cell (run record 40). Five of the added cells buffer base nets past
the fanout limit, with every base cell locked through that repair.

``improve_q`` joins the clock leaf of ``ctrl_q``, which is
``clknet_leaf_57_clk`` in the second revision, and its reset and scan
enable nets. The revision's tree leaves that leaf room for the flop
(section 9.4), and ``make lp2-eco-leaf-join`` fails where the flop is on
another leaf. In the scan chain it follows ``ctrl_q`` in
chain 1, which grows from 621 to 622 flops. Every other sink, buffer and
place of the clock tree stays.

The rule lengthens the damping loop. The ECO revision lost 1.61 ns of it
against the base (2.118 ns to 0.507 ns on sign-off's parasitics), so the
plan estimated the second revision's 2.702 ns to fall to about 1.1 ns.
With the added cells at the sizes that synthesis gave them, it fell to
0.695 ns, 2.007 ns less, because the cell that forms the rule's decision,
an ``sg13g2_a21oi_1``, drives the compare unit's select about 260 um away
(0.76 ns), and the select of ``accept`` drives the decision's fanout
through an ``sg13g2_inv_1`` where the revision had an ``sg13g2_inv_4``
(0.38 ns against 0.13 ns). The change stage therefore sizes its own cells
on the loop, with base cells locked (run record 30). The decision becomes
an ``sg13g2_a21oi_2`` (0.42 ns) and the inverter an ``sg13g2_inv_4``
(0.16 ns), and the loop kept 1.271 ns, 1.431 ns less than the revision,
with the same 166 changed cells. On the layout of release 1.10 the loop
keeps 1.955 ns against the revision's 3.038 ns (run record 40). The bar of an ECO revision, a loop that
is not negative at the slow corner, is met. The 1.7 ns of section 17.1 is
the room that the second revision keeps for this change, and it does not
bind the ECO itself. On sign-off's parasitics the compare path into
``u_convert.less1_q`` keeps 0.983 ns against 1.807 ns before the change,
since the new select lengthens the base compare's path, and the damping
unit's clock-gate enables keep 2.939 ns against 4.414 ns.

18. Area-recovered base
=======================

18.1 Revision and targets
-------------------------

``talca_ve_ar`` is the base revision on a narrower die. Its RTL,
function, clocks, modes, ports and pin order are the base's, and it is
laid out from the base's netlist. The receiver front end and the host
subsystem fix the strip's height from either side, so the die keeps the
base's 1,054.62 um and gives width back to the chip. Its limits are the
base's with the die at most 2,793,400 um2, 15% below the base's
3,286,365 um2, which is a width of at most 2,648.7 um.

The outline rules of section 9.1, a strip three times as wide as tall
sized for 54% utilization, set the base's size at RTL freeze. The
revision replaces them with its die limit at the base's height, which
gives a core of 2.55 to 1 at 63.4% utilization, as section 16.5 replaced
them for the long-range derivative.

The damping loop is the revision's own target. The base keeps +2.118 ns
on sign-off's parasitics, and the improvement rule's ECO cost it
1.61 ns, so an area-recovered base that keeps at least +1.7 ns can take
the rule later by the same ECO.

18.2 Outline
------------

The core keeps the base's height and margins, and its width is the
widest whole number of sites whose die stays within the limit. The
figures below use the cell area of the base's synthesis (section 9.1,
rebuilt at release 1.6).

=========================================  ====================
Item                                       Value
=========================================  ====================
Standard-cell area at synthesis            518,878 um2
SRAM area, 8 x 784.48 x 191.34 um          1,200,819 um2
Core height, the base's                    1,031.94 um
Core width, 5,476 sites of 0.48 um         2,628.48 um
Die, with the base's margins               2,648.64 x 1,054.62 um
Die area                                   2,793,309 um2, 15.0% below
                                           the base's
Utilization at the floorplan               63.4% (base 53.8%)
=========================================  ====================

Utilization is counted as in section 9.1, cells and SRAMs over the core.
Rows cover 1,335,199 um2 of the core once the SRAMs and their halos are
cut out, which holds 519,000 um2 of cells at synthesis and 644,749 um2
after layout (the base's layout ends at 634,630 um2), an average row
density of 48% against the base's 35% (run record 33).

18.3 SRAMs and lanes
--------------------

The SRAMs keep the base's arrangement: upright lanes, lanes 0 and 1 at
the west end and lanes 2 and 3 at the east end, set A and set B of a
lane mirrored so that both pin edges face the lane channel with bit 0 at
the same end, a 10 um halo, centred vertically. Laid flat, four SRAMs
need 3,138 um of width, more than the core, and a lying pair per lane
would leave no band for the gate sums. Only the widths between the SRAMs
change. Three arrangements were tried at placement and global route and
one was refined for the power grid (run record 32).

==========================  ============  ============  ============  ============
Width                       Trial A       Trial B       Trial C       Chosen
==========================  ============  ============  ============  ============
Lane channel                110 um        70 um         70 um         70 um
                            (base)
Gap between lanes           30 um (base)  20 um         20 um         35 um
SRAMs                       centred       centred       30 um north   centred
Centre column               597.76 um     777.76 um     777.76 um     747.76 um
                            (base
                            1,065.28)
==========================  ============  ============  ============  ============

Every width the SRAMs leave goes either to the channels or to the centre
column. The centre column holds the fit engine, the front end and the
multipliers, about 376,000 um2 of cells in the base, and it is the part
that a narrower die squeezes hardest, so the chosen arrangement gives it
the width and narrows the channels. A lane channel then keeps 50 um of
rows between the halos, 39,000 um2, and the lane's registers, set select
and their repair cells fill it to 61% to 64% after layout, against 30% to
47% in the base (run record 33).

The lane gap is set by the TopMetal1 grid (section 18.7). A channel with
50 um of rows holds a strap of each net only where the 75 um pitch falls
right. At a 20 um gap, lane 1's channel held only a VSS strap and lane 2's
only a VDD strap, the grid generator added a strap of the other net in
each, and the end of one stacked two TopVia1 arrays into a cut of the
wrong size (design review, DR-91). At 35 um every channel holds a VDD and
a VSS strap, at the cost of 30 um of the centre column.

18.4 Channels and bands
-----------------------

The SRAMs block Metal1 to Metal4 but not Metal5, so a wire between a lane
and the centre column runs through the lane channel and a band or, on
Metal5, straight over the SRAMs. Tracks follow the cell grid, 0.48 um for
vertical layers (Metal2, Metal4) and 0.42 um for horizontal ones (Metal3,
Metal5). Global routing holds back 65% of Metal2, 50% of Metal3 and 15%
of Metal4 and Metal5, and the Metal5 straps (section 9.3) take a further
11% of Metal5. Each channel's two TopMetal1 straps carry a supply stack
from Metal1 at every other rail, which blocks about 26 vertical tracks
per layer under them. The table below sets the plan's bus counts and the
tracks against the nets that cross each cut in the routed layout of run
record 33.

=========================  ==================  ==================  ===============
Cut                        Buses of the plan   Tracks, raw and     Routed nets
                                               usable              (base)
=========================  ==================  ==================  ===============
Along a lane channel,      105 into the lane   119 + 119 raw net   105, 137, 198
at mid height              (four 20-bit sums,  of the stacks;      and 111 in
                           valids, gate,       42 + 101 = 143      lanes 0 to 3
                           write only, set,    usable
                           read address and
                           enable), 64 read
                           data out
North band at the          gate sums of lanes  292 + 292 raw;      97 (70)
column's east edge         2 and 3, 184        146 + 221 usable
South band at the          read data and       297 + 297 raw;      393 (60)
column's east edge         controls of lanes   148 + 225 usable
                           2 and 3, 154, and
                           32 pins east of
                           the column
Over lane 2's set A SRAM,  none planned        1,867 raw           452, on Metal5
Metal5
=========================  ==================  ==================  ===============

The shared buses (the read address, gate, write-only and set lines) are
one net for all lanes, so the bus counts are an upper bound. The gate
sums take Metal5 over the SRAMs more than the north band, which carries
fewer nets than planned. The south band carries more than twice the plan
at the column's east edge, because about 1,650 cells of the program ROM's
decoder, padded as in section 9.2, spill from the column into the band
under lanes 2 and 3 (DR-92). Global routing ends with 9,453 tracks over
its adjusted capacity against the base's 2,043, none short of real
tracks, and detailed routing finishes without a violation. The ROM's
paths are the revision's worst, +0.144 ns at sign-off against the base's
+0.484 ns.

18.5 Units and pins
-------------------

The pins keep the base's order, edges and spacing. Each pin keeps its
offset from the middle of the centre column as the floorplan places it,
1,323.99 um against the base's 1,557.75 um, so every pin moves west by
233.76 um, a whole number of sites, as the long-range derivative's pins
moved east (section 16.5). The 22 sample pins on the north edge then lie
from 891.36 um to 1,376.16 um, two of them (``smp_valid``, ``smp_sos``)
over lane 1's set B SRAM, at most 59 um west of the column. The 169 pins
of the south edge lie from 802.56 um to 1,846.56 um: 54 under lane 1, at
most 148 um west of the column, and 32 under lane 2, at most 149 um east
of it. The pitch is the base's, at least 2.40 um. The front end and
multipliers sit in the north of the column under the sample pins, and
the fit engine, csr, result FIFO and bridge in the south, above their
pins, as in the base.

18.6 Damping region and loop
----------------------------

The damping region keeps the base's rule (section 9.2): the damping
unit, the multiply-add's operand registers and the logic between them in
one exclusive region of 341.28 x 177.66 um in the south half of the
centre column, at 55% utilization, which leaves about 27,000 um2 free in
it for the improvement rule. The loop runs inside the region, so a denser
die around it changes only its clock arrival and the region's place. The
plan estimated the base's +2.118 ns less up to 0.3 ns for a denser
column, and repair keeps 2.0 ns on the loop in the flow, as in the
low-power revisions. The loop keeps +2.662 ns on sign-off's parasitics
(run record 33).

18.7 Power grid
---------------

The grid is the base's (section 9.3) across the narrower die: Metal5
straps every 37.8 um, TopMetal1 pairs every 75 um, and the Metal5 straps
over the SRAMs' supply bars. The die has 35 TopMetal1 pairs against the
base's 41.5 for about the same current, so each pair carries about 19%
more. The static drop per rail was estimated near the base's 0.044%, far
within the 3% limit, and sign-off measures 0.038% (0.45 mV, run record
33).

18.8 Clock tree
---------------

Each clock keeps its own tree with a fanout of at most 8 and a skew
target of 0.15 ns, and the SRAM clocks keep their lead of about 1.0 ns
(section 9.4). The end lanes lie about 1,100 um from the middle of the
centre column against the base's 1,300 um, so the tree's insertion delay
to the SRAMs was expected to be no longer than the base's. A denser
column spreads the register arrivals more. Sign-off measures a skew of
0.262 ns and an insertion delay of 2.19 ns on ``clk`` at the slow corner,
against the base's 0.212 ns and 1.91 ns, so the insertion delay is longer
than the plan expected. The least SRAM clock lead is 1.12 ns against the
base's 0.74 ns (run record 33). In release 1.10 the sink moved off
``ctrl_q``'s leaf (section 19.3) gets its clock 0.25 ns ahead of every
other ``clk`` register, and the skew is 0.540 ns (DR-113, run record 40).

The routed layout holds 3.431 m of wire against the base's 2.851 m. Of
the 0.58 m more, 0.465 m is on the nets of the program ROM's decoder and
the sequencer, 0.422 m of it east of the centre column, where the decoder
spills into the south band under lanes 2 and 3 (section 18.4). The clock
trees' wire grows by 0.013 m only. The longer insertion delay follows
the tree's two more levels (12 to 14 against 10 to 12), and the 0.51 mW
more clock power its 9% more cells and 8% more wire (run record 36).

18.9 Density and repair room
----------------------------

Global placement aims at the base's density of 62%. The centre column
holds the fit engine and front end more tightly than the base's, and
cells that do not fit spill into the bands and the channels. Repair,
hold and clock-tree cells added about 5,000 cells and 116,000 um2 to the
base after synthesis, and they go where their paths lie, mostly in the
centre column and the bands. The average row density after layout of 48%
leaves room for them, and ``make ar-areas`` reports the density of each
region beside the base's.

18.10 Flow settings
-------------------

The revision takes the base's flow with ``flow/settings_ar.tcl``. The
settings that cost area in the base are kept, because the die's limit is
met without them: the program ROM's five free sites on each side of its
cells (section 9.2), the damping region at 55%, repair to a slew and
capacitance margin of 10%, and hold repair to 0.1 ns. The revision
changes the following:

* The core is 2,628.48 x 1,031.94 um, with a lane channel of 70 um and a
  gap of 35 um (section 18.3).
* The base's pins are replayed 233.76 um west (section 18.5).
* Repair keeps 2.0 ns on the damping loop, where the base kept 1.0 ns.
* Scan shift hold is repaired in both modes after global routing, ahead
  of detailed routing, and checked again after the timing ECO, as in the
  second low-power revision (section 17.6).

19. Improvement rule on the area-recovered base
===============================================

19.1 Revision and targets
-------------------------

``talca_ve_ar_eco`` is the area-recovered base with the improvement rule
of section 12, made as a functional ECO on the routed database of
``talca_ve_ar`` as released. The area-recovered base takes the base's
RTL and netlist, so its ECO takes the ECO revision's RTL, netlist,
testbench, model and cases unchanged, and behaves cycle for cycle as the
ECO revision at every port. It keeps the area-recovered base's limits
(section 18.1), and its damping loop must not be negative at the slow
corner on sign-off's parasitics, the bar of an ECO revision.

The area-recovered base keeps +2.662 ns on the loop, and the base's
change cost the base's loop 1.61 ns, so the rule at the sizes that
synthesis gives was estimated to leave about +1.05 ns. The change sizes
its own cells on the loop from the start (section 17.7), so its target
is a loop of at least +1.05 ns after sizing on sign-off's parasitics.

19.2 Where the change lands
---------------------------

The change touches four places, read from the revision's routed database
(run record 33's layout). Their density before the change is given by
``make ar-eco-places``, cell area over the window's area with fill and
SRAMs left out, so windows that hold halos or unrowed strips read low.

=======================  =============================  ====================
Place                    What the rule adds there       Before the change
=======================  =============================  ====================
Damping region           the rule's carry-save layer    55.4%
(1,153.44 to 1,494.72    and prefix tree, the select
by 181.44 to 359.10 um)  of ``accept``
Compare select, west of  the select in front of         63.9%
the region (1,060 to     ``u_convert.less1_q`` and
1,153.44 by 290 to       the rule's decision into it
360 um)
``CTRL`` in the south    ``improve_q``, its read data   50.9%
band under lane 1 (500   and write enable
to 860 by 0 to 136 um)
Program ROM field bit    the changed bit of word 638    39.6%
in the south band under  (``cmp.rule``) into
lane 3 (2,300 to 2,400   ``fields_q[0]``
by 40 to 100 um)
=======================  =============================  ====================

The damping region leaves about 27,000 um2 free (section 18.6), more than
the base's change needed, so the rule's compare fits in the region as in
the base. The compare select lies in the centre column next to the
region, where the column is densest, and takes only a few gates. The
program ROM's decoder spilled from the column into the south band under
lanes 2 and 3 (section 18.4), so the changed bit's cone lies about
660 um east of the column, among the band's crowded routes. One bit of
one word changes the decode of that field by a few gates, and its nets
are routed again by the router's incremental passes, so the band's
overflow is not expected to bind them. The change is judged on routed
figures in any case: no DRC, antenna or wiring fault after the change.

New cells are placed at their connections and legalized with every
cell of the revision locked, so no cell of the revision moves, and the
change stage fails if one does. The
ECO revision's change added 241 cells, and the second low-power ECO's
162, so the plan counts 150 to 250 changed cells against the limit of
300.

19.3 New register
-----------------

``improve_q`` joins the clock leaf of ``ctrl_q``, which the revision's
tree leaves at least one pin below the fanout limit of 8 (section 9.4).
In the revision of release 1.10 the tree builder filled that leaf,
``clknet_leaf_63_clk``, to 8 pins, so the clock tree stage moved
``u_frontend.gate_index[4]`` to ``clknet_leaf_10_clk``, the nearest leaf
buffer with room, 167.6 um from the flop, which also clocks a clock gate
(DR-113). The leaf keeps 7 pins, and the new flop makes 8. The change stage stops where the leaf is full, and
``make ar-eco-leaf-join`` fails where the flop is on another leaf. In the
scan chain the flop follows ``ctrl_q`` in chain 1, which grows from 670
to 671 flops. Every other sink, buffer and place of the clock tree stays.

Where the netlist change puts a new cell near its connections, the flop
would land towards the damping region that reads it and lengthen the
frozen leaf's wire under its other sinks. The change stage therefore
puts ``improve_q`` beside ``ctrl_q`` before it is legalized (3.78 um
away in release 1.10), and the leaf's other sinks must not arrive more
than 10 ps later than in the revision at the slow corner: ``make
ar-eco-leaf`` fails past that bound. The flop's own paths have more than
2 ns to spare, so the longer wire from it to the damping region costs
nothing.

``improve_q`` takes its reset and scan enable from ``ctrl_q``'s nets,
which drive 6 and 7 pins in the revision of release 1.10, so the flop
takes neither past the fanout limit of 8. The change stage buffers any
net that a new pin takes past the limit, with the revision's cells
locked, and in release 1.10 it found none. The reset's removal and
recovery are timed by sign-off in both modes.

Its hold is timed in both modes by the change stage and by the routed
shift-hold stage after it (section 18.10), and sign-off times the leaf's
skew and slew with the rest of the tree. ``CTRL`` bit 1 reads 1 from a
core reset until software first writes ``CTRL``, as in the ECO revision
(section 12.4), and software writes ``CTRL`` by read-modify-write.

19.4 Frozen layout and checks
-----------------------------

The outline, ports, pins, pin order and clock tree are held against the
revision's routed DEF by sign-off's frozen check, with ``improve_q`` the
one named exception. The SRAMs keep their masters, places and
orientations, which the ECO cell count checks (``make ar-eco-cells``). At
most 300 cells may be added, moved or resized. The routed netlist is
proven equal to the ECO revision's RTL in full, and the scan shift,
four-state, unreset and measurement scripts run on the layout as on the
other ECOs.

19.5 Damping loop
-----------------

The rule's compare and selects lie on the damping loop, and the netlist
change places each new cell near its connections without regard to the
loop. The first run of the change stage left an added
``sg13g2_a22oi_1``, a cell the kit offers in one size only, driving the
loop's next gate 97 um away and the compare select 170 um west, and the
loop kept +0.905 ns on sign-off's parasitics after the sizing of section
17.7 (DR-102). The change stage therefore works the loop in three steps,
with every cell of the revision locked:

* Each added cell on the loop's worst path is moved to the middle of its
  pins and legalized, and the move is kept only where the loop's slack
  on placed wires rises.
* An added cell on the loop that also drives pins off the loop gets a
  buffer beside it for those pins, kept on the same terms and only where
  the worst setup slack does not fall.
* After routing, the added cells on the loop are sized as in section
  17.7.

The buffers and resized cells are added cells, so they count once
against the limit of 300. On the layout of release 1.10 the change keeps
+1.531 ns on the loop at sign-off, 1.212 ns less than the revision's
+2.743 ns (run record 40), and ``make ar-eco-measure`` fails below the
target of 1.05 ns. The compare path into ``u_convert.less1_q`` keeps
0.961 ns against 1.248 ns, and the damping unit's clock-gate enables
3.298 ns against 4.091 ns.

19.6 Result
-----------

On the layout of release 1.10 the change adds 178 cells and removes one,
178 changed cells, and moves no cell of the revision. Setup keeps
+0.384 ns at the slow corner against the revision's +0.393 ns, hold
+0.054 ns at the fast corner in shift mode, as in the revision, and the
IR drop stays at 0.045%. The other sinks of ``ctrl_q``'s leaf get their
clock 4.7 to 5.1 ps later at the slow corner, inside the bound of
section 19.3 (DR-103). The abstract is the revision's byte for byte (run
record 40).
