.. ===========================================================================
.. interface.rst    Ports, registers and port protocols of dsic
.. ===========================================================================

==============
dsic Interface
==============

1 Ports
=======

Every port is synchronous to the clock named in its row. The edge column gives
the side of the block on which the pin is placed.

================  ====  =====  ==========  ======  ==============================================
Port              Dir   Width  Clock       Edge    Function
================  ====  =====  ==========  ======  ==============================================
clk_core          in    1                  south   Core clock, 941 ps
rst_core_n        in    1      async       south   Core reset, active low
tx_valid          in    1      clk_core    west    Transmit sample strobe
tx_data           in    24     clk_core    west    Transmit sample {I[11:0], Q[11:0]}
tx_train          in    1      clk_core    west    Marks the first preamble sample, with tx_valid
rx_valid          in    1      clk_core    west    Received sample strobe
rx_data           in    28     clk_core    west    Received sample {I[13:0], Q[13:0]}
can_valid         out   1      clk_core    east    Cancelled sample strobe
can_data          out   28     clk_core    east    Cancelled sample {I[13:0], Q[13:0]}
clk_reg           in    1                  north   Register clock, 250 MHz
rst_reg_n         in    1      async       north   Register-port reset, active low
reg_req           in    1      clk_reg     north   Request, held until acknowledged
reg_we            in    1      clk_reg     north   Write when 1, read when 0
reg_addr          in    8      clk_reg     north   Register address
reg_wdata         in    32     clk_reg     north   Write data
reg_ack           out   1      clk_reg     north   One-cycle acknowledge
reg_rdata         out   32     clk_reg     north   Read data, valid with reg_ack
scan_en           in    1      static      north   Scan shift enable
scan_mode         in    1      static      north   Test mode
scan_in           in    8      test clock  north   Scan chain inputs
scan_out          out   8      test clock  north   Scan chain outputs
================  ====  =====  ==========  ======  ==============================================

The sample streams are described in section 3 of the specification
(*dsic: Receive-Chain Digital Self-Interference Canceller*). A pulse is one
cycle of tx_valid or rx_valid. tx_train counts only with tx_valid. can_valid
is a one-cycle pulse three cycles after the edge that samples rx_valid.
can_data and reg_rdata keep their values between pulses. In func mode
scan_in is ignored. scan_out is tied low in the RTL and, once the chains are
stitched, shows the last flop of its chain in every mode, so its value in func
mode carries no meaning.

2 Register port protocol
========================

The master raises reg_req with reg_we, reg_addr and reg_wdata and holds all
four until the block answers with a one-cycle reg_ack. For a read, reg_rdata
carries the register's value in the cycle of reg_ack and keeps it until the
next acknowledge. For a write, reg_rdata keeps the data of the previous read. reg_rdata has no
reset value, is undefined until the first read, and holds through a
register-port reset. A master should drop reg_req in a register-port reset
and keep it low over at least one rising edge of clk_reg. A request whose
reg_req falls before its acknowledge is abandoned: from the first rising edge
of clk_reg that samples reg_req low, it gets no acknowledge, even if the core
completes it. An acknowledge can therefore appear in a register-port reset
only before the master has dropped reg_req, with valid read data, and never
completes a request raised after the reset. A master that keeps reg_req
high through the reset instead gets one acknowledge for that request, as
section 4 states, and after it follows the rules below as for any request.
The master may keep reg_req high in the cycle after reg_ack to start the next
request, with the new address and data. A request is taken only while the
bridge is idle, so back-to-back requests are served in order. A request takes
about three clk_reg cycles plus four clk_core cycles from reg_req to reg_ack.

3 Registers
===========

The address is a word address. Unlisted addresses read as 0 and ignore
writes. The fields are listed below. RW fields read back what was written,
after the stated clamps, and bits outside the listed fields read 0 and ignore
writes. W1C bits are cleared by writing 1.

=====  ==============  ======  ============  ===============================================
Addr   Register        Access  Reset         Fields
=====  ==============  ======  ============  ===============================================
0x00   CTRL            RW      0x00000000    [0] ENABLE, [1] LMS_EN
0x01   DELAY           RW      0x00000003    [7:0] D, 3 to 255; a value below 3 is stored as 3
0x02   STEP            RW      0x001F1F1F    [4:0] S1, [12:8] S3, [20:16] S5, LMS shifts
0x03   DLOAD           RW      0x00000000    [30:0] Gram diagonal load
0x04   RETRAIN         W / R   0x00000000    write [0] ARM; read [0] ARMED, [1] BUSY
0x05   STATUS          R/W1C   0x00000000    see below
0x06   RETRAIN_CYCLES  R       0x00000000    [31:0] cycles of the last retrain
0x07   COEF_SEL        RW      0x00000000    [5:0] index k; read [31] HOLD_VALID
0x08   COEF_I          R       0x00000000    held coefficient, I part sign-extended
0x09   COEF_Q          R       0x00000000    held coefficient, Q part sign-extended
0x0A   T21             R       0x00000000    active transform {I[15:0], Q[15:0]}
0x0B   T31             R       0x00000000    active transform {I[15:0], Q[15:0]}
0x0C   T32             R       0x00000000    active transform {I[15:0], Q[15:0]}
0x0D   INFO            R       see below     [7:0] T, [15:8] S, [23:16] QLAT
=====  ==============  ======  ============  ===============================================

The STATUS bits are these.

=====  ==============  ======  ========================================================
Bit    Name            Access  Set by
=====  ==============  ======  ========================================================
0      INIT            R       memory initialization after a core reset
1      ARMED           R       RETRAIN.ARM, cleared at the retrain start
2      BUSY            R       retrain start, cleared at the commit or the failure
3      DONE            W1C     a commit
4      FAIL            W1C     a failed retrain
5      TX_OVERRUN      W1C     a dropped transmit pulse
6      RX_OVERRUN      W1C     a dropped received pulse
7      LATE            W1C     a received sample passed without its estimate
8      QUEUE_OVERFLOW  W1C     an estimate dropped at a full queue
10:9   FAIL_CAUSE      R       1 PIVOT, 2 CAPTURE, 3 TIMEOUT; 0 after reset
=====  ==============  ======  ========================================================

3.1 Register timing
-------------------

A write takes effect in the core at the clk_core edge at which the request is
served, before the acknowledge starts back. CTRL.ENABLE and DELAY act at that
edge as section 3.1 of the specification states. DELAY written while ENABLE is
1 is stored and read back at once, and is used from the next 0 to 1 write of
ENABLE. STEP, LMS_EN and DLOAD act from the next clk_core cycle. DLOAD is
taken when the training window is complete, so a write during a retrain is
used by that retrain only if it lands before then. STATUS.INIT cannot be read
as 1, because no access is served during the initialization. BUSY falls at
the clk_core edge that sets DONE, or FAIL with its FAIL_CAUSE, so a read of
STATUS or RETRAIN shows a retrain either in progress or finished.

4 Meeting requests
==================

The table gives the outcome wherever two requests meet on one address or
resource.

=============================================  ================================================================
Case                                           Outcome
=============================================  ================================================================
Coefficient read during an LMS update          A write of COEF_SEL starts a latch of the whole 46-bit word at
                                               the next read of that address by its lane while an estimate
                                               is being built, or at the next cycle in which no estimate
                                               holds the bank. The lane reads before the LMS writes, so the
                                               held word is the coefficient from before that period's
                                               update. COEF_I and COEF_Q return the two halves of the same
                                               held word. HOLD_VALID is 0 from the COEF_SEL write until the
                                               latch. An index k of N or more latches zero at once.
Coefficient read with no samples running       The same, before the first enable, while ENABLE is 0 and while
                                               the streams pause. No register access waits for a sample:
                                               COEF_SEL, COEF_I and COEF_Q are acknowledged as any register,
                                               and HOLD_VALID rises at most 21 clk_core cycles after the edge
                                               that serves the COEF_SEL write, with or without samples.
Coefficient read during a retrain              The active page is read. The solver writes only the idle page.
Register write during a retrain                Takes effect as in section 3.1. DELAY is used from the next
                                               enable, so the running retrain keeps its D.
ARM during a retrain                           Acknowledged, no effect. No second retrain is queued.
ARM while armed                                No change.
STATUS W1C and a setting event in one cycle    The bit is set (the event wins).
DELAY written while samples run                Stored, used from the next 0 to 1 write of CTRL.ENABLE.
ENABLE cleared during a retrain                The retrain is abandoned without a commit, BUSY and ARMED
                                               are cleared and FAIL is not set.
Transmit and received pulse in one cycle       Both are taken. Their order is free.
Request across a core reset                    A request held across the reset is served after STATUS.INIT
                                               falls. An acknowledge already crossing completes with the
                                               data read before the reset.
Request across a register-port reset           A request that had reached the core may complete there
                                               without an acknowledge. The bridge raises no new request until
                                               it has sampled the core's acknowledge low in four clk_reg
                                               cycles in a row after its reset, so the late acknowledge of
                                               the cut request never completes the next one. Masters should
                                               drop reg_req during a register-port reset. A master that keeps
                                               its request through the reset gets one acknowledge for it,
                                               in the first clk_reg cycles of the reset, before the bridge
                                               sees it, or after the bridge has served the request again.
                                               A write of ARM or a W1C write can then act twice.
First access after a core reset                Served after the 256-cycle initialization, with reset values.
First access after a register-port reset       Served normally once the bridge is out of reset.
Sample pulses during initialization            Ignored. They are not numbered and set no status.
ENABLE written between a transmit pulse and    The first transmit pulse after the write is transmit sample 0
its received pulse                             and the first received pulse at its edge or later is received
                                               sample 0. A received pulse between the write and transmit
                                               sample 0 passes unchanged, unnumbered and without LATE.
=============================================  ================================================================

5 ECO 1: order dropping
=======================

Release 1.1 adds two registers to the map of section 3, for the order
dropping of the specification's section 11. Every other register, port and
protocol is unchanged. With ORDER_CTRL.DROP_EN at 0 since the last core
reset, every access reads and acts exactly as in release 1.0, so the two
addresses then read 0 as unlisted addresses did.

=====  ==========  ======  ==========  =====================================================
Addr   Register    Access  Reset       Fields
=====  ==========  ======  ==========  =====================================================
0x0E   ORDERS      R       0x00000000  [7:0] DROP3, [15:8] DROP5: columns dropped by the
                                       solve of the coefficient set in use
0x0F   ORDER_CTRL  RW      0x00000000  [0] DROP_EN: 1 selects order dropping
=====  ==========  ======  ==========  =====================================================

Bit d of DROP3 is set when the phi3 coefficient of delay d (k = T + d) was
dropped, and bit d of DROP5 when the phi5 coefficient of delay d
(k = T + 8 + d) was. An order whose byte reads 0xFF had all its columns
dropped. The addresses one bit away
from 0x0E and 0x0F (0x0A to 0x0D aside) stay unlisted and read 0.

5.1 Timing and resets
---------------------

A write of DROP_EN acts as a write of DLOAD does (section 3.1). The value
held when the training window is complete decides the rule of that retrain,
so a write during a retrain is used by it only if it lands before then.

ORDERS changes only at a commit and at a core reset. At the clk_core edge
that sets STATUS.DONE, the edge at which the active page switches, it takes
the drop flags of the committing retrain, which are all 0 for a retrain that
took DROP_EN at 0. A read of ORDERS that follows a read of DONE as 1 therefore
returns the new flags. A read during a retrain returns the flags of the set in
use.
A retrain that fails (PIVOT, CAPTURE or TIMEOUT) or is abandoned by clearing
CTRL.ENABLE leaves ORDERS unchanged, whatever it dropped, and the next
retrain starts its flags afresh.

A core reset returns both registers to 0, and the first access after the
initialization reads 0. A register-port reset changes neither, so the first
access after it reads the values held before.

LMS may move the coefficients of dropped columns after the commit, and
ORDERS does not follow it: the register gives what the solve dropped. To
hold a dropped order at zero, software sets that order's STEP shift to 31.

5.2 Meeting requests
--------------------

The table adds the outcomes of the new registers to those of section 4.

=============================================  ================================================================
Case                                           Outcome
=============================================  ================================================================
ORDER_CTRL written during a retrain            Used by that retrain if it lands before the window is complete,
                                               else from the next retrain.
ORDERS read after DONE is seen as 1            The flags of the committed retrain.
ORDERS read during a retrain                   The flags of the set in use, unchanged until the commit.
Retrain failed or abandoned after a drop       ORDERS, coefficients and transform unchanged.
ORDERS written                                 Acknowledged, no effect.
=============================================  ================================================================
