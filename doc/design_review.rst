.. ===========================================================================
.. design_review.rst    Review findings of the dsic plan and their cover
.. ===========================================================================

==================
dsic Design Review
==================

1 Findings
==========

The plan was reviewed in three independent readings before design work, each
looking for one class of failure: ordinary operation, limits and errors and
mode changes, and the budgets. Findings R1 to R10 come from those readings.
Findings P1 onward were found while the specification was written. Findings
S1 to S5 come from a second reading of the plan against the requirements,
made after the first full pass to a signed-off layout. Findings C1 to C5
come from a later reading of the signed-off run SO05 and of the repository,
and C6 from the bench run written for C2. The table
gives each failing case, its severity, the fix (or the reason for none) and
the test or run that covers it. Bench runs are named by their ``+test=``
argument (see the testbench table in *dsic Tests*).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - No start event exists for the estimates of received samples 0 to 2.
       With the transmit stream one sample ahead, samples 0 and 1 find the
       queue empty and sample 2 takes estimate 3, so every later sample is
       cancelled with its neighbour's estimate. One dropped sample shifts the
       pairing for good.
     - High
     - Three zero estimates are queued at enable. Both streams are numbered
       from enable with drops counted, every estimate carries its received
       sample's number, older entries are discarded and a sample whose
       estimate is missing passes uncancelled with LATE set.
     - Bench runs ``leads`` (transmit leads 0 to 3) and ``overrun`` (one
       dropped sample in each stream), compared sample by sample with the
       model.
   * - R2
     - LMS timed by the received stream: with received samples 5 cycles
       after transmit samples and S = 12, one period's updates read tap words
       of two samples, the regressor is off by one sample and the
       coefficients run to saturation. For one lag every LMS write meets the
       lane's read of the same address in one cycle.
     - High
     - LMS runs on the MAC schedule, takes its error from a queue indexed by
       sample number, uses L = 6 extension words per order, and writes slot
       s a fixed number of cycles after the lane reads it.
     - Bench run ``leads`` (LMS at leads 0 to 3 and several phases), bit
       exact with the model. An RTL assertion in lms_update fails when one
       bank address is read and written in the same cycle.
   * - R3
     - The training and solver clock gates open only during a retrain or
       shift, so their flops never see the synchronous core reset. From a
       random start the solver can commit on the first retrain, and in
       four-state simulation its outputs stay unknown.
     - High
     - Each gate is also enabled while the synchronized core reset is
       asserted.
     - Four-state reset simulation (no control output unknown after reset)
       and sign-off's gate-level runs from random starts and all ones.
   * - R4
     - One cross-correlation product reaches 2^25 and 225 of them reach
       7.5e9, over a 32-bit part. A preamble near -5 dBFS wraps, the pivots
       stay positive and wrong coefficients commit without a status. At
       T = 24 the diagonal load can wrap the Gram diagonal negative.
     - High
     - Sums are exact in at least 35 bits and stored shifted right by 2 with
       half-to-even rounding. The diagonal load is added with saturation. The
       model does the same.
     - Bench run ``fullscale`` (full-scale transmit and received samples with
       the largest diagonal load), bit exact with the model.
   * - R5
     - A write that arms a retrain reaches the core while rst_reg_n, already
       asserted, has not reached the bridge, so the write takes effect with
       no acknowledge. A core reset clears the read data while the
       acknowledge is crossing, so reg_ack returns cleared or mixed data.
     - Medium
     - The core's read-data register has no reset, the bridge has its own
       synchronizer of the core reset and blocks acknowledges, and it waits
       for the core's acknowledge to fall after its own reset. Each outcome
       is stated in the interface document, section 4.
     - Bench run ``resets`` (each reset alone in mid-traffic, a request held
       across a core reset, an access in the first cycle after each reset).
   * - R6
     - Every lane reads its bank in all 12 slots, so a readback never gets
       the port. A 46-bit coefficient takes two 32-bit reads about 30 ns
       apart while LMS rewrites it every 48 cycles, so most read pairs mix
       two updates.
     - Medium
     - A write of COEF_SEL latches the whole word at the lane's next read of
       that address, and both halves are read from the holding register.
     - Bench run ``readback`` (readback during LMS tracking, checked against
       the model's coefficient at the latch point).
   * - R7
     - The marked transmit sample leaves the delay memory D - 3 samples after
       tx_train, so a capture that starts at tx_train holds up to 252
       samples from before the preamble.
     - Medium
     - The capture starts when the marked reference leaves the delay memory
       and pairs received samples by number. The wait counts in the retrain
       budget.
     - Bench runs ``fullscale`` (D = 255) and ``workload``, checking the
       committed transform and coefficients against the model.
   * - R8
     - At T = 36 and P = 8 the retrain takes about 92,000 cycles, over the
       plan's ceiling of 85,000.
     - Medium
     - The commit is made at a fixed sample ec = e0 + 256 + W with W = 6,400,
       so the retrain takes (D + 253 + W) S cycles, 82,896 at T = 32 and
       D = 255. The solver must finish within W S cycles at every T.
     - The bench's ``FIGURE retrain_cycles`` against the locked goal, and the
       solver's phase counts at T = 24, 32 and 36 in its unit bench.
   * - R9
     - With slices tied to the bank's pin rows and the two-row rule, the lane
       registers and the tap line need 103 to 111% of the rows near the
       banks.
     - Medium
     - One row a bit from each bank's lower edge (46 rows), banks in a column
       with one lane band each, tap words spread over the bands by lane.
     - The slice check after routing, and its first run on a deliberately
       moved register.
   * - R10
     - The 3% IR-drop limit read as shared between this block and the top
       gives 4.3 to 5.7% at the cells with thin M7 straps.
     - Medium
     - None. The block is one flat level and the 3% is its own limit from its
       M7 supply pins down. The drop is met by the number of M7 straps and
       by the M5 and M6 straps.
     - Sign-off's ir check at 3% with the stated memory powers.
   * - P1
     - A commit made when the solver finishes lands at a sample that depends
       on the solver's cycle count, so the output after a retrain cannot be
       predicted at the sample level and two identical chains can commit at
       different samples.
     - Medium
     - The commit is made at the fixed estimate number ec. A solver still
       running then fails the retrain with cause TIMEOUT.
     - Bench runs ``workload`` and ``fullscale``, bit exact with the model
       across the commit.
   * - P2
     - A dropped transmit sample cannot be written at its cycle without a
       second memory port, so its delay memory address keeps the previous
       word and a later reference reads that word.
     - Low
     - None. The outcome is stated (specification section 3.2) and modelled.
       Overrun is an error of the baseband.
     - Bench run ``overrun``.
   * - P3
     - With full-scale received samples, z of the forward substitution can
       exceed 32 bits (a bound of 2^31.9).
     - Low
     - z saturates to 32 bits, in the model and the RTL alike. The
       coefficients of such a window are degraded, not wrong in sign.
     - Bench run ``fullscale``.
   * - P4
     - A transmit window below about -21 dBFS rounds psi5 to zero, so the
       order covariance has a zero pivot and the retrain fails with PIVOT
       however large the diagonal load (which the 3x3 does not take). In the
       model 19 of 20 Gaussian windows at -22 dBFS fail, none at -20 dBFS.
     - Low
     - None in this revision. The specification (section 4.2) states that a
       retrain needs a preamble above that level. A failed retrain keeps the
       old coefficients and LMS goes on.
     - Not covered by a bench run. Measured on the reference model only.
   * - P5
     - When the transmit sample whose reference is the marked one is dropped,
       the marked estimate never starts. The retrain controller then took
       the first missing estimate as e0, so it failed 12 samples early and
       let LMS update inside its pause.
     - Medium
     - The controller takes e0 = m0 + D from the delay in effect, so the
       commit point and the pause follow the specification whatever is
       dropped.
     - Bench run ``lostmark``, which failed before the fix.
   * - P6
     - The legalization after a timing repair pushed a slice register that
       had just been put back on its row four rows away, against the limit
       of two.
     - Medium
     - The clock tree stage holds every slice register in place, with no
       resize, from its start.
     - The slice check on the routed block (run SO01 failed it, run SO02
       passes).
   * - P7
     - The register bridge's address ran through the whole register decode
       into the core's read-data register, a crossing path of 963 ps against
       the bound of 941 ps.
     - Medium
     - The register file takes address, write flag and data into the core
       domain one cycle before the access.
     - Run PL02 and sign-off's slack check.
   * - S1
     - A coefficient read that completes only when the lane next reads its
       address never completes while no samples run, before the first enable
       or while the streams pause. The request is held until acknowledged,
       so the port hangs and the write that would enable the canceller can
       never be issued.
     - High
     - None needed. A read starts with a write of COEF_SEL, which is
       acknowledged as any register, and the word is latched at the lane's
       next read while an estimate is being built, or at the next cycle in
       which no estimate holds the bank, at most 21 cycles after the write.
       No access waits for a sample. The bound is stated in the interface
       document, section 4.
     - Bench run ``crossing`` (coefficient reads at the end of the
       initialization, with ENABLE 0 and with both streams paused, each
       checked against the model with HOLD_VALID set).
   * - S2
     - With both streams numbered from the enable write, a write that lands
       between a transmit pulse and its received pulse numbers the received
       stream one sample ahead. Every estimate is then late and every sample
       passes uncancelled until the next enable. The write comes from the
       asynchronous register port, so software cannot avoid that phase.
     - High
     - Received samples are numbered from the first received pulse at the
       edge of transmit sample 0 or later. An earlier received pulse passes
       unchanged, unnumbered and without LATE (specification section 3.1).
     - Bench run ``crossing`` (enables landing at every phase of running
       streams, received pulses before transmit sample 0 at every phase).
       It failed with 1,237 mismatches on the RTL before the fix.
   * - S3
     - A register-port reset cuts a request that the core has taken. The
       bridge sees its reset two clk_reg edges late and still completes the
       cut request. After a reset of one clk_reg cycle the master has already
       raised its next request, which takes that acknowledge: a write is
       lost, or a read returns the old data.
     - Medium
     - The bridge abandons a request as soon as it samples reg_req low, which
       a master does only in such a reset, and gives it no acknowledge. It
       then waits for four low samples of the core's acknowledge, as after
       its own reset (specification section 7.2, interface section 2).
     - Bench run ``resets`` (resets of one, two and three clk_reg cycles
       swept across reads and writes, each followed at once by a write and a
       read back). It failed 7 of 96 one-cycle sweeps before the fix.
   * - S4
     - LMS paused at the capture resumes only with the first error of an
       estimate built with the new set, which never comes after a failed
       retrain, so tracking stops on the old set until a later retrain
       succeeds.
     - Medium
     - None needed. The pause covers estimates e0 to ec + 5 whether the
       retrain commits or fails, so LMS resumes at ec + 6 on the old set
       (specification section 5.4). The failure is reported at ec, not when
       it is found, so that the output does not depend on the solver's run
       time.
     - Bench run ``shadow`` (a pivot failure on a silent window while LMS
       tracks, with the leakage changed after it, bit exact with the model,
       and six coefficients changed after ec + 6).
   * - S5
     - The shadow tap words are formed only by samples that pass after the
       new transform is solved. A pause of both streams during the solve
       leaves them unformed at the commit, so the estimates after it use
       wrong third- and fifth-order history and LMS trains on their errors.
     - Medium
     - The commit is made at the fixed estimate ec, 6,400 samples after the
       window, so a pause of both streams cannot bring it ahead of the
       shadow words. Only a transmit stream run thousands of samples ahead
       of the received stream can, and the retrain then fails with cause
       TIMEOUT unless seven estimates started under the solved transform
       (specification section 5.2).
     - Bench run ``shadow`` (a commit across a 60,000-cycle pause of both
       streams, and a transmit stream run ahead that fails with TIMEOUT).
       The RTL before the fix committed the latter with old words.
   * - C1
     - The static drop meets 3% only with the top's M8 straps exactly over
       the block's M6 straps of their net. With them 2.7 um off, the
       coefficient banks read 4.09% on VDD and 3.51% on VSS, because each
       bank takes nearly all of its 9.8 mA through one via stack under one
       feed point and a run of thin M7 strap.
     - Medium
     - The bank column, widened by the macro halo, has an M7 pair every
       two groups of tracks (0.384 um, 21 pairs on block-owned tracks), so
       that every top M8 strap that crosses a bank feeds it through about
       twenty short M7 runs. The drop is within 3% on both rails at
       every tested offset of the top's straps at their 10.8 um pitch, and
       the alignment is now recommended, not required (*dsic Integration
       Notes*, section 5).
     - Sign-off's ir check in run SO06 at the stated positions (1.52% on
       VDD, 1.25% on VSS) and in run P02 with the straps 1.35, 2.7, 4.05
       and 5.4 um off (at most 1.83% on VDD and 1.66% on VSS).
   * - C2
     - The requirements ask for each reset alone in mid-traffic, but the
       register-port resets were swept only with both streams idle and
       across single requests, and no core reset hit the solver.
     - Medium
     - Bench cases added (tests only). The resets run places 103
       register-port resets of one to three clk_reg cycles across
       back-to-back requests while both streams run, LMS tracks and a
       retrain passes through capture, order covariance, Gram accumulation,
       the solve and its commit, and a core reset in the middle of the
       NxN solve, followed by reads in the first clk_reg cycle after it and
       a retrain that commits. The case found fault C6.
     - Bench run ``resets`` (every output bit exact with the model, every
       request with its stated outcome), seen to fail on three faulty
       copies of the RTL (*dsic Tests*, section 4).
   * - C3
     - No bench run showed the commit rule at its boundary: an RTL that
       needed eight estimates under the solved transform would have passed
       every run.
     - Medium
     - Bench case added (tests only): a transmit stream run ahead so that
       exactly seven estimates start under the solved transform, which the
       generator confirms on the model, and the retrain commits with DONE.
     - Bench run ``shadow``, seen to fail (STATUS 0x790 for 0x188, 159
       mismatches) on a copy of the RTL that needs eight estimates.
   * - C4
     - No document said which exception covers which endpoints. The
       reading found the hold false paths between clk_reg and clk_core
       wider than their reason: the clocks are asynchronous only in func
       mode, and in capture mode, where the tester drives both in one
       phase, they hid 41 real hold misses (worst -97 ps at FF), and 33
       more checks in the other direction. The reset exceptions gave a
       reason for func mode only.
     - Low
     - The hold false paths between the clocks apply in func mode only;
       in shift and capture the crossing paths are timed, and the flow
       repairs their hold with a minimum delay that counts both clock
       latencies. The reset exceptions state their reason in the test
       modes. *dsic Integration Notes*, section 7.1, tables every exception
       with its modes, endpoints and reason.
     - Sign-off's slack and exceptions checks in run SO06 (hold met in
       every mode at every corner).
   * - C5
     - The planned size was still the estimate of 50,000 placed cells,
       which the block misses by about 64%.
     - Low
     - The specification, section 10.3, states the planned size by unit
       from the synthesis and layout that measured it, with its cause (the
       training path is about 41,000 cells against a plan of 15,000 to
       20,000). The design is neither padded nor cut.
     - ``flow/unit_cells.py`` on the netlists of run SO06.
   * - C6
     - The NxN solve took DLOAD when it started, about 25,000 cycles after
       the window was complete, where the specification (section 4.1) and
       the interface (section 3.1) take it when the window is complete. A
       DLOAD write during the Gram phase changed the retrain.
     - Medium
     - The training control takes DLOAD into a register of its own when
       the window is complete, and the solve uses it (commit 41ed147).
     - Bench run ``resets``, which failed with 106 mismatches before the
       fix (*dsic Tests*, section 4).

2 Findings of ECO 1
===================

Findings E1 to E5 were found in the request for ECO 1 (order dropping,
specification section 11) and fixed in it. Findings E6 onward come from an
independent reading of the ECO's plan against the requirements and the
specification, made before the patch was written, which worked through a
drop at the edge of its pivot, both orders dropped, DLOAD 0, a drop followed
by a retrain without one, a retrain abandoned or failing after a drop, and
reads of the new registers during a retrain and across each reset. The
reading ran the release 1.0 model with the plan's rule on 60 windows of an
OFDM-like preamble at each of six levels. The ECO's faults are planted in
the patched copy of the RTL by the patches in ``tests/faults/``, and
sign-off's faults check requires the bench to catch each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - An order kept by the 3x3 can still give an all-zero Gram row. At
       -30 dBFS psi3 is nonzero at three window samples and its tap 0 row
       rounds to 0; at -21 dBFS psi5 survives only at a sample that no
       fifth-order tap sees. With DLOAD 0 the NxN solve then fails PIVOT
       (in the model about 19 of 60 windows at -21 dBFS and 5 of 60 at
       -30 dBFS, with a drop in the 3x3 only).
     - High
     - The NxN solve drops too (section 11.2).
     - Bench run ``fullscale``: a window near -21 dBFS at DLOAD 0 (psi5
       pivot -141,316,699), bit exact; model tests.
   * - E2
     - Windows at -24 and -36 dBFS have dropped orders that are exactly
       zero, so an RTL that drops only on a zero pivot, or keeps a dropped
       order's words in the Gram, passes them.
     - Medium
     - Windows chosen on the model near -21 and -31 dBFS with a negative
       pivot and nonzero dropped basis words, at DLOAD 0.
     - Bench run ``fullscale`` (psi5 pivot -141,316,699 near -21 dBFS and
       psi3 pivot -28,465,970 near -31 dBFS); fault
       ``eco1_negative_pivot`` (drops only on a zero pivot) fails it. A
       dropped order's words stay in the Gram by design and are left out
       by the forced drop, whose fault ``eco1_forced_drop`` fails the same
       run at a window with DLOAD 4096, not at these two.
   * - E3
     - A commit at -24 dBFS replaces a full set that still cancels 36 to
       52 dB at -12 dBFS with one that gives 29 to 32 dB there.
     - Medium
     - ORDER_CTRL.DROP_EN, reset to release 1.0's behaviour.
     - The -12, -24, -12 dBFS sequence in the ECO's run record, and in the
       bench with dropping on (``fullscale``) and off (``singular``).
   * - E4
     - New flops need clock pins and scan, which an unchanged clock tree
       and unchanged chains forbid.
     - Low
     - New flops join an existing leaf of their clock and a chain of their
       domain; the chain record is traced again (*dsic Physical Design*,
       section 10).
     - Sign-off's frozen and clocks checks, the own scan shift check on
       the ECO's layout.
   * - E5
     - Release 1.0's flow and sign-off configuration were open to edits
       that would rebuild a different release 1.0.
     - Low
     - They are locked with the RTL, bench, cases and model in
       ``release/1_0.sha256``.
     - CI step ``release-lock``, seen to fail on a wrong hash in the
       self-test.
   * - E6
     - A nonlinear column of a nearly empty order with a tiny positive
       pivot (0 < d_j < 2^30) is kept with r_j close to 2^31, and its w
       saturates at a lane value of 4.0 (39 of 60 windows at -30 dBFS).
       When the level later rises without a retrain, that set cancels a
       median of 6.7 dB (6 dB rise) and 13.4 dB (12 dB rise) worse than
       the set without the column.
     - High
     - A nonlinear column is dropped at d_j < 2^36, in the 3x3 and the NxN
       alike; d_j = 2^36 is kept (section 11.2).
     - Model tests at 2^36 - 1, 2^36 and 2^36 + 1; bench run ``singular``
       (two columns at exactly 2^36 kept, ORDERS 0x200); faults
       ``eco1_tiny_pivot_kept`` and ``eco1_limit_inclusive``.
   * - E7
     - The solver returns its control flops to idle whenever its start is
       low, which happens between the 3x3 and NxN runs, so flags held there
       would lose the forced drop and ORDERS would read 0; flags never
       cleared would carry over from a failed retrain.
     - Medium
     - The order and column flags are reset by the core reset only, and
       cleared when a retrain's 3x3 solve starts.
     - Bench run ``fullscale``: a window at DLOAD 4096 whose dropped
       order has NxN pivots above 2^36, so that only the forced drop
       clears its words (ORDERS 0xFF00); fault ``eco1_order_flags_cleared``.
       An abandoned retrain after a drop is not in the bench (section 3).
   * - E8
     - A dropped column that skips its root would leave g_jj in its
       diagonal place, where the substitution and the transform read it as
       r_j, and the previous column's root in the solver's registers.
     - Medium
     - A dropped column writes r = 0 and k = 0 into its diagonal place and
       its root registers (section 11.2).
     - Fault ``eco1_diagonal_root_kept`` fails the ``fullscale``,
       ``singular`` and ``registers`` runs. No bench window has a negative
       NxN pivot with nonzero g_jj, none being found under the 2^36 rule.
   * - E9
     - The plan did not say which DROP_EN decides ORDERS when software
       changes it between the complete window and the commit.
     - Medium
     - The value taken with DLOAD decides the rule and the flags; ORDERS
       changes only at a commit or a core reset (*dsic Interface*,
       section 5.1).
     - Bench run ``singular``: DROP_EN cleared 200 samples after the
       window is complete, the retrain commits with its drops and
       ORDER_CTRL reads 0; fault ``eco1_live_drop_enable``.
   * - E10
     - The plan's example of a linear-column PIVOT (an all-zero window)
       fails in the 3x3 and never reaches the NxN rule.
     - Low
     - The example is a window whose transmit samples are nonzero only in
       samples 0 to T - 2 (section 11.2).
     - Bench run ``singular``: that window with dropping on fails PIVOT at
       NxN column 0 with ORDERS unchanged, and commits at DLOAD 1; fault
       ``eco1_orders_on_fail``.
   * - E11
     - A dropped order keeps its transform row, so its words are not zero
       and LMS may move its coefficients; "out of use" was untrue.
     - Low
     - None in the hardware, because the committed estimate does not
       change. ORDERS is defined as what the solve dropped, and a STEP
       shift of 31 holds a dropped order at zero (section 11.4).
     - Not in the bench (section 3).
   * - E12
     - Release 1.0's benches cannot fail on the new address decode: an
       ignored write to 0x0F, aliases at 0x1E, 0x1F, 0x2E, 0x2F, 0x4E, 0x4F,
       0x8E or 0x8F, or nonzero upper bits of ORDERS.
     - Low
     - None in the design; a register case was added.
     - Bench run ``registers`` (decode, aliases, reads after each reset);
       faults ``eco1_order_ctrl_alias`` and ``eco1_orders_no_core_reset``.
   * - E13
     - The solve gets shorter with each column dropped at a pivot that is
       not positive, so the phase table of section 4.7 holds only for
       solves without drops.
     - Low
     - Stated in section 11.3; the commit point is fixed, so no result
       changes.
     - RETRAIN_CYCLES read bit exact in every ``fullscale`` window.

3 Open points of ECO 1
======================

The bench does not cover an abandoned retrain after a drop, LMS moving the
words of a dropped order, resets during a retrain with dropping on, or
pivots at 2^36 - 1 and 2^36 + 1, which the model tests alone check. Some
faults show mainly in ORDERS reads (``eco1_forced_drop``,
``eco1_live_drop_enable``). The commit-floor figure counts the seven
windows of the ``fullscale`` run, which are tagged with their level.

4 Findings of revision 2
========================

Revision 2 rebuilds the training path to its planned size and gives the
block a smaller outline, with the function of release 1.1 unchanged.
Findings A1 to A5 were found in the request for the revision and fixed in
it. Findings A6 onward come from an independent reading of the revision's
plan (specification section 12) against the requirements and the
specification, made before the RTL was read, which worked through each
phase's use of the shared datapaths and the hand-over between phases, the
budget at T = 36, the seven-estimate condition at the earliest and latest
transform, one and both orders dropped, pivot failures, TIMEOUT at ec,
resets and abandons in each phase, and clock gating and scan of the new
units. The reading ran the model for the transform's boundary and for a
dropped column whose sum overflows.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Merging ECO 1 into the mainline alone fails CI: release 1.0's
       manifest check fails on the merged files, and the patched-copy build
       applies the patches a second time.
     - High
     - One change merges the patches in place, retires release 1.0's
       manifest, its CI step and ECO 1's build on the routed block, and
       moves the ten faults of order dropping and the commit-floor goal
       into the mainline's configuration, with their paths from the root.
     - ``make ci`` on the merge change; the faults check of every whole
       sign-off run.
   * - A2
     - The model makes the transform available exactly 1,360 cycles after
       the window is complete. With estimate ec - 7 starting 1,361 cycles
       after it, a transform at +1,500 fails TIMEOUT where the model
       commits, and one at +900 commits a case where the model says
       TIMEOUT.
     - Medium
     - The transform takes effect exactly 1,360 cycles after the complete
       window. It may be computed earlier and is then held.
     - Training path unit bench: an assertion on the transform's time in
       every run, and windows whose estimate ec - 7 starts 1,359, 1,360
       and 1,361 cycles after the complete window.
   * - A3
     - A goal listed as pending stops SIGNOFF PASS and the release run, so
       a revision that misses one can never be released as signed off.
     - Medium
     - Done is SIGNOFF PASS with no pending row. A goal still missed
       after three attempts stays listed, and release 2.0 is then made
       with the run's real verdict and a README that says it is not
       signed off.
     - The README's release table and the run record of release 2.0.
   * - A4
     - The locked bench already has the twelve runs it may have, so new
       top-level runs cannot answer surviving mutants, and three new
       survivors would take the mutant score below the bar.
     - Medium
     - Survivors are answered by unit-bench tests. A bar that the locked
       bench still misses is listed with its figure and the survivors'
       places.
     - The unit benches named in the run record, and the mutants check.
   * - A5
     - A die goal equal to an outline derived from the revision's own
       synthesis passes with nothing recovered.
     - Medium
     - The goal comes from the planned size: die_area_um2 at most
       29,000 um2.
     - The goal in the sign-off configuration.
   * - A6
     - The model counts the 1,360 cycles from the edge that samples the
       last window sample. Counting from the entry to the covariance phase
       is the same edge only if the capture writer keeps its timing; one
       cycle less makes the window whose estimate ec - 7 starts 1,360
       cycles after the complete window commit where the model fails it
       with TIMEOUT, and a check of the count from the phase entry cannot
       see it.
     - High
     - The count starts at the cycle whose accepted sample completes the
       window, less the cycles by which a late basis word trails the last
       received sample, so the transform takes effect 1,360 cycles after
       the later port edge, whichever stream completes the window. The
       new bench showed that release 1.1 itself took 1,363 to 1,376 cycles
       (specification, section 12.8).
     - Training path unit bench: windows at 1,359, 1,360 and 1,361 cycles
       compared with the model, and the transform's time asserted in every
       run.
   * - A7
     - Nothing drains or clears the new pipeline state at the end of a
       phase, an abandon or a failure at ec. A unit that reports done with
       a write still pending has it frozen by its clock gate and fired
       into the next phase's memory words; an abandon or a TIMEOUT with
       the solver running leaves state that corrupts the next retrain.
     - High
     - Each unit reports done only when idle (no valid tag, pending sum,
       root or write). Every abort clears the valid bits, pass state,
       pending state, the root's busy flag, the 1,360 count, the held
       transform and the 3x3 outcome while the clock gate is open.
     - Training path unit bench: abandon after a drop, a core reset in
       each solve phase, each followed by a retrain compared with the
       model; the abandon and timeout scenarios.
   * - A8
     - The plan states the read-after-write wait only for z and w. In the
       3x3, the pivot of column 1 reads L_10 before its scaled value is
       written, so the transform is wrong.
     - Medium
     - The reads that can meet a pending result (z(i - 1), w(i + 1) and
       the 3x3's entries) wait until the write stage is idle. In the NxN
       factor the schedule keeps at least three sums between a row's write
       and its next read; no address interlock or assertion checks it
       (open).
     - Solver unit cases transform_a and transform_b, and every locked
       run that commits.
   * - A9
     - The plan saturates every scale input beyond its 63-bit window,
       which holds only for r at least 2^30. A dropped column has r = 0,
       and its result must be 0 even when its sum overflows the window
       (a model case gives a forward sum of -2.25 x 2^62 with z = 0).
     - Medium
     - r = 0 forces the result to 0 ahead of the overflow flag.
     - Solver unit case with an engineered Gram image in which a dropped
       column's sum overflows the window.
   * - A10
     - For streams outside the arrival rule, a 3x3 pivot failure is known
       about 500 cycles earlier than in release 1.1, so a commit point
       that falls within the first 1,360 cycles gives PIVOT where release
       1.1 gives TIMEOUT. At T = 36 the NxN solve also ends later, which
       moves the TIMEOUT boundary for such streams.
     - Medium
     - A 3x3 failure is reported as the model reports it, when it is
       known, so revision 2 follows the model where release 1.1 did not
       (specification, section 12.8). The later end of the solve at large
       T is stated in section 4.7, whose table gives revision 2's measured
       cycles; it stays within the limit of (W - 6) S.
     - Training path unit bench: the phase table at T = 24, 32 and 36
       against the limit.
   * - A11
     - The solver's cycle estimate leaves out the stalls that its own
       memory-port rules force; a count with them gives 43,500 to 44,000
       cycles at T = 36 against the 42,600 planned and the 45,000 budget.
     - Low
     - Measured cycles replace the estimate.
     - Solver unit bench and training path unit bench at T = 24, 32 and
       36.
   * - A12
     - The solver's cell estimate is below the plan's own cost of about
       three cells a register, which leaves the training path near 19,500
       to 19,800 cells and the block with little margin.
     - Medium
     - Cuts named before the RTL: wrapper read registers used as held
       words, the base register merged into the pending sum, no joined
       product register where timing allows.
     - The unit count of each synthesis (section 10.3).
   * - A13
     - The order covariance conjugates the lower order, the Gram matrix the
       row. A covariance pass set up like a Gram pass gives conj(C_ab).
     - Low
     - X is psi_b and Y psi_a for each covariance sum.
     - Gram unit bench windows with complex cross terms.
   * - A14
     - The transform saturates to 16 bits, and the product t21 t32 must
       use the saturated t21 and t32.
     - Low
     - sat16 in the round stage, and t21 and t32 taken from their output
       registers.
     - Solver unit transform cases.
   * - A15
     - A fallback that raises the transform when the 3x3 ends after the
       1,360 mark would break identity silently, and a count behind the
       training clock gate would stop while the gate is closed.
     - Low
     - The count runs on the free core clock. The RTL keeps the late
       release, which the cycle table excludes (the first two phases take
       at most 1,051 cycles); the bench asserts the time in every run.
     - Training path unit bench assertion.
   * - A16
     - The Gram engine's write of an event has one cycle of margin against
       the walk's next product; a register added in the write path would
       write the next sum.
     - Low
     - The event's cycles are written against the read-to-accumulator
       latency; a write register would move the walk's reads a cycle later.
     - Gram unit benches compare every Gram word at T = 24, 32 and 36.

5 Findings of revision 3
========================

Revision 3 closes release 2.0's function at 833 ps (specification, section
13). Findings G1 to G5 were found in the request for the revision and fixed
in it. Findings G6 onward come from an independent reading of the
revision's plan against the requirements and the specification, which
worked by hand from the RTL each alternative stage at its hand-over, the
lanes' bank reads against the LMS writes, the transform at 1,360 cycles,
core and register-port resets in each phase at 833 ps with the bench's
edge times, clock gate enables a stage earlier and later, scan, the port
shares, hold with the planned tree, and the power and die goals.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - At 833 ps the locked resets run holds register-port resets for
       3.865 ns, less than one clk_reg period, and nine of them miss a
       rising or a falling clk_reg edge. The twelve runs pass, but no
       document gave the outcome.
     - Low
     - Specification section 13.7 states it.
     - The locked bench at 833 ps on revision 3's RTL and netlists (the
       run of record); the unit run pulse.
   * - G2
     - One more stage in the lane pipeline would move the tap line's push
       to 28 cycles while INFO.QLAT reads 27, and every in-rule output
       still passes, so the locked bench would not see it.
     - Medium
     - QLAT stays exact; a unit run of the tap line and lanes asserts the
       push cycle.
     - Unit runs qtime_t24, qtime_t32 and qtime_t36 (500 pushes each, all
       at QLAT); the planted extra stage qtime_push_late fails.
   * - G3
     - The power goal of 79.6 mW x 1200 / 1062.5 = 89.9 mW was called
       release 2.0's energy per sample, but sign-off adds the memories'
       21.5 mW unscaled and leakage does not scale, so the unchanged design
       measures about 87.0 mW and the goal's allowance was unstated.
     - Medium
     - The goal stays 89.9 mW with its derivation and the 2.9 mW it
       leaves (specification, section 13.9).
     - power_mw and workload_energy_nj of the run of record.
   * - G4
     - The die goal was written as 30,400 um2 (5% gives 30,389) and
       required the rule's outline to fall within it, which a larger
       netlist cannot do.
     - Medium
     - 30,389 um2, with the cell area it allows (about 9,030 um2 after the
       scan swap) stated, and a miss handled as a listed goal.
     - die_area_um2 goal of the run of record.
   * - G5
     - The request allowed release 3.0 with a listed goal and also required
       the release run to pass, which it cannot with a row open.
     - Low
     - For a release that is not signed off, its verdict is recorded with
       the open goal.
     - The release record.
   * - G6
     - The lane and LMS alternatives of section 13.3 collide at S = 10: the
       LMS writes slot s at edge S + 9 + s and the next estimate reads it
       at 2 S - 10 + s, one cycle later. A stage on either side puts the
       read and the write on one edge, and estimate e + 1 takes the old
       coefficient, against section 3.7.
     - Medium
     - No stage is added in revision 3. Section 13.3 states that either
       alternative needs a write-first bypass in the bank wrapper at
       S = 10 (about 350 cells) and that from S = 11 neither does.
     - The schedule is unchanged; the locked runs and the LMS unit bench
       cover it. A future stage needs the unit run the finding names.
   * - G7
     - The evidence that no stage is needed was read with release 2.0's
       tree. Feeding the memories one level earlier takes a buffer delay
       from every path into a memory input, and logic into the capture
       memory was already a failing group at 833 ps.
     - Medium
     - The run of record times the block with the new tree. One level is
       kept for every memory because every write path keeps setup margin
       at SS and hold at FF (section 13.5).
     - Run SO12: setup and hold at every memory pin with the new tree;
       hold buffers at memory inputs against release 2.0's tree.
   * - G8
     - Section 13.7 said that a register-port reset spanning no rising
       clk_reg edge leaves the request in flight unaffected. The bench's
       master drops reg_req across the reset, and the bridge abandons a
       request whenever it samples reg_req low: at cycle 104725 of the
       resets run the read of 0x07 gets no acknowledge and the bridge's
       reset never asserts.
     - Medium
     - Section 13.7 states the outcome by the rising edges spanned and by
       the reg_req level.
     - Unit run pulse (240 pulses of zero, one and two rising edges,
       both kinds of master); the locked resets run measured pulse by
       pulse at 833 ps (*Unit Testbenches*, section 2.2).
   * - G9
     - The basis generator's alternative reads the delay memory before the
       transmit edge, which needs a speculative read in every idle cycle,
       and moves psi_valid, on which retrain control's transform count
       (14 cycles after the transmit edge) relies, so the transform would
       come at 1,359 cycles.
     - Low
     - Section 13.3 names the speculative read and keeps psi_valid at 14
       cycles for any such stage.
     - The schedule is unchanged; the training path unit bench's windows
       at 1,359, 1,360 and 1,361 cycles.
   * - G10
     - "One cycle more a product" for the solver's alternative would cost
       about 26,000 cycles at T = 36 against 6,224 to spare; only a
       pipelined stage fits, and its later write narrows the margin that
       finding A8 relies on.
     - Low
     - Section 13.3 states a pipelined stage paid at each dependency.
     - The training path unit bench's factor interlock check at T = 24,
       32 and 36 (39,522, 66,042 and 82,878 reads, none of a pending
       result); the planted early read path_read_early fails.
   * - G11
     - The clk_reg root delay moves clk_reg's insertion from about 97 ps
       to about clk_core's, which the top must balance, and moves the
       crossing's hold risk to the clk_core to clk_reg paths rather than
       removing it.
     - Low
     - Section 13.6 and the integration notes give the new insertion; the
       flow repairs hold on both directions of the crossing in shift and
       capture.
     - Run SO12: hold in shift and capture at FF on both directions of
       the crossing; integration notes, section 6.1.
   * - G12
     - Section 13.6 said that each port share holds a buffer and a wire at
       most, but tx_valid reaches about 130 register enables and rx_valid
       about 67 through the acceptance logic.
     - Low
     - Section 13.6 states the real paths; the functional mode's port
       budgets time them with the port registers' skew.
     - Run SO12: slack of the functional mode at SS, port skew in the
       clocks check.
   * - G13
     - The outline's utilization is 52.04%, slightly over 52%, where
       release 2.0's was 51.97%.
     - Low
     - None: the rule rounds the width to the nearest site and the height
       to the nearest row, so the utilization lands within about 0.1% of
       52% either way, and the floorplan check holds it to 52 +- 1%.
     - The utilization check of the run of record and the floorplan check
       in CI.

6 Findings of revision 4
========================

Revision 4 gates the clocks of release 3.0 by use and adds spare cells
(specification, section 14). Findings W1 to W4 were found in the request
for the revision and fixed in it. Findings W5 onward come from an
independent reading of the revision's plan against the requirements and
the specification, which worked through the LMS burst at S = 10 with the
next estimate's reads, the zero fill during and after a core reset, the
commit's writes while the lanes read, a register read of a coefficient, a
DELAY write at D = 3 and D = 255, core and register-port resets with every
gate closed, scan shift and capture, the first cycle of each training and
solver phase, the enable paths at SS and FF, and the supply current.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Mode changes. A register group gated by its load enable alone keeps
       its value through a core reset: the basis generator's transform
       registers load only on commit, so after a commit and a reset in
       mid-traffic they stay nonzero, every estimate differs from the model
       and T21 reads back nonzero. can_data is the same.
     - High
     - Every register gate opens on its group's load enable or the unit's
       synchronized core reset, with scan_en on its test enable
       (specification, section 14.3). can_data is a port register and
       keeps its multiplexer.
     - Unit runs groups_t24, groups_t32 and groups_t36 read every register
       back after a core reset in mid-traffic and check can_data at the
       port; the planted transform_reset_drop and can_data_reset_drop fail
       them.
   * - W2
     - Errors. Spare flops off the chains fail the project's own scan check,
       and the library has no multiplexer cell.
     - High
     - Spare flops are the scan flop cell with every input tied and the
       prefix spare\_, which the scan rule (specification, sections 7.4 and
       14.9) and the scan check exempt with the reason; an AND-OR gate and
       an inverter stand in for a multiplexer. The spacing check fails on a
       layout with a spare removed.
     - The scan and spare checks of the run of record, and their self-test
       cases.
   * - W3
     - Ordinary operation. A write gate built from the LMS and commit writes
       would skip the zero fill, which writes every bank and the delay
       memory during a core reset and for 256 cycles after it, and the
       lanes would use coefficients from before the reset.
     - Medium
     - Each memory gate's enable is the macro's own enable as the RTL makes
       it, the zero fill included (specification, section 14.2).
     - The memory shadow over the locked runs and the whole-block unit
       runs, with the zero fills and the S-edge bursts counted; the
       planted bank_fill_drop and zero_fill_skip fail.
   * - W4
     - Budgets. The request's baseline listed leakage beside the groups that
       hold it, gave the training memories' clock duty as 71%, and counted
       every tap line flop as loading once a sample.
     - Low
     - Leakage is shown inside the groups, 67% and 2.3 mW are used, and the
       basis generator's 660 flops are added: 16.2 mW in all, with 0.7 mW
       left for the gates; the goal stays 72.0 mW.
     - Specification, sections 14.2 and 14.6; power of the run of record.
   * - W5
     - Mode changes. A gate on the load enable and the reset alone misses
       other terms that assign a group: restart loads the reference
       pointers with 3 - D, presets the receive queue's tags, and an
       out-of-range COEF_SEL clears the held coefficient. Gated without
       them, DELAY or the queue would be wrong after an enable.
     - High
     - A gate's load enable is the OR of every condition that assigns its
       group: the queue entries' gates include restart, the held
       coefficient's its clear. The reference pointers are loaded from the
       tx_valid port and keep their multiplexer (section 14.3).
     - The locked runs leads (DELAY at 3 and 255), registers and readback,
       the unit smoke runs with restarts at T = 24, 32 and 36, and
       groups_t24/t32/t36 (COEF_I and COEF_Q after a clear).
   * - W6
     - Errors. A reset term on a group without a reset reloads it during a
       core reset. The register file's read data must hold through a core
       reset while an acknowledge crosses (specification, section 7.2).
     - High
     - The register file's read data and its request words keep their
       multiplexers. The other groups without a reset take their inputs
       while a reset holds their gate open and are loaded again before
       they are read; this is visible in no output.
     - The locked resets run, which reads across core resets; the unit
       pulse run.
   * - W7
     - Ordinary operation. Gating every group that loads on an enable
       would put port registers and port-fed groups behind gates one tree
       level early, at the cost of the port's share of the path.
     - High
     - Port registers and groups loaded straight from a port keep their
       multiplexers (section 14.3); the list of gated groups is section
       14.4.
     - The clocks check (port registers within 41.6 ps of the mean) and
       the port timing of the run of record.
   * - W8
     - Timing. The wrapper's ICGx1 drives a memory clock pin of 25 fF in
       167 ps at SS with a slew of 329 ps, which breaks the clock slew limit
       and moves the memory pins behind their writers.
     - High
     - The layout sizes every memory gate to ICGx8DC and feeds it one tree
       level ahead of the registers (section 14.7).
     - Memory pin arrival against writers and readers, clock-pin slew and
       hold buffers on memory inputs in the run of record.
   * - W9
     - Timing. The same gate delay moves the memories' write address and
       data pins into hold repair at FF.
     - High
     - As W8; each memory's pin arrival and hold buffers are recorded.
     - The run of record's table by memory.
   * - W10
     - Test. An enable mutated to always on changes no data, the test
       enables never toggle in the functional runs, and a gate on an
       inverted clock is invisible in a simulation without delays.
     - Medium
     - Sign-off's mutant analysis replaces a mutant that changes no output
       as proved, and sets aside one that shows only when a test enable
       held at 0 by the scan entry rises. The gate edge check of the unit
       runs fails a gated clock that rises with its clock input low.
     - Mutants of the run of record; the planted gate_clock_inverted,
       which answers survivor 16 of the bench run.
   * - W11
     - Test. The locked testbench is the only proof that revision 4 acts
       as release 3.0 cycle for cycle.
     - Medium
     - The netlist is proved equal to revision 4's RTL; revision 4's RTL
       is not register for register equal to release 3.0's, because the
       reset terms reload groups without a reset and some registers were
       split or renamed, so no proof against release 3.0's RTL was run. The
       memory shadow and the locked runs compare behaviour instead.
     - Equivalence in CI and in the run of record; the gated unit runs.
   * - W12
     - Budgets. Gating makes the supply current bursty: the zero fill
       starts five memory clock pins at once, and an LMS burst runs one
       bank's write clock on 10 of 40 cycles. The static drop is judged at
       the workload's average.
     - Medium
     - With every gate open the block clocks as release 3.0 did, whose
       static drop at 87.5 mW was 1.66% (2.04% with the straps moved), so
       the drop of any mode is bounded by that. The integration notes give
       the current by mode, the largest step and the burst rate.
     - Static drop of the run of record and the moved-strap run; the
       integration notes, section 12.
   * - W13
     - Ordinary operation. A bank's read and write clocks come from two
       gates, and the register file's Liberty has no arc between them.
     - Low
     - The two gates of a bank stand side by side on one clock net, and the
       run of record gives the difference of the two pins' arrivals.
     - The run of record's memory clock table.
   * - W14
     - Test. Scan links between gated groups see the gates' delay.
     - Medium
     - The chains are ordered by clock leaf after the tree; link hold
       buffers are counted.
     - Shift-mode hold at FF and the hold buffers by cause in the run of
       record.
   * - W15
     - Timing. Section 14 gave the gates' setup as about 40 ps and every
       register enable as a stage register; the cell's setup is 57 to 155
       ps, and some enables are decoded or come from gated trees.
     - Low
     - Section 14.5 corrected; the run of record lists the worst gating
       checks.
     - Gating slack of the run of record.
   * - W16
     - Budgets. Section 14.2 gave the Gram memory 2's idleness to the
       workload, miscounted the flops and called the clock energy per edge.
     - Low
     - Corrected: the word layout leaves it unused at T = 24, and 1.345 pJ
       is per transition.
     - Specification, section 14.2.
   * - W17
     - Budgets. The tracking derivation left out the training path's
       combinational power and assumed that the LMS datapath switches more.
     - Low
     - Restated as a few mW below the workload's figure, still a
       derivation.
     - Specification, section 14.6.
   * - W18
     - Test. The memories are written with shifting data in shift mode,
       which the plan did not state.
     - Low
     - Stated in section 14.8; harmless, as in release 3.0.
     - The scan shift check of the run of record.
