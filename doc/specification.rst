.. ===========================================================================
.. specification.rst    Datasheet of the dsic canceller block
.. ===========================================================================

=======================================================
dsic: Receive-Chain Digital Self-Interference Canceller
=======================================================

1 Function
==========

The dsic block removes, for one receive chain of a four-stream full-duplex
Wi-Fi access point, the transmit leakage that the analog canceller leaves in
the received samples. It forms a nonlinear estimate of the leakage from the
transmit samples and subtracts it from each received sample. The estimate is a
parallel Hammerstein filter over the basis orders x, \|x\|^2 x and \|x\|^4 x.
The three orders are decorrelated by a lower-triangular 3x3 transform with a
unit diagonal, as in section III-A of *Adaptive Nonlinear Digital
Self-interference Cancellation for Mobile Inband Full-Duplex Radio: Algorithms
and RF Measurements*. Coefficients are solved from a 256-sample training
window by a fixed-point Cholesky solver and then tracked by a delayed LMS on
the decorrelated basis, after section III-B of the same paper.

The block is one flat level, ``dsic``, clocked by ``clk_core`` at 1.0625 GHz
(941 ps), or 1.2 GHz (833 ps) in the faster grade of section 13, and
``clk_reg`` at 250 MHz. Its size parameter ``LINEAR_TAPS`` (T)
is accepted from 24 to 36, and its default is 24, the value that comes
nearest the block's cell estimate. Figures of this document that depend on T
are given for T = 24 unless a column says otherwise.

1.1 Derived sizes
-----------------

The main sizes follow from T as the table shows.

=================================  ====================  ==========  ==========
Quantity                           Formula               T = 24      T = 32
=================================  ====================  ==========  ==========
Coefficients N                     T + 16                40          48
Sample period S (cycles)           ceil(N / 4)           10          12
Sample rate at S spacing           1062.5 / S MS/s       106.3       88.5
Gram entries                       N (N + 1) / 2 + N     860         1,224
Gram window samples                257 - T               233         225
LMS error delay L (samples)        6                     6           6
Estimate queue depth               6                     6           6
Estimate latency QLAT (cycles)     3 S - 3               27          33
Retrain wait W (samples)           6,400                 6,400       6,400
=================================  ====================  ==========  ==========

2 Number formats
================

2.1 Samples and coefficients
----------------------------

All values are two's complement integers. A complex value is a pair of equal
width parts, the real part (I) in the upper half of every port or memory word.
The formats are listed in the table below.

==========================  ======================  ============================
Value                       Width per part          Meaning
==========================  ======================  ============================
Transmit sample x           12                      tx_data {I[11:0], Q[11:0]}
Received sample y           14                      rx_data {I[13:0], Q[13:0]}
Cancelled sample            14                      can_data {I[13:0], Q[13:0]}
Basis word psi, phi         12                      integer units of x
Transform entry t           16                      13 fractional bits
Coefficient word w          23                      20 fractional bits
Lane coefficient c          14                      11 fractional bits
Lane accumulator            32                      11 fractional bits
Gram and correlation entry  32                      integer, scaled by 1/4
Cholesky factor L, z        32                      15 fractional bits
==========================  ======================  ============================

2.2 Rounding and saturation
---------------------------

Every rounding in the block is round half to even of an exact integer. For an
integer v and a shift s >= 1, rhte(v, s) is the integer nearest to v / 2^s,
and the even one of the two nearest where v / 2^s lies exactly halfway.
rhte(v, 0) is v. The rounding is symmetric, so rhte(-v, s) = -rhte(v, s).
sat_n(v) clips v to the range of an n-bit signed integer, -2^(n-1) to
2^(n-1) - 1. A complex operation applies both to each part. Products and
sums are exact before the rounding that follows them, so the order in which
hardware accumulates does not change a result.

The complex product is (a + jb)(c + jd) = (ac - bd) + j(ad + bc), and the
conjugate of (c + jd) is (c - jd).

3 Real-time path
================

3.1 Sample streams
------------------

Transmit and received samples arrive as single-cycle pulses of tx_valid and
rx_valid. There is no back-pressure. A pulse is accepted when it comes at
least S cycles after the last accepted pulse of its stream. A pulse that comes
sooner is dropped and sets a sticky overrun bit (TX_OVERRUN or RX_OVERRUN).
The first pulse of each stream after reset is accepted.

While CTRL.ENABLE is 0 every accepted received sample is passed to can_data
unchanged. Pulses are checked for spacing and can set the overrun bits while
CTRL.ENABLE is 0, but they are not numbered or written. A 0 to 1 write of
CTRL.ENABLE starts sample numbering. The first transmit pulse after it is
transmit sample 0, and a pulse sampled at the edge that serves the write
counts as before it. The first received pulse sampled at the edge of transmit
sample 0 or later is received sample 0. A received pulse that comes after the
write but before transmit sample 0 is treated as while CTRL.ENABLE is 0: it is
passed unchanged, is not numbered and sets no LATE. Both numbers advance on
every pulse, dropped ones included. At the write the tap line is cleared, the
delay D is taken from DELAY, the estimate queue is emptied and three zero
estimates, for received samples 0, 1 and 2, are queued. Estimates still
being built when CTRL.ENABLE is cleared, or at the 0 to 1 write, are
discarded: they are not queued and set no QUEUE_OVERFLOW.

The write comes from the asynchronous register port, so software cannot place
it within the sample period. Numbering the received stream from transmit
sample 0 makes the pairing of the two streams the same for every phase of the
write. Had both streams been numbered from the write, a write between a
transmit sample and its received sample would pair every received sample with
the transmit sample after its own, and every estimate would come late.

The baseband must deliver transmit sample m no later than received sample m
and no more than three samples earlier. Precisely, received sample m must be
sampled no earlier than transmit sample m and no later than S - 1 cycles
after transmit sample m + 3. The block's outputs are defined for any order,
and sections 3.5 and 3.6 give the outcome outside this window.

3.2 Reference alignment
-----------------------

Accepted transmit sample m is written into the delay memory at address
m mod 256, as {7'b0, mark, x[23:0]} where mark is 1 when the sample carried an
armed tx_train (section 5.1). At the same time the reference x[m + 3 - D] is
read back. An index below 0 reads as zero with mark 0. A dropped transmit
sample is not written, so a later reference to it reads that address's
previous content, which is zero after reset. The reference read with
transmit sample m starts estimate e = m + 3.

3.3 Basis generation
--------------------

For each reference x = (xi, xq) the basis generator forms the raw basis:

* m2 = xi^2 + xq^2
* m4 = rhte(m2 * m2, 22)
* psi1 = x
* psi3 = sat12(rhte(m2 * x, 22))
* psi5 = sat12(rhte(m4 * x, 22))

and then applies the active transform (t21, t31, t32) to give the
decorrelated basis:

* phi1 = psi1
* phi3 = sat12(psi3 + rhte(t21 * psi1, 13))
* phi5 = sat12(psi5 + rhte(t31 * psi1 + t32 * psi3, 13))

The transform is zero after reset, so phi equals psi until the first commit.

3.4 Tap line and coefficient order
----------------------------------

Coefficient k is mapped to a basis order and a delay as below. The regressor
of estimate e is u_k(e) = phi_order(k)(x[e - D - delay(k)]).

===================  ==========  ================
Index k              Order       Delay
===================  ==========  ================
0 to T - 1           phi1        k
T to T + 7           phi3        k - T
T + 8 to T + 15      phi5        k - T - 8
===================  ==========  ================

The tap line holds these words in flops and shifts once per started
estimate. After a dropped transmit pulse the line therefore lacks that
pulse's reference: until it has shifted through, tap k of an estimate holds
the reference of the k-th estimate started before it, while the pairing of
estimates with received samples by number is kept. Each order's line has
L = 6 extension words beyond its last tap for the LMS regressor
(section 3.7).

Coefficient k is held by lane k mod 4 in slot k div 4, at bank address
16 p + (k div 4) of page p. Slots k >= N read as a zero coefficient and a zero
basis word. A bank word is {I[22:0], Q[22:0]}.

3.5 Estimate
------------

Each lane uses the rounded upper bits of its coefficients:
c = sat14(rhte(w, 9)). The estimate is::

    acc(e) = sum over k < N of c_k * u_k(e)            (exact, 32 bits)
    est(e) = rhte(acc(e), 11)

The sum never exceeds 32 bits (48 products of at most 2^25 per part). Estimate
e is queued exactly QLAT = 3 S - 3 cycles after the edge that samples
transmit sample e - 3, tagged with e. A push onto a full queue (six entries)
drops the new estimate and sets QUEUE_OVERFLOW.

3.6 Receive path
----------------

Received sample r, sampled at an edge, is matched with the queue at that
edge, after any push at the same edge. Entries older than r are discarded.
When the head is estimate r the output is::

    can(r) = sat14(y(r) - est(r))

and the entry is removed. When the head is newer than r, or the queue is
empty, y(r) is passed unchanged and LATE is set. can_valid rises exactly
three cycles after the edge that samples rx_valid, so the receive latency is
3 cycles. can_data keeps its value between pulses. A dropped received sample
gives no output.

3.7 LMS tracking
----------------

LMS is a delayed LMS on the MAC schedule. During estimate e it updates the
coefficients of lane e mod 4, when CTRL.LMS_EN is 1, outside the pause of
section 5.4, and when the error of received sample e - 6 is valid. That error
is err = can(e - 6), and it is valid only when that sample was cancelled with
its own estimate and was sampled no later than S cycles after the edge that
samples transmit sample e - 3. Each coefficient k of the lane becomes::

    w_k = sat23(w_k + rhte(err * conj(u_k(e - 6)), STEP.order(k)))

u_k(e - 6) is the word six places beyond tap k in its line, so after a
dropped transmit pulse it is counted in started estimates, as the tap words
are.

The estimate e itself uses the coefficients from before this update, and
estimate e + 1 uses the updated ones. Every coefficient is updated once every
four samples. The shift of each order (STEP.S1, STEP.S3, STEP.S5) is a
power-of-two step size, 0 to 31. CTRL.LMS_EN and STEP are the values held
before the edge that samples transmit sample e - 3. A write that clears
CTRL.ENABLE cancels the update of every estimate whose transmit sample e - 3
was sampled at most S cycles before the edge that serves the write.

4 Training window and solver
============================

4.1 Capture
-----------

A retrain is armed by a write of RETRAIN.ARM and starts at the next accepted
transmit sample m0 with tx_train high, while CTRL.ENABLE is 1. The window
holds the references x[m0 + n] and the received samples y(m0 + D + n) for
n = 0 to 255, paired by number. The capture starts when the marked reference
leaves the delay memory (estimate e0 = m0 + D). Only the mark read by
estimate e0 counts. A mark that an abandoned retrain left in the delay
memory, read by an earlier estimate, starts nothing. The capture memory holds, per
window sample, the raw basis psi1, psi3 and psi5 and the received sample.

The retrain fails with cause CAPTURE when a transmit sample m0 to m0 + 255,
the transmit sample that would start an estimate e0 to e0 + 255, or a
received sample e0 to e0 + 255 is dropped. The failure is reported at the
commit point. A window that is still incomplete there fails with cause
TIMEOUT. The diagonal load is taken when the window is complete.

4.2 Order covariance and transform
----------------------------------

Six sums over the 256 window samples give the order covariance, with
a, b in (1, 3, 5) and a >= b::

    C_ab = sat32(rhte(sum over n of psi_a[n] * conj(psi_b[n]), 2))

The 3x3 Cholesky of section 4.5 is run on C (rows 1, 3, 5 as indices 0, 1,
2), without diagonal load. The transform follows from its factor::

    t21 = sat16(-rhte(L_10 * r_0, 33 + k_0))
    t32 = sat16(-rhte(L_21 * r_1, 33 + k_1))
    t31 = sat16(-rhte(L_20 * r_0, 33 + k_0) + rhte(t21 * t32, 13))

A pivot that is not positive, in any of the three columns, fails the
retrain with cause PIVOT. Note that psi5 rounds to zero for a transmit window
below about -21 dBFS, so a retrain must use a preamble above that level.

4.3 Decorrelation
-----------------

Every window sample's raw basis is transformed with the new transform by the
formulas of section 3.3, giving phi[n] for n = 0 to 255.

4.4 Gram matrix and cross-correlation
-------------------------------------

The sums run over the window samples whose whole tap history lies inside the
window (covariance method), n = T - 1 to 255, with u_k[n] =
phi_order(k)[n - delay(k)]. For i >= j::

    g_ij = sat32(rhte(sum over n of conj(u_i[n]) * u_j[n], 2))
    c_i  = sat32(rhte(sum over n of conj(u_i[n]) * y[n], 2))

The sums are kept exact (at least 35 bits per part). The diagonal load is then
added to every diagonal entry, g_ii = min(g_ii + DLOAD, 2^31 - 1). The
diagonal entries are real.

4.5 Cholesky with reciprocal square root
----------------------------------------

The factor L (lower, g = L L^H) is found column by column. For column j::

    d_j = g_jj * 2^30 - sum over k < j of |L_jk|^2
    fail when d_j <= 0
    (r_j, k_j) = rsqrt(d_j)
    for every i > j:
        a_ij = g_ij * 2^30 - sum over k < j of L_ik * conj(L_jk)
        L_ij = sat32(rhte(a_ij * r_j, 46 + k_j))

The sums are exact, so an implementation may accumulate in any order. The
reciprocal square root of a positive integer d is a mantissa r and a shift k:

* b is the bit length of d, and k = floor((b - 31) / 2), from -15 to 15.
* m = floor(d / 4^k) for k > 0, and m = d * 4^(-k) otherwise, so that
  2^30 <= m < 2^32.
* r is the integer nearest to 2^46 / sqrt(m), from 2^30 to 2^31. No tie
  occurs.

So 1 / sqrt(d) is close to r * 2^-(46 + k). The diagonal place of column j
keeps r_j and k_j in place of L_jj, which is never needed.

4.6 Substitution
----------------

Forward substitution gives z (15 fractional bits) and back substitution the
coefficients w (20 fractional bits)::

    z_i = sat32(rhte((c_i * 2^30 - sum over k < i of L_ik * z_k) * r_i, 46 + k_i))
    w_i = sat23(rhte((z_i * 2^20 - sum over k > i of conj(L_ki) * w_k) * r_i, 46 + k_i))

with i rising for z and falling for w. The N words w are written to the idle
page of the coefficient banks.

4.7 Cycle budget
----------------

The retrain counts from the edge that samples the marked transmit sample to
the commit. The capture takes D + 256 samples (at most 5,110 cycles at
T = 24 and D = 255). The compute after it is listed below by phase for a
window without drops, as the training path's unit bench measures it on the
design's RTL (section 12), with the limit. Dropped columns skip their roots,
so a retrain with drops takes fewer cycles.

=========================  ===========  ===========  ===========
Phase                      T = 24       T = 32       T = 36
=========================  ===========  ===========  ===========
Order covariance           794          794          794
3x3 transform              254          254          254
Decorrelation and Gram     23,837       28,477       30,845
NxN solve and write        22,331       36,236       45,005
Compute after capture      47,216       65,761       76,898
Limit (W - 6) S            63,940       76,728       83,122
=========================  ===========  ===========  ===========

The new transform takes effect 1,360 cycles after the window is complete
whatever the length of the first two phases (section 12.8). Release 1.1
took 45,574, 60,962 and 69,896 cycles. At T = 32 and 36 revision 2's solve
ends later, which moves the point at which a stream far outside the arrival
rule of section 3.1 meets a solver still running at ec.

The solver's work after the capture must end within (W - 6) S cycles at
every T from 24 to 36, because the last window sample can arrive up to six
samples after its reference. The wait for the commit sample fills the rest.
At S-cycle spacing and D = 255 the retrain takes (D + 253 + W) S cycles:
69,080 at T = 24, 82,896 at T = 32 and 89,804 at T = 36, all below the limit
of 100,000. At T = 36 this is above the plan's own ceiling of 85,000.

5 Retrain control
=================

5.1 Arming and start
--------------------

RETRAIN.ARM sets ARMED while no retrain is busy. A write of ARM while BUSY is
1 is acknowledged and has no effect. The first accepted transmit sample with
tx_train high while ARMED and CTRL.ENABLE are 1 is written to the delay memory
with mark 1, clears ARMED and sets BUSY. tx_train on a dropped sample, or while
not armed, is ignored.

5.2 Commit at a fixed sample
----------------------------

The commit is made at a fixed point of the sample stream, so that the output
does not depend on the solver's run time: the new transform and coefficients
take effect from the first estimate started whose number is at least
ec = e0 + 256 + W. The estimate ec - 1 is the last built with the old set.
At the commit the active page of every bank is switched, the transform
registers are loaded, and the sixteen nonlinear tap words (positions 0 to 7 of
the phi3 and phi5 lines) are replaced by the words formed with the new
transform from the same references. DONE is set and BUSY cleared.

The basis generator forms the words of positions 1 to 7 under the new
transform for each estimate that starts after the transform is solved, which
is about 1,360 cycles after the window is complete. Position 0 is formed by
estimate ec itself. The commit therefore also needs each of the seven
estimates started last before it to have started after the transform was
solved. Within the arrival rule of section 3.1 the transform is solved about
140 samples after the window and more than 6,000 samples before ec, and a pause
of both streams changes nothing because ec is counted in samples. Only a
transmit stream that runs thousands of samples ahead of the received stream
can break the condition. The retrain then fails with cause TIMEOUT, as one
whose solver is still running at ec does, and no words formed under the old
transform are committed. Where several causes apply, CAPTURE is reported
first, then TIMEOUT of a solver still running, then PIVOT, then TIMEOUT of
the shadow words.

When the retrain has failed, nothing is committed at ec, FAIL is set with its
cause and BUSY is cleared. Clearing CTRL.ENABLE abandons a retrain and clears
ARMED and BUSY without setting FAIL. A write of ENABLE = 0 while it is already
0 leaves ARMED as it is. A solver still running at ec fails with cause
TIMEOUT. FAIL_CAUSE keeps the last cause until the next retrain starts, which clears
it to 0.

5.3 Retrain time
----------------

RETRAIN_CYCLES holds the number of cycles from the edge that samples the
marked transmit sample to the edge that samples the transmit sample that
starts the commit point's estimate (transmit sample ec - 3 or the first
accepted one after it). It is written at the commit or the failure point.

5.4 LMS pause
-------------

No LMS update is made during estimates e with e0 <= e < ec + 6. From ec + 6
on, the error comes from an estimate built with the new set. The pause is the
same when the retrain fails: LMS resumes at estimate ec + 6 on the old set.
A pivot failure is found long before ec, but it ends the pause only there, so
that the output does not depend on the solver's run time. Clearing
CTRL.ENABLE ends the pause with the retrain.

6 Registers
===========

The register map, the port protocol and every order of events at the ports
are given in the interface document (*dsic Interface*). All configuration and
status registers are in the clk_core domain.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The two clocks are asynchronous in functional operation. In shift and
capture the tester drives both at 10 ns in one phase, so the crossing paths
are timed for hold there (*dsic Integration Notes*, section 7.1). The
register bridge in the clk_reg domain
carries each request to the core by a four-phase level handshake through
two-flop synchronizers, with address, write flag and data held stable while
the request level is high (qualified crossing). The core's read data is held
stable while its acknowledge level is high.

============  ==========  =========================================
Clock         Period      Domain
============  ==========  =========================================
clk_core      833 ps      datapath, training path, solver, registers
clk_reg       4.0 ns      register bridge
============  ==========  =========================================

From revision 3 the block is closed at 833 ps (1.2 GHz, section 13) and
serves the 1.0625 GHz grade at 941 ps with the same layout. Releases 1.0
to 2.0 were closed at 941 ps.

7.2 Resets
----------

Each reset input passes through its own two-flop synchronizer, which
scan_mode bypasses. Every flop has a synchronous reset or none.

A core reset alone (rst_core_n) returns every core register to its reset
value, empties the queue, stops any retrain and clears the sample numbers.
After it ends, the core writes zero into all 256 words of the delay memory and
all 32 words of every coefficient bank (256 cycles, STATUS.INIT is 1). No
sample is accepted and no register access is served during that time. The
core's read-data register has no reset, so an acknowledge already crossing
completes with the data read before the reset. The bridge sees the core reset
through its own synchronizer and blocks acknowledges from the first clk_reg
edge at which it shows. A request held across a core reset is served once
the initialization is over.

A register-port reset alone (rst_reg_n) returns the bridge to idle. A request
that reached the core before the reset took effect may complete in the core
without an acknowledge. The core serves a request in the cycle after it takes
it, whatever the request level does then, and drops its acknowledge once it
sees the request low. The acknowledge of a request cut by the reset therefore
shows at the bridge within three clk_reg cycles of the reset edge. After its
reset the bridge raises no request until it has sampled the core's
acknowledge low in four clk_reg cycles in a row. The bridge sees its own
reset two clk_reg edges late, through the synchronizer, so it also abandons
a request as soon as it samples reg_req low, which a master does only in a
register-port reset. It then gives no acknowledge and waits in the same way.
An acknowledge of a request cut by a reset is therefore never taken for the
next request, however short the reset. The core and its streams are not
affected.

7.3 Modes
---------

The modes are fixed by the specification's limits.

=========  ==========  ==========  ================================
Mode       clk_core    clk_reg     Case analysis
=========  ==========  ==========  ================================
func       833 ps      4.0 ns      scan_en = 0, scan_mode = 0
shift      10 ns       10 ns       scan_en = 1, scan_mode = 1
capture    10 ns       10 ns       scan_en = 0, scan_mode = 1
=========  ==========  ==========  ================================

7.4 Scan and clock gating
-------------------------

Every flop is a scan flop on one of eight chains, seven on clk_core and one on
clk_reg, except the spare flops of section 14.9, which serve no function
until a metal change stitches them in. No chain mixes clocks or ends on a synchronizer's first stage. The
ASAP7 scan flop has only an inverted output, so chain segments invert. The
scan ports stand in the RTL, scan_out tied low until the chains are stitched.

The training path (capture, order covariance, decorrelation, Gram) and the
solver each sit behind an integrated clock gate in a wrapper. Each gate is
enabled while its unit works, while the synchronized core reset is asserted
(so that its flops see the synchronous reset) and by scan_en. From revision 4
every memory clock pin and 40 register groups have gates of their own
(section 14.4), enabled by the memory's access or the group's load, the
register gates also by the core reset, and every gate by scan_en.

8 Memories
==========

All nine memories are platform macros behind one wrapper each. Read data
leaves the macro after the clock edge that takes the address and is
registered by the wrapper at the next edge, so a read takes two cycles.

================================  ==================  ===================
Instance                          Macro               Use
================================  ==================  ===================
u_ref_align.u_delay_ram           fakeram7_256x32     Transmit reference
u_lane[0..3].u_coef_bank          fakeregfile_32x46   Coefficients
u_train_capture.u_capture_ram     fakeram_256x128     Window samples
u_gram_engine.u_gram_ram[0..2]    fakeram_256x128     Gram and correlation
================================  ==================  ===================

The Gram memories hold two complex entries per word, each {I[31:0], Q[31:0]}:
1,224 entries at T = 32 and 1,430 at T = 36 against 1,536 places. The
Cholesky factor and z overwrite g and c in place.

9 Floorplan and power
=====================

The floorplan, the power grid and their derivation are given in the physical
design document (*dsic Physical Design*).

10 Units
========

10.1 Hierarchy
--------------

The top level instantiates the units below. The memory instance names are
fixed by the floorplan scripts.

==================  =================  ============================================
Instance            Module             Function
==================  =================  ============================================
u_reg_bridge        reg_bridge         clk_reg side of the register port
u_reg_file          reg_file           registers, core side of the handshake
u_ref_align         ref_align          stream acceptance, numbering, delay memory
u_basis_gen         basis_gen          raw basis, transform, shadow basis
u_tap_line          tap_line           tap words and LMS extension words
u_lane[0..3]        mac_lane           complex MAC and accumulator
u_lane[0..3]        coef_bank          coefficient bank wrapper (u_coef_bank)
u_rx_path           rx_path            lane sum, estimate queue, subtract, output
u_lms_update        lms_update         error queue and coefficient update
u_train_capture     train_capture      retrain control, window capture
u_gram_engine       gram_engine        order covariance, decorrelation, Gram
u_chol_solver       chol_solver        3x3 and NxN Cholesky, substitution
==================  =================  ============================================

Clock gates (clock_gate), synchronizers (sync_2ff), reset synchronizers
(reset_sync) and memories (sram_256x32, sram_256x128 and coef_bank) are
wrappers around the kit's cells and the platform's macros.

10.2 Training path boundary
---------------------------

The real-time path and the training path meet at the signals below, all in
the clk_core domain. Sample and estimate numbers are 16 bits and compared
modulo 2^16.

==================  ====  =====  =========================================================
Signal              From  Width  Meaning
==================  ====  =====  =========================================================
est_start           RT    1      pulse, estimate est_num starts (its reference is read)
est_num             RT    16     number e of the estimate
est_mark            RT    1      the estimate's reference carries the training mark
psi_valid           RT    1      pulse, raw basis of estimate psi_num is on psi_data
psi_num             RT    16     estimate number of psi_data
psi_data            RT    72     {psi1 I, Q, psi3 I, Q, psi5 I, Q}, 12 bits each
rxs_valid           RT    1      pulse, received sample rxs_num accepted
rxs_num             RT    16     received sample number
rxs_data            RT    28     received sample
train_start         RT    1      pulse, accepted tx_train while armed and enabled
arm                 RT    1      pulse, RETRAIN.ARM written
enable              RT    1      CTRL.ENABLE
delay               RT    8      DELAY; the value at the 0 to 1 write of ENABLE is the D in effect
dload               RT    31     DLOAD
active_page         RT    1      page the lanes read; the solver writes the other
armed, busy         TP    1      retrain state
done, fail          TP    1      pulses at the commit point
fail_cause          TP    2      1 PIVOT, 2 CAPTURE, 3 TIMEOUT
retrain_cycles      TP    32     cycles of the last retrain
lms_block           TP    1      one cycle after est_start: no LMS update for that estimate
commit              TP    1      one cycle after est_start: that estimate takes the new set
new_t_valid         TP    1      new transform available (level until the commit)
new_t21, t31, t32   TP    32     new transform, {I[15:0], Q[15:0]}
cw_valid            TP    1      coefficient write to the idle page
cw_lane             TP    2      lane
cw_addr             TP    5      bank address
cw_data             TP    46     coefficient word
==================  ====  =====  =========================================================

The real-time path applies a commit to the estimate whose est_start came one
cycle before it: the page switch, the transform registers and the shadow tap
words all take effect for that estimate.

10.3 Planned size
-----------------

Revision 4 at T = 24 has 49,668 synthesized and 55,100 placed standard
cells, with nine memories (run SO14), against revision 3's 53,761 and
58,102 (run SO12). The clock gates of revision 4 replace the enable
multiplexers of 40 register groups, which takes 4,093 cells out of the
netlist, and the layout adds 504 spare and tie cells (section 14.9). The
requirements estimate about 50,000 placed cells, and the block's limits set
a ceiling of 100,000. LINEAR_TAPS moves the count by about 1% over its
range, because it changes only the tap line, the LMS extension words and
the solver's loop bounds. Release 1.1 had 74,246 synthesized and 82,212
placed cells, and section 12 gives how the training path was brought from
about 41,000 to 20,439 of them in revision 2. Synthesis for 833 ps adds 866
cells to revision 2's netlist (section 13.3). The layout adds about 4,900
buffers for timing repair, hold, the ports, scan enable and the clock
trees.

The table gives the cells of each unit of section 10.1 in the synthesis and
layout of sign-off runs SO14 (revision 4) and SO12 (revision 3), as counted
by ``flow/unit_cells.py``. The placed columns count the final layout without
memories, taps and fillers, which is the placed-cell figure of sign-off.

=============================  ===========  =======  ===========  =======
Unit                           Rev 4 synth  placed   Rev 3 synth  placed
=============================  ===========  =======  ===========  =======
u_reg_bridge                           285      259          279      247
u_reg_file                             856      877          956      955
u_ref_align                            659      659          736      734
u_basis_gen                          5,621    5,593        6,764    6,712
u_tap_line                           3,900    3,907        5,515    5,491
u_lane[0..3].u_mac                   9,351    9,332        9,232    9,153
u_lane[0..3].u_coef_bank               663      836          568      765
u_rx_path                            2,267    2,271        3,091    3,090
u_lms_update                         4,547    4,532        5,222    5,192
u_train_capture                      1,542    1,564        1,537    1,548
u_gram_engine                        5,743    5,681        5,625    5,544
u_chol_solver                       14,086   13,912       14,089   13,906
Top-level glue                         148      136          147      138
Clock tree buffers                       0      421            0      334
Port buffers                             0      171            0      176
Repair buffers                           0    2,802            0    3,202
Hold buffers                             0    1,059            0      491
Scan enable and link buffers             0      584            0      424
Spare and tie cells                      0      504            0        0
Standard cells                      49,668   55,100       53,761   58,102
Training path, included above       21,371   21,157       21,251   20,998
Memories                                 9        9            9        9
Taps and end caps                        0    4,083            0    4,119
Fillers                                  0  419,224            0  432,729
=============================  ===========  =======  ===========  =======

Registers, clock gates and memories carry their instance path in their
names, and each lane row adds up the four lanes. Every other synthesized
cell is counted with the unit whose registers, memory inputs or ports it
drives through other such cells. A cell that drives more than one unit goes
to the unit whose registers drive it, and a cell that still fits no single
unit is counted as top-level glue, with the reset synchronizers and the port
cells. Cells that the layout flow adds are counted by their names. The
count fails on a netlist or DEF that it cannot read and on any cell that
fits no row.

11 ECO 1: order dropping
========================

11.1 Purpose
------------

The access point's transmit power control scales the whole transmit signal,
preamble included, so a retrain must work on preambles from full scale down
to -36 dBFS (RMS of the transmit samples). In release 1.0 psi5 rounds to
zero over the window below about -21 dBFS and psi3 below about -31 dBFS, so
the 3x3 or the NxN factor meets a pivot that is not positive and the
retrain fails with PIVOT. Release 1.1 adds order dropping: a third- or
fifth-order column that the window cannot support is left out of the solve,
and the retrain commits with the columns that remain.

Dropping is chosen by software with ORDER_CTRL.DROP_EN (*dsic Interface*,
section 5), which resets to 0. A commit at a low level replaces a full set
that still cancels well at higher levels, so dropping is never forced on a
retrain. With DROP_EN at 0 the block behaves as release 1.0: any pivot that
is not positive fails the retrain with PIVOT.

11.2 Drop rule
--------------

The DROP_EN value held when the window is complete, taken with DLOAD
(section 4.1), decides the rule of the retrain. With it at 1, the columns
below are dropped:

* a column j of the 3x3 factor with j = 1 (psi3) or j = 2 (psi5) whose pivot
  d_j is below 2^36,
* a column j of the NxN factor with T <= j < N (phi3 and phi5) whose pivot
  d_j is below 2^36,
* every NxN column of an order that the 3x3 dropped, whatever its pivot.

A dropped column takes r_j = 0 and k_j = 0 in place of the reciprocal
square root of section 4.5, and keeps them in its diagonal place. By the
formulas of sections 4.5 and 4.6 its entries L_ij (i > j), z_j and w_j are
then zero, and every other result equals that of the solve without the
column, because each term that involves the column is multiplied by r_j,
z_j or w_j before any rounding. A linear column (column 0 of the 3x3, or
j < T of the NxN) whose pivot is not positive still fails the retrain with
PIVOT, as a window whose transmit samples are nonzero only in samples 0 to
T - 2 does. The rule holds at any DLOAD, 0 included.

The limit of 2^36 (64 in the units of the Gram entries) also drops columns
whose pivot is positive but tiny. Such a column of a nearly empty order
would be kept with r_j close to 2^31, and its coefficient would saturate at
a lane value of 4.0. That set cancels little worse inside the window, but
after a later rise of the level without a retrain it cancelled a median of
6.7 dB (6 dB rise) and 13.4 dB (12 dB rise) worse than the set without the
column, in the model's runs of the design review (finding E6).

The transform follows from the factor by the formulas of section 4.2. With
psi3 dropped, L_21 = 0 and r_1 = 0, so t32 = 0 and t31 decorrelates psi5
against psi1 alone. The entries of a dropped order's own row (t21 for psi3,
t31 and t32 for psi5) are computed as usual. They shape only the words of
that order, whose coefficients the commit sets to zero.

11.3 Commit, status and time
----------------------------

The commit point, the cause priority, the retrain cycles and the LMS pause
of section 5 are unchanged. A dropped column's w = 0 is written to the idle
page as any coefficient is. ORDERS takes the NxN drop flags at the commit,
and a failed or abandoned retrain leaves it unchanged. A dropped column
skips its root, about 40 cycles (in release 1.1 only a column dropped with
a pivot that is not positive did), so the solve takes no longer than the
phases of section 4.7, which are for a solve without drops.

11.4 LMS and later retrains
---------------------------

LMS treats a dropped coefficient as any other: it starts from zero at the
commit and is updated with its order's step. With that order's STEP shift
at 31 every update rounds to zero, because each part of err conj(u) is at
most 2^25 in magnitude, so software that wants a dropped order held at zero
sets it so. A
later retrain solves every column afresh. At a level where no pivot is
below 2^36 it commits the full set and ORDERS reads 0. A retrain that fails
keeps the set in use, its ORDERS value included.

11.5 Hardware
-------------

The change adds 38 registers. The register file holds DROP_EN and the 16
ORDERS flags and decodes addresses 0x0E and 0x0F. Retrain control latches
DROP_EN with DLOAD. The solver judges each pivot of a nonlinear column, on
the registered pivot where it is positive, keeps two order flags of the
3x3 and sixteen column flags of the NxN from the start of a retrain's 3x3
solve until the next, and writes r = 0 and k = 0 for a dropped column. The
change is made as an ECO on release 1.0's routed block, and its netlist is
proved equal to the patched RTL (*dsic Physical Design* and the run record
of release 1.1).

12 Revision 2: the training path at its planned size
=====================================================

12.1 Purpose
------------

Release 1.1 synthesizes to 74,246 cells, of which the training path takes
about 41,000 against the plan's 15,000 to 20,000. Revision 2 rebuilds the
three units of the training path with the same function: every output,
register read and cycle count at the ports is that of release 1.1, and the
model is unchanged. The unit ports, the Gram memory layout of section 8,
the order of the phases and the handshakes between the units stay as they
are. The aim is at most 20,000 synthesized cells for the training path and
53,000 for the block, so that the block fits a die of at most 29,000 um2.

12.2 Cells of release 1.1 by cause
----------------------------------

The tables give where the cells of the three units go in the synthesis of
release 1.1's RTL at the mainline's merge of ECO 1 (74,246 cells). Every
logic cell is charged to the register groups that its output reaches inside
the unit, and a cell that reaches several groups is split evenly among them,
so the sums differ slightly from the unit count of section 10.3. A register
costs about three cells in this library: the scan flop with its output
inverter, and the multiplexer of its enable.

The table gives the Gram engine (14,072 cells by the unit count).

============================================================  =====  ======
Cause                                                         Flops   Cells
============================================================  =====  ======
Eight real 12 x 16 multipliers with 28-bit product registers    224   3,533
Four complex sum terms and four 36-bit complex accumulators     404   2,192
Order queue of four unrounded sums with their addresses         341   1,736
Decorrelation sums, rounding and write word                     244   1,223
Gram write word (rounding, merge, 128 bits)                     128   1,005
Operand registers and their multiplexers                        112     981
Slot set-up and diagonal addressing                             136     902
Held sample words (current, lagged, decorrelation)              300     895
Control, tags and counters                                      197     877
Gram memory read registers (three wrappers)                     384     384
Capture write word                                              128     192
Gram memory port multiplexer                                      3     191
============================================================  =====  ======

The table gives the solver (24,373 cells by the unit count).

==========================================================  =====  ======
Cause                                                       Flops   Cells
==========================================================  =====  ======
Three real multipliers of four 34 x 9 byte products each      492   7,474
Scale stage, two products of 41 x 9 and 41 x 8 bits           264   2,577
Reciprocal square root                                        377   2,249
Control, addresses, tags, drop flags, coefficient writes      480   2,260
Full 128-bit words for reads, saved halves and writes         768   1,954
Pre-adders of the Gauss products, held twice                  300   1,615
Join of the byte products and complex combine                 132   1,510
Rounding and saturation                                       100   1,130
72-bit accumulators                                           144   1,102
Scale operands held                                           182   1,050
Base entry, diagonal load and direct operands                 288   1,001
Transform outputs                                              96     630
==========================================================  =====  ======

Retrain control (2,429 cells) spends about 470 on a 128-bit capture write
register and 430 on held basis and received words. The rest is its
counters, numbers and status.

The multipliers are not the larger part. Both units hold full 128-bit
memory words, queues and duplicate operands in registers, at about three
cells a bit, where a memory read at the right cycle would serve. The Gram
engine already uses the shift structure of the covariance method (12.4), so
its cost is in the registers around the sums, not in the number of
products.

12.3 Order covariance and decorrelation
---------------------------------------

The Gram engine has two complex multiply-accumulate lanes that share their
X operand. Lane A forms conj(X) Y for a 12-bit X and a 16-bit Y, lane B
for two 12-bit operands. Each lane forms only the two dot products of
conj(X) Y, (xr yr + xi yi) and (xr yi - xi yr), and registers them. A
conjugate on the other operand negates the imaginary part at the
accumulator. The same two lanes, their two accumulators and one rounding
path serve the order covariance, the decorrelation and the Gram sums.

The order covariance reads the capture memory once per sample in three
passes, and the lanes form (C11, C31), (C51, C33) and (C55, C53), with X
the lower order, so that each sum is psi_a conj(psi_b) as section 4.2
defines it. The 3x3 follows on the solver, and the decorrelation may start
as soon as it ends.

The decorrelation reads each window sample, forms the products with the new
transform on lane A (the transform word enters with its parts swapped, so
the real and imaginary parts of X t come out crossed), and writes phi back
in place, eight cycles per sample. It forms the phi5 sum first and phi3
last, and one rounding serves both. The write data are formed from the
wrapper's read register and the rounded sums in the cycle of the write, so
no word is held. The capture writer of retrain control also writes each
window word from the unit's inputs in the cycle of its write, and holds
only psi3 of a basis sample that arrives while a received sample waits.

12.4 Gram and cross-correlation
-------------------------------

The Gram entries of one order pair and one lag lie on a diagonal of the
matrix, and along it each entry follows from the one before by one product
at the window's start and one at its end::

    E(k + 1) = E(k) + conj(u(T - 2 - k)) v(T - 2 - k - l) - conj(u(255 - k)) v(255 - k - l)

The sums are exact, so this gives every entry of a diagonal bit exact from
its first entry, which is a full sum over the window. The c entries have
no such structure and are full sums. There are 4 T + 61 full sums, as in
release 1.1, in 2 T + 31 passes of two sums each.

A full-sum pass fixes a lag l. The capture memory is read in chains of
stride l (samples m, m + l, m + 2 l, and so on), so that each read pairs the
word just read with the one before it, which is sample n - l against
sample n. Each lane keeps only the 24-bit part of the earlier word that its
sum needs, and each read gives both lanes a product: two complex products
a cycle with one accumulator per lane. The walk along a diagonal takes four
reads a step. An entry is rounded and written in an event of four cycles
(two reads and two writes, one entry of each lane), and the two entries of
an event never share a word, because every row starts in a fresh word.

12.5 Cholesky factor and substitution
-------------------------------------

The solver has two signed 33 x 32 multipliers with registered operands and
products, shared by every phase: the factor's sums, the pivot sums, the
scale by r, forward and back substitution, and the transform. A complex
product by Gauss's method takes three real products, so a pair of terms
(one word of x and one of y, two entries each) takes three cycles on the
two multipliers and a single term two. The diagonal terms ``|L_jk|^2`` take two
squares in one cycle. The signs of the conjugate forms are applied at the
accumulator, so the pre-adders stay 33 bits. The two 71-bit accumulators
load every cycle. One sum at a time waits at the handoff for its scale,
with the base entry (and the diagonal load) added there.

The scale of a sum by r_j runs on the same two multipliers. The sum is kept
as a 63-bit window and an overflow flag per part, because with r at least
2^30 and a shift of at most 61 any larger sum saturates. A dropped column
has r = 0, and its result is 0 whatever the flag. The high and low halves of
the window are multiplied by r in one cycle for each part, and the round
stage reads the product registers directly: it rounds half to even and
saturates to 32, 23 or 16 bits. Every shift is brought to 46 + k, from 31 to
61: the transform's L r at 33 + k is taken as (L 2^13) r, and the product
t21 t32 at 13 as (t21 t32) 2^18 with k = -15. The transform steps scale -L
and t31 takes the kept -L20 r0 result as its base, so t21, t32 and t31 are
sat16 of the round stage's results.

A result is merged into its memory word in the cycle of the write, from the
word read again two cycles before, so no word is held for the write. The
reads that can meet a result not yet written (z(i - 1), w(i + 1) and the
3x3's entries) wait until the write stage is idle. In the NxN factor at
least three sums lie between a row's write and its next read, so the
schedule alone keeps them apart; no address comparison checks it.

The reciprocal square root finds R = floor(2^47 / sqrt(m)) as the integer
square root of q = floor(2^94 / m): a division gives two quotient bits a
cycle and the square root takes them as its next radicand pair, one root bit
a cycle. The result (R + 1) / 2, rounded down, is the nearest integer to
2^46 / sqrt(m). It starts from the handed-over pivot while the next rows of
the column accumulate. A dropped column skips its root and keeps r = 0 and
k = 0 in its diagonal place.

Each unit reports done only when it is idle, with no valid tag, pending sum,
root or write. A core reset, a cleared CTRL.ENABLE or a failure at ec clears
the valid bits and pending state while the unit's clock gate is open, so
nothing of an abandoned retrain fires later.

12.6 Widths
-----------

The table gives the widths of the exact sums and their reason.

=============================  ==========  ==========================================
Quantity                       Bits        Reason
=============================  ==========  ==========================================
Gram lane A term               29          2 x 2^11 x 2^15
Gram lane B term               25          2 x 2^22
Gram lane A sum                34          257 terms below 2^25 (phi against y)
Gram lane B sum                33          258 terms of 2^23 (phi against phi)
Solver multiplier              33 x 32     pre-added 33-bit part against a 32-bit part
Solver accumulator             71          53 terms of 2^63 and g 2^30, below 2^70
Scale input                    63 + flag   larger sums saturate (r >= 2^30, shift <= 61)
Root division remainder        33          below m < 2^32
Root remainder                 36          at most 2 R
=============================  ==========  ==========================================

The Gram entries are never saturated, because for T >= 24 no sum reaches
2^33 before the rounding by 2^2.

12.7 Memory ports
-----------------

The capture memory is read every cycle during the covariance, the full
sums and the walks, and read and written once every eight cycles in the
decorrelation. The Gram memories are read and written by the Gram engine
in events of four cycles. The solver reads the two words of a pair of terms
and uses the third cycle of each pair for its re-read or write.

12.8 Transform time
-------------------

The new transform is available to the basis generator 1,360 cycles after
the window is complete, at every T and with any drop, as the model has it
(section 5.2). The window is complete at the later of the edges that sample
its last transmit sample and its last received sample at the ports. Retrain
control counts from the cycle whose accepted sample completes the window,
less the cycles by which a late basis word trails the last received sample
(the basis word reaches the unit 14 cycles after its transmit sample, the
received sample 1 cycle after it), and raises new_t_valid then. The count
runs on the free core clock. The order covariance and the 3x3 take at most
1,051 cycles (1,048 without drops) and start within a few cycles of the
complete window, so the transform is always held. A 3x3 pivot failure is known when the 3x3 ends, as in the
model, where release 1.1 knew it only 1,360 cycles or more after the window.

Release 1.1 counted from the entry to the covariance phase, and its
transform took effect 1,363 cycles after the complete window when the
received stream completed it and 1,376 when the transmit stream did, and
between 1,321 and 1,362 cycles with drops. Only a stream far outside the
arrival rule can tell the two apart, and none of the locked runs does.

12.9 Cycles and cells
---------------------

The cycles of each phase are those of section 4.7. The NxN solve at T = 36
ends with 6,224 cycles to spare against the limit.

The table gives the synthesized cells of the training path's units against
the plan (the unit count of section 10.3, run SO10).

========================  ===========  ===========  ===========
Unit                      Release 1.1  Plan         Revision 2
========================  ===========  ===========  ===========
u_train_capture           2,429        2,100        1,544
u_gram_engine             14,072       5,900        5,474
u_chol_solver             24,373       10,900       13,421
Training path             40,874       18,900       20,439
========================  ===========  ===========  ===========

The solver is 2,500 cells over its plan. Its two multipliers with their
registers take about 4,700 cells, and fewer cannot meet the cycle limit at
T = 36: one complex product needs three real products, and the budget
allows about 1.7 cycles a product with every overhead. The plan priced
multiplexers, adders and enabled registers at about half of what synthesis
gives. The training path is 439 cells (2.2%) over the 20,000 aimed at.

13 Revision 3: the 1.2 GHz grade
================================

13.1 Purpose
------------

Revision 3 is a faster speed grade of the block for chips whose core clock
runs at 1.2 GHz. It keeps release 2.0's function cycle for cycle at a
clk_core period of 833 ps at SS, 0.63 V, 100 C: every output, register read
and cycle count of the locked runs, the receive latency of exactly 3
cycles, the sample period of S = 10 cycles at T = 24 (120 MS/s), QLAT of
section 3.5, the new transform exactly 1,360 cycles after the complete
window, and the compute after capture within (W - 6) S at every T from 24
to 36. The port budgets stay those of the specification's limits in
picoseconds, so the block's own share of each port path shrinks. The same
routed block serves the 1.0625 GHz grade, for which it is also timed at
941 ps.

13.2 Release 2.0 at 833 ps
--------------------------

Two readings of release 2.0's RTL at 833 ps decided the plan. Both list
every setup endpoint of clk_core below zero slack at SS, with the
uncertainty, derates and port budgets of the functional mode, grouped by
unit and cause by ``make endpoints`` (``flow/endpoint_causes.py``).

The first reading times release 2.0's routed block (run SO10), whose
netlist was synthesized and repaired for 941 ps, at 833 ps with its own
extracted parasitics. The table gives the groups (run PL07).

====================  ===============================  =========  ========
Unit                  Cause                            Endpoints  Worst ps
====================  ===============================  =========  ========
Lanes (four)          multiplier depth                 192        -92.3
u_gram_engine         multiplier depth                 59         -90.8
u_lms_update          multiplier depth                 46         -86.3
u_chol_solver         multiplier depth                 90         -84.7
u_basis_gen           multiplier depth                 123        -84.4
u_gram_engine         operand selection and fanout     7          -78.9
u_chol_solver         adder width                      68         -78.2
u_basis_gen           adder width                      23         -73.4
u_rx_path             adder width                      21         -70.0
u_chol_solver         operand selection and fanout     32         -66.8
u_lms_update          adder width                      44         -66.7
u_gram_engine         adder width                      12         -66.1
Lanes (four)          adder width                      20         -65.1
u_train_capture       logic into memory                22         -44.8
u_train_capture       adder width                      43         -23.1
u_chol_solver         memory read into logic           5          -26.5
u_rx_path             operand selection and fanout     16         -3.3
Other                                                  15         -29.0
Total                                                  838        -92.3
====================  ===============================  =========  ========

The second reading synthesizes the same RTL for 833 ps and places it with
the flow of release 2.0 in the outline of section 13.8. At global placement,
before any timing repair, the groups are those of the table (run PL07).

====================  ===============================  =========  ========
Unit                  Cause                            Endpoints  Worst ps
====================  ===============================  =========  ========
Lanes (four)          multiplier depth                 107        -68.4
u_chol_solver         multiplier depth                 77         -46.9
Lanes (four)          adder width                      12         -39.5
u_train_capture       logic into memory                2          -36.0
u_gram_engine         multiplier depth                 45         -33.6
u_chol_solver         adder width                      5          -31.6
u_lms_update          multiplier depth                 16         -29.1
u_rx_path             operand selection and fanout     63         -27.1
u_chol_solver         operand selection and fanout     6          -25.4
u_basis_gen           multiplier depth                 36         -24.7
u_rx_path             adder width                      6          -17.3
u_basis_gen           adder width                      6          -15.7
u_gram_engine         operand selection and fanout     2          -12.6
Total                                                  383        -68.4
====================  ===============================  =========  ========

After the placement's own repair the worst setup slack is +1.9 ps, after
the clock trees and their repair +16.1 ps, at global route +1.6 ps and
after detailed routing +14.2 ps, as the flow times it, with hold at FF at
+5.7 ps. No path of the reading is missed by more than the placement's
repair recovers, and no group is limited by the floorplan or the crossing.

13.3 Fix by cause
-----------------

Every group of section 13.2 is a path inside one cycle whose logic is deep
for 833 ps at the cells that synthesis chose for 941 ps. The fix at the
cause is the cells: synthesis maps the partial-product trees, adders and
compares for 833 ps, with faster adder structures, larger drive and more
SLVT cells, and the layout's repair finishes them. No pipeline stage, no
operand split, no register moved to a memory output and no floorplan change
is needed, so no schedule changes. The table gives each group, the
alternative that a miss would have called for and its cost, and the fix
taken with its measured cost in synthesized cells (synthesis at 941 ps
against 833 ps of the same RTL).

==========================  ======================================  ========================  ========
Group                       Alternative and its cost                Fix taken                 Cells
==========================  ======================================  ========================  ========
Lane multipliers and        a stage after the partial products,     cells for 833 ps          +181
accumulators                paid by an earlier bank and basis
                            read (QLAT stays 3 S - 3), with a
                            write-first bypass in each bank at
                            S = 10 (about 350 cells)
Solver products (33 x 32)   a pipelined second product stage,       cells for 833 ps          +668
and compares                paid at each dependency (about 150 to
                            250 cycles at T = 36, 6,224 to spare)
Gram products               a product stage, one cycle more a slot  cells for 833 ps          +151
LMS products and write      a stage before the bank write, with     cells for 833 ps          +32
word                        the write one cycle later in its slot
                            and the same bypass at S = 10
Basis generator products    a stage before the transform, paid by   cells for 833 ps          +166
and rounding                a speculative delay memory read every
                            idle cycle
Receive path queue match    none within the 3-cycle latency; a      cells for 833 ps          -92
                            narrower tag compare
Capture memory write word   register at the memory, one cycle       placement repair          -7
                            later write
==========================  ======================================  ========================  ========

The lane and LMS alternatives meet in the coefficient banks. The LMS
writes slot s of the lane of estimate e at the edge S + 9 + s after the edge
that samples transmit sample e - 3, and estimate e + 1 reads that slot at
edge 2 S - 10 + s. At S = 10 one cycle separates them, so a stage on either
side puts the read and the write of one word on the same edge, and the
estimate would take the old coefficient. At S = 10 either alternative
therefore needs a write-first bypass in the bank wrapper, and from S = 11
neither does. The LMS decision cannot move earlier, because it reads the
error in the last cycle in which the error can be there. The basis
generator's alternative reads the delay memory before the transmit edge,
so it must read speculatively in every idle cycle, about ten times the
reads of today, and keep psi_valid at 14 cycles after the transmit edge,
which retrain control's transform count relies on (section 12.8). A
pipelined solver stage writes a factor word one cycle later, which narrows
the margin of section 12.5 between a write and a read of the same word.

The other units move by -248 cells (tap line -233) between the two
syntheses, so the block grows from 52,895 to 53,761 synthesized cells
(+866, 1.6%) and from 7,619.1 to 7,777.8 um2 of cells. SLVT cells rise from
15.1% to 24.5% of the synthesized cells, within the 28% of the
specification's limits. Should a later change of the RTL or the flow leave
a group short, the alternative in the table is the planned fix, with its
schedule change checked against the cycle table of section 13.4.

13.4 Schedules and cycles
-------------------------

The RTL of revision 3 is release 2.0's, so every schedule is unchanged. The
cycle table of section 4.7 holds as it stands. Each estimate is queued QLAT = 3 S - 3 cycles
after the edge that samples its transmit sample, and the receive latency
is 3 cycles. At 833 ps the retrain of 69,080 cycles at T = 24 and D = 255
takes 57.5 us, and a sample period is 8.33 ns.

13.5 Clock tree plan
--------------------

Each clock keeps a tree of its own, built from BUFx12 LVT buffers with the
clock wires priced on M5, and the memories' clock pins taken off the tree
builder and hung on the register tree afterwards (*dsic Physical Design*,
section 9). At 833 ps the tree is planned against four bounds:

* The registers on port paths stay within 5% of the period (41.6 ps) of
  the mean arrival at every corner. The tree builder is held to a skew
  of 25 ps, as in release 2.0.
* The memories' clock pins arrive no later than the registers that write
  them. Release 2.0 fed each memory beside the nearest leaf buffer, so its
  memories were clocked 17 to 28 ps after their writers and their inputs
  took 640 hold buffers against the memories' 50 ps hold. Revision 3 feeds
  each memory from the input of that leaf's driver, one tree level
  earlier, which moves their clock ahead of the writers. The memory read
  paths gain that time and the write paths lose it.
* The crossing paths of the register bridge, timed for hold in shift and
  capture where both clocks come from the tester in one phase, see the
  difference of the two insertions. Release 2.0's clk_reg tree was about
  130 ps shorter than clk_core's and its crossing took 260 hold buffers.
  Revision 3 delays clk_reg at its root by that difference. The register
  port's 1.8 ns budget within 4 ns leaves room for it.
* Scan links between consecutive flops of a chain see the skew between
  their leaves. Release 2.0 ordered each chain by place within its clock
  gate's group, and 173 links across far tree branches took hold buffers.
  Revision 3 orders each chain by clock leaf once the tree is built,
  within the same groups.

The two clock gates keep their enables as in release 2.0: a gate's enable
comes from a register on the free tree and must settle within the gate's
setup before the rising edge of its clock pin, which the sign-off timing
checks as a gating check. Hold is repaired at FF and SS with 10 ps of
margin at the registers and 10 ps more at the memory clock pins.

The table gives the tree as built in run SO12, from sign-off's figures and
the flow's timing of the routed block.

=========================================  =================================
Figure                                     Run SO12
=========================================  =================================
clk_core tree                              310 BUFx12 buffers, 5 levels,
                                           277 leaves, 8,941 registers
clk_reg tree                               8 buffers, 7 leaves, 84
                                           registers, 7 BUFx2 LVT stages
                                           at the root
Mean arrival, clk_core (SS / TT / FF)      230.4 / 168.6 / 134.3 ps
Mean arrival, clk_reg (SS / TT / FF)       233.6 / 170.3 / 134.3 ps
Port registers from the mean               within 6.4 ps (limit 41.6 ps)
Clock skew, clock-pin slew at TT           29.7 ps, 26.6 ps (limit 60 ps)
Memory clocks ahead of their writers       8 to 42 ps
Write paths into the memories, setup SS    +36 ps at the worst
Hold at FF, every mode                     +9.7 ps
Hold buffers                               491 (1,226 with release 2.0's
                                           tree, run RT02)
=========================================  =================================

The two clock gates stand near the root of the clk_core tree. Run SO12's
record gives the hold buffers by cause.

13.6 Port budgets
-----------------

The port budgets stay those of the specification's limits in picoseconds,
because the top's paths to the pins do not change with the block's grade.
The table gives the share left to the block at 833 ps, counted from the
mean clock arrival at the registers, as the budgets are.

================  ===========  =============  ===================
Port group        Budget (ps)  Block at 941   Block at 833
================  ===========  =============  ===================
tx_*              380 in       561 ps         453 ps
rx_*              420 in       521 ps         413 ps
can_*             470 out      471 ps         363 ps
reg_*             1,800 of     2,200 ps       2,200 ps (clk_reg
                  4,000                       unchanged)
================  ===========  =============  ===================

Every output comes straight from a register, so the output share holds a
buffer and a wire. The inputs are registered in their first stage, but the
valid strobes also reach the register enables behind that stage through the
acceptance logic: tx_valid about 130 enables through the spacing check and
the numbering, rx_valid about 67. The receive path's operand selection
group of section 13.2 lies on these paths, so the 453 ps and 413 ps shares
hold that logic as well, and the sign-off timing of the functional mode at
833 ps checks them with the port registers' skew.

The clk_reg root delay of section 13.5 moves clk_reg's insertion from about
97 ps to about the insertion of clk_core at SS. The register port's budgets
count from the mean arrival, so they are unchanged, but the top balances
clk_reg to the new insertion (*dsic Integration Notes*, section 6.1).

13.7 Resets at 833 ps
---------------------

Both reset synchronizers sample on the rising edges of their clock only
(section 7.2), so a reset pulse acts on the rising edges that it spans, not
on its length. The outcome at the register port also depends on reg_req,
because the bridge abandons a request whenever it samples reg_req low
(section 7.2), and a master drops reg_req across a register-port reset
(*dsic Interface*, section 2).

* A register-port reset that spans no rising clk_reg edge never asserts
  the bridge's reset. If the master drops reg_req across the next rising
  edge, the bridge abandons the request in flight as in section 7.2: it
  gives no acknowledge, the core may still serve the request, and the
  bridge waits for four low samples of the acknowledge before the next
  request. If the master keeps reg_req high, the access completes with
  one acknowledge, as if there had been no reset.
* A register-port reset that spans one or more rising clk_reg edges resets
  the bridge for that many clk_reg cycles, with every effect of section
  7.2. A master that keeps reg_req high gets one acknowledge for the
  request, and a write can then act twice, as the integration notes state.
* A pulse edge within the synchronizer's setup and hold window of an edge
  may be taken at that edge or the next, and either outcome is one of the
  above. Whether the pulse also spans a falling clk_reg edge does not
  matter inside the block, where every flop samples on the rising edge.

The core is not affected in any case. Core resets in the locked runs last
20 or 32 clk_core cycles, so each spans more than one clk_reg period at
833 ps. The integration notes' rule of two rising edges of each sampling
clock keeps every reset of a top within the outcomes of section 7.2.

At 833 ps the locked bench's resets run holds register-port resets for
five clk_core cycles less 0.3 ns, 3.865 ns, which is less than one clk_reg
period. Of its 329 register-port resets, five span no rising clk_reg edge
and are never seen by the bridge, and four span one rising edge but no
falling edge. In four of the five the bench's master, which acts on falling
edges, drops its request within the pulse and the bridge abandons it; in
the fifth the access was acknowledged before the pulse. The four with one
rising edge reset the bridge for one cycle; in three of them the master's
held request is then served again with one acknowledge, and the fourth
meets no request. *Unit Testbenches*, section
2.2, lists each of the nine, and its pulse run places 240 pulses of zero,
one and two rising edges in register traffic against both kinds of master.

13.8 Cells and area
-------------------

The table gives the cells of each unit, counted as in section 10.3:
release 2.0 (run SO10) and release 2.0's RTL synthesized for 833 ps and
laid out with the flow of release 2.0 (run PL07). The figures of revision
3 as signed off are those of its run of record.

=============================  ===========  ===========  ===========
Unit                           2.0 synth.   833 synth.   833 placed
=============================  ===========  ===========  ===========
u_reg_bridge                   275          279          240
u_reg_file                     961          956          951
u_ref_align                    750          736          733
u_basis_gen                    6,598        6,764        6,723
u_tap_line                     5,748        5,515        5,497
u_lane[0..3].u_mac             9,051        9,232        9,138
u_lane[0..3].u_coef_bank       543          568          755
u_rx_path                      3,183        3,091        3,087
u_lms_update                   5,190        5,222        5,192
u_train_capture                1,544        1,537        1,565
u_gram_engine                  5,474        5,625        5,549
u_chol_solver                  13,421       14,089       13,877
Top-level glue                 157          147          139
Added by the layout            0            0            5,346
Standard cells                 52,895       53,761       58,792
=============================  ===========  ===========  ===========

The outline follows the 52% rule of *dsic Physical Design*, section 1.1,
on the netlist synthesized for 833 ps: 8,435.7 um2 of standard cells after
the scan swap and 6,377.6 um2 of memories give a core of 3,828 sites by
510 rows (206.712 x 137.700 um) and a die of 208.872 x 139.860 um
(29,212.8 um2). The goal of at most 30,389 um2, release 2.0's die and 5%,
allows about 9,030 um2 of standard cells after the scan swap by the same
rule, so the netlist has about 590 um2 in hand.

13.9 Power and energy
---------------------

The power goal is 89.9 mW at 1.2 GHz on the workload: release 2.0's
79.6 mW (run SO10) at 1,200 / 1,062.5 of its sample rate. That would be
release 2.0's energy per sample if the memories' stated powers followed
their access rate. Sign-off adds the stated 21.5 mW of the nine memories
unscaled, and leakage (1.3 mW at TT) does not scale with the clock, so the
unchanged design would measure about 87.0 mW at 833 ps. The goal
therefore leaves about 2.9 mW, 4.5% of the logic's power, for the grade's
faster cells. The workload's energy (workload_energy_nj) is reported
beside release 2.0's 5,585 nJ; the unchanged design would give about
5,400 nJ, because the memories' fixed power is spread over a shorter
run.

14 Revision 4: clocks gated by use
==================================

14.1 Purpose
------------

Revision 4 keeps release 3.0's function cycle for cycle at 833 ps and
lowers its power at the causes that the workload shows. Every output,
register read and cycle count of the locked runs stays as in release 3.0,
with the receive latency of exactly 3 cycles, S = 10 at T = 24, QLAT of
section 3.5, the new transform exactly 1,360 cycles after the complete
window, the retrain of 69,080 cycles at D = 255 and the compute after
capture within (W - 6) S at every T from 24 to 36. Revision 4 is also a
new base-layer revision, so it carries spare cells for later metal-only
changes (section 14.9).

14.2 Power of release 3.0 by cause
----------------------------------

Release 3.0 draws 87.5 mW on the workload at 833 ps, typical corner
(run SO12). The table divides it by group, as ``flow/power_causes.py``
reads sign-off's instance report and the routed netlist. Leakage is part
of each group's figure.

=============================  ========  ==========
Group                          mW        Leakage mW
=============================  ========  ==========
Memories, Liberty power        38.89     1.160
Memories, stated powers        21.50     (none)
Sequential cells               12.83     0.038
Combinational cells            9.21      0.151
Clock tree buffers             5.08      0.001
Total                          87.52     1.350
=============================  ========  ==========

Nearly all of the memories' Liberty power is clock-pin energy: 1.345 pJ
on each transition of a clock pin, 2.69 pJ a cycle, drawn whether or not
the macro is enabled, so a clock pin that runs on every cycle of clk_core
costs 3.23 mW. Edges in this section are rising edges. The coefficient banks
have two clock pins each (read and write) and the other memories one.
The stated powers are added unscaled by sign-off and do not change with
use. The workload's accesses were counted by ``tests/unit/access_counts.sh``,
which binds a counter into the memory wrappers, the tap line and the basis
generator of the locked testbench's design. The run has 74,530 rising
edges of clk_core, 49,851 of them on the training gate's clock. The table
gives each memory's power and the edges on which it is accessed.

=====================================  =======  =======================  ================
Memory                                 mW       Clock edges              Accessed edges
=====================================  =======  =======================  ================
u_lane[0..3].u_coef_bank, each         6.588    74,530 read, 74,530      73,000 read,
                                                write                    1,266 to 1,276
                                                                         write
u_ref_align.u_delay_ram                3.365    74,530                   14,884
u_gram_engine.u_gram_ram[0]            2.295    49,851                   10,150
u_gram_engine.u_gram_ram[1]            2.293    49,851                   6,568
u_gram_engine.u_gram_ram[2]            2.290    49,851                   0
u_train_capture.u_capture_ram          2.298    49,851                   23,459
=====================================  =======  =======================  ================

A bank is written by the zero fill on every cycle of a core reset and
for 256 cycles after it, by the solver (40 words, 10 to each bank,
written to the idle page while it solves and made active by the commit),
and by the LMS, which writes the bank of estimate e mod 4 on S
consecutive edges, so a quarter of the cycles while LMS runs. The lanes
read a bank on S consecutive edges an estimate, and the register port
reads one word. The delay memory is written with each transmit sample
and read for the reference, whose read is skipped at D = 3 and while the
reference index is negative, and the zero fill writes it during and after
a core reset. The training memories are accessed by their phases only
(sections 12.4 and 12.5). At T = 24 the Gram word layout places all
860 entries below word 441, so the Gram memory 2 is not accessed; it is
used from T = 28, and its power depends on T.

The flops' power is almost all internal power at the clock pin, about
1.4 uW a flop. The table gives the sequential and combinational power by
unit (u_train_capture's sequential cells include its two clock gates); a combinational cell is counted with the unit of the nearest
register or memory that its output reaches.

=====================  ======  ===========  ======  ==============
Unit                   Flops   Sequential   Cells   Combinational
                               mW                   mW
=====================  ======  ===========  ======  ==============
u_tap_line             1,885   2.888        3,898   0.444
u_lane[0..3]           1,208   2.012        8,828   2.861
u_lms_update           1,002   1.851        4,552   1.160
u_basis_gen            982     1.818        6,311   1.287
u_gram_engine          855     1.046        4,740   0.783
u_rx_path              715     1.042        2,575   0.186
u_chol_solver          1,534   0.998        13,527  1.715
u_train_capture        338     0.526        1,015   0.012
u_reg_file             221     0.318        774     0.010
u_ref_align            201     0.307        646     0.082
Other                  86      0.029        1,875   0.667
=====================  ======  ===========  ======  ==============

The tap line's word flops (1,728, 2.62 mW) load once a sample, on
shift1, shift3 and shift5, 7,300 times each on the workload; its stage,
tag and context flops load on most edges. In the basis generator 660
flops (0.97 mW) load on one step of the estimate's pipeline (est_start
and step 1 to 12, 7,300 times each) or on commit (t21, t31 and t32).
The Gram engine and the solver already run on gated clocks. The lanes'
accumulators and the LMS update load on most edges while they work.

14.3 Fix by cause
-----------------

The table gives each fix with its saving on the workload, from the figures
of section 14.2, and its cost.

==============================  ===============================  ========  ==================
Cause                           Fix                              Saving    Cost
                                                                 mW
==============================  ===============================  ========  ==================
Bank write clocks               gate on the write enable         12.70     4 gates
Bank read clocks                gate on the read enable          0.26      4 gates
Delay memory clock              gate on the chip enable          2.59      1 gate
Gram memory clocks              gate on the chip enable,         5.76      3 gates
                                after the training gate
Capture memory clock            gate on the chip enable,         1.14      1 gate
                                after the training gate
Tap line word flops             one gate a load enable           2.36      3 gates, the
                                                                           enable multiplexers
                                                                           removed
Basis generator flops           one gate a load enable           0.87      one gate an
                                                                           enable
Clock tree below the gates      follows the gates                about     none
                                                                 0.9
Further register groups         one gate a load enable           about     27 gates
(section 14.4)                                                   1.6
Gates' own power                                                 -0.3      53 gates
==============================  ===============================  ========  ==================

Each memory's gate is enabled on exactly the edges that access it: the
write enable and the read enable of a bank, the chip enable of the other
memories. A macro whose enable is low changes neither its contents nor its
read data, so the gate changes nothing that the macro does. The wrappers'
read data registers stay on the ungated clock and keep loading the macro's
output on every edge.

Each register group that loads on an enable gets an integrated clock gate
of its own, and the group's enable multiplexers are removed. The gate's
enable is the group's load enable or the unit's synchronized core reset,
so that a reset still reaches every register that it clears, as the
training gates do (section 7.4). The load enable is the OR of every
condition under which the group is assigned, so a group that is also
preset or cleared (the receive queue's entries on restart, the register
file's held coefficient on an out-of-range selection) keeps that term.
Registers without a reset take their inputs while the gate is open for a
reset, and each is loaded again before it is read. scan_en drives every
gate's test enable. Groups of fewer than 16 flops keep their multiplexers.
Port registers and groups whose load enable comes straight from a port
(the accepted transmit sample and tx count, the received sample and rx
count, can_data) keep their multiplexers, because a gate stands a tree
level ahead of its registers and the port's share of the path would pay
for it. The register file's request words, which a qualified crossing
loads, and its read data, which must hold through a core reset (section
7.2), keep theirs as well.

14.4 Gated groups
-----------------

The table lists the register gates of revision 4 with the flops behind
each and the edges on which each opens in the workload (74,530 edges, 31
of them in reset). Every gate's enable includes the unit's core reset.

=================================  ================================  ========  =======
Gate                               Load enable                       Flops     Opens
=================================  ================================  ========  =======
u_tap_line.u_shift1_gate           shift1                            720       7,331
u_tap_line.u_shift3_gate           shift3                            504       7,331
u_tap_line.u_shift5_gate           shift5                            504       7,331
u_tap_line.u_start_gate            est_start                         32        7,331
u_tap_line.u_middle_gate           stage[S]                          16        7,331
u_tap_line.u_last_gate             stage[2S]                         16        7,331
u_basis_gen.u_start_gate           est_start                         40        7,331
u_basis_gen.u_step[3..12].u_gate   step[3] to step[12]               524       7,331
u_basis_gen.u_commit_gate          commit                            96        32
u_ref_align.u_reference_gate       sample_go_read                    57        7,331
u_rx_path.u_sum_gate               sum_strobe                        128       7,331
u_rx_path.u_total_gate             sum_second                        64        7,331
u_rx_path.u_match_gate             in_valid                          77        7,331
u_rx_path.u_diff_gate              match_valid                       51        7,331
u_rx_path.queue[0..5].u_gate       restart, or a push to the entry   48 each   1,248
u_lms_update.error_entry[0..7]     an error to the entry             44 each   943
u_lms_update.u_decide_gate         decide                            44        7,331
u_reg_file.u_dload_gate            a DLOAD write                     31        32
u_reg_file.u_held_gate             a coefficient read or clear       46        36
=================================  ================================  ========  =======

With the thirteen memory gates (two for each bank, one for the delay
memory and one for each training memory) revision 4 has 53 gates more
than release 3.0. The lanes' accumulators load on 98% of the edges and
keep the free clock.

Two further fixes were read and not taken. Holding a multiplier's
operands while its result is unused would touch the lanes, whose banks
are read on 98% of the edges, and the LMS update, whose combinational
power is 1.16 mW in all; the saving is below 0.5 mW and each hold adds a
register stage's multiplexers on the slowest paths of section 13.3. A
threshold swap by slack acts on the standard cells' leakage, 0.19 mW at
TT, so it cannot save more than 0.1 mW.

14.5 Gate enables at 833 ps
---------------------------

A gate's enable must settle within the gate's setup before the rising
edge at the gate's own clock pin, which lies upstream of its registers,
and must hold past that edge. The gate's setup is 57 to 155 ps at SS by
the ICG cell's Liberty, depending on the slews. A memory gate's clock pin
stands one tree level ahead of the registers (section 14.7) and a
register gate's one level or more ahead of its group, so a setup path
from a register of the free tree loses the difference of the two
insertions as well. Most enables are a stage register ORed with the
reset. The receive queue's, the error table's and the register file's
are decoded from a few registers, the bank read enable passes the
register port's 5-bit lane compare, and the training memories' enables
come from registers on the training gate's own clock. With ideal clocks
every enable has at least 169 ps of slack at SS, the least at the receive
queue's gates, which is more than the insertion difference can take.
Hold at a gate gains that difference. Sign-off times every gate as a
gating check at SS and FF in every mode, and the run of record lists the
worst of them.

14.6 Expected power
-------------------

The table gives the expected power on the workload, release 3.0's figure
less the savings of section 14.3.

=============================  ========  ========
Group                          3.0 mW    4 mW
=============================  ========  ========
Memories, Liberty power        38.89     16.42
Memories, stated powers        21.50     21.50
Sequential cells               12.83     8.3
Combinational cells            9.21      9.0
Clock tree buffers             5.08      4.1
Total                          87.52     about 59
=============================  ========  ========

The goal is 72.0 mW: release 3.0's 87.5 mW less 15.5 mW, from the parts
that hold at any LMS duty. Those are the bank write clocks at a quarter
of the edges (9.7 mW), the delay memory's clock at two edges a sample
(2.6 mW), the tap line's 1,728 word flops at one load a sample (2.3 mW),
the basis generator's 660 load-enabled flops (0.9 mW) and a part of the
tree below them (0.7 mW), 16.2 mW together, with 0.7 mW left for the
gates' own power and the spares' leakage. The workload runs LMS on few
estimates, so its bank write clocks toggle on 1.7% of the edges and the
expected figure lies well below the goal.

Continuous tracking with LMS on is not a run of the locked testbench. As
a derivation from the same figures: each bank's write clock runs on a
quarter of the edges, in bursts of S, which adds 0.75 mW a bank (3.0 mW)
to the workload's figure. The training memories and the training and
solver gates stay shut, which removes about 1.7 mW of memory clock
power, about 2.0 mW of the Gram engine's and the solver's flops and
about 2.5 mW of their combinational power. The LMS update's datapath
already switches on every estimate, because no operand is held, and its
error table's gates open on every cancelled sample instead of a few.
Continuous tracking is therefore expected a few mW below the workload's
figure.

14.7 Clock tree plan
--------------------

The plan of section 13.5 stands, with the memory clocks behind their
gates:

* A memory's clock pin is 25 fF. An ICGx1 gate drives it in 167 ps at SS
  and 71 ps at FF with an output slew of 329 ps at SS, against the clock
  slew limit of 60 ps at TT, so the memory gates are sized up in the
  layout to the library's strongest gate (ICGx8DC, 60 ps at SS and 29 ps
  at FF into the pin). Each stands beside its memory's clock pin and
  drives it over a short net. The gate's clock pin takes the place that
  the memory's clock pin had in release 3.0, or a tree level earlier, so
  that the memory pin keeps release 3.0's arrival ahead of its writers
  (8 to 42 ps). The run of record gives each memory's pin arrival against
  its writers, and the hold buffers on memory inputs against release
  3.0's 256.
* A bank's read and write gates stand side by side and take their clock
  from one net, so the two pins of one register file differ by the two
  gates' delays into equal loads. The register file's Liberty has no arc
  from the write clock to the read clock, so the run of record states that
  difference.
* The training memories' gates take the training gate's clock.
* Register gates stand in the register tree as the training gates do,
  and the trees below them are built by the tree builder with the skew
  bound of 25 ps.
* Port registers are behind no new gate, so the registers on port paths
  stay within 5% of the period (41.6 ps) of the mean at every corner.

14.8 Scan and resets with the gates
-----------------------------------

In shift mode scan_en opens every gate, so the chains shift through
every flop, and the memories are clocked and written with whatever the
shifting registers present, as in release 3.0. In capture mode the gates
follow their functional enables. The chains are ordered by clock leaf
once the tree is built, so a chain crosses from one gate's group to
another only where the leaf order puts it, and the hold buffers of such
links are counted in the run of record. A gate with its reset term opens
on every edge of a core reset, so the registers behind it see the
synchronous reset, and the memories' gates open on the zero fill's
writes during and after the reset. A register-port reset touches no
gate.

14.9 Spare cells
----------------

Revision 4 carries spare cells for metal-only changes, about 1% of the
placed standard cells, in clusters of one cell of each kind: a two-input
NAND and NOR, an inverter, a buffer, an AND-OR (AO22) and an OR-AND
(OA22) gate, an exclusive-OR and a flop. The library has no multiplexer,
so an AND-OR gate with an inverter stands in for one. A spare flop is the
block's scan flop cell. Every input of a spare is tied low by a tie cell
of its cluster, outputs are left open, and the spares are kept from
resizing and removal. Their names begin with ``spare_``. Spare flops are
on no chain, so the scan rule of section 7.4 exempts exactly the cells of
that prefix: a spare has no function until a metal change uses it, and a
change that uses a spare flop stitches it into its clock leaf's chain.
The clusters stand on a regular grid over the standard-cell area, with
more of them around the register file, the register bridge and the
training control, where changes are most likely. The spares count in the
outline rule, the area and the power.

14.10 Targets
-------------

Revision 4 is held to release 3.0's timing at 833 ps, to the gating
checks at SS and FF in every mode, and to goals of its own: power on the
workload at most 72.0 mW and a die of at most 29,500 um2, release 3.0's
29,213 um2 and 1% for the spares, with the outline by the 52% rule on
revision 4's own netlist with the spares. The SLVT share stays at most
28% and the static drop at most 3% a rail.

14.11 As built
--------------

The table compares the plan with revision 4 as signed off in run SO14.

===================================  ========================  ========================
Figure                               Plan                      Run SO14
===================================  ========================  ========================
Power on the workload, TT            about 59 mW (goal 72.0)   58.65 mW
Memories' Liberty power              16.42 mW                  16.44 mW
Workload energy                                                3,641 nJ (3.0: 5,433)
Die                                  at most 29,500 um2        28,501 um2
Gates added                          53                        53
Worst gating setup, SS                                         +34.7 ps
Banks and delay memory ahead of      as in release 3.0         39 to 49 ps
writers, SS                          (8 to 42 ps)
Capture and Gram memories after                                15 to 20 ps
writers, SS
Hold buffers on memory inputs        against 3.0's 256         660
Spares                               about 1% of the cells     504 (42 clusters),
                                                               27.64 um to each kind
SLVT share                           at most 28%               26.60%
===================================  ========================  ========================

The training memories' gates hang on the training gate's tree, whose
output is the highest point they can be fed from, so those memories are
clocked after their writers and their inputs take most of the hold
buffers. Setup at SS stays +19.9 ps against release 3.0's +20.9 ps.
