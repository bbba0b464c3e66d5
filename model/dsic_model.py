# ===========================================================================
# dsic_model.py    Sample-level reference model of the canceller
# ===========================================================================
"""Bit-exact sample-level model of the dsic block, timed by clk_core edge."""

import bisect
from collections import deque

try:
    from . import fixed as fx
except ImportError:
    import fixed as fx

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

WINDOW = 256
WAIT = 6400
LMS_DELAY = 6
QUEUE_DEPTH = 6
INIT_CYCLES = 256

# Cycles from the complete window to the solved transform: order covariance
# and 3x3 transform of the specification's cycle budget
TRANSFORM_CYCLES = 1052 + 308
SHADOW_WORDS = 7

CTRL, DELAY, STEP, DLOAD, RETRAIN, STATUS, RETRAIN_CYCLES = range(7)
COEF_SEL, COEF_I, COEF_Q, T21, T31, T32, INFO = range(7, 14)
ORDERS, ORDER_CTRL = 0x0E, 0x0F

ST_INIT, ST_ARMED, ST_BUSY, ST_DONE, ST_FAIL = 0, 1, 2, 3, 4
ST_TX_OVERRUN, ST_RX_OVERRUN, ST_LATE, ST_QUEUE_OVERFLOW = 5, 6, 7, 8
W1C_MASK = 0x1F8

PIVOT, CAPTURE, TIMEOUT = 1, 2, 3

MASK32 = (1 << 32) - 1


class Retrain:
    """State of one retrain from its start to its commit point."""

    def __init__(self, m0, cycle, delay):
        self.m0 = m0
        self.start_cycle = cycle
        self.e0 = m0 + delay
        self.ec = self.e0 + WINDOW + WAIT
        self.psi = [None] * WINDOW
        self.y = [None] * WINDOW
        self.filled = 0
        self.capture_failed = False
        self.capture_end = None
        self.solved = False
        self.cause = None
        self.result = None


class Dsic:
    """Sample-level model of dsic for LINEAR_TAPS = taps."""

    def __init__(self, taps=32):
        if not 24 <= taps <= 36:
            raise ValueError("LINEAR_TAPS must lie in 24..36")
        self.taps = taps
        self.n_coef = taps + 16
        self.period = -(-self.n_coef // 4)
        self.qlat = 3 * self.period - 3
        self.log_estimates = True
        self.reset_core()

    # -----------------------------------------------------------------------
    # Resets
    # -----------------------------------------------------------------------

    def reset_core(self, cycle=None):
        """Core reset whose synchronized release is at edge cycle.

        The initialization holds edges cycle to cycle + 255, so the first
        sample that can be accepted is at edge cycle + 256. With cycle=None the
        initialization is taken as over, which is also the state in which the
        model is constructed.
        """
        self.init_end = None if cycle is None else cycle + INIT_CYCLES
        self.now = cycle

        # the solver is taken to finish in time unless a run time is given
        self.solver_cycles = getattr(self, "solver_cycles", None)
        self.transform_cycles = getattr(self, "transform_cycles", TRANSFORM_CYCLES)

        # registers
        self.enable = 0
        self.lms_en = 0
        self.delay_reg = 3
        self.step = (31, 31, 31)
        self.dload = 0
        self.coef_sel = 0
        self.hold_valid = 0
        self.held = fx.ZERO
        self.retrain_cycles = 0
        self.status = 0
        self.fail_cause = 0
        self.armed = 0
        self.busy = 0
        self.transform = (fx.ZERO, fx.ZERO, fx.ZERO)
        self.drop_en = 0
        self.orders = 0

        # memories
        self.delay_mem = [0] * 256
        self.banks = [[fx.ZERO] * 32 for _ in range(4)]
        self.page = 0

        # streams
        self.last_tx = None
        self.last_rx = None
        self.delay = 3
        self.tx_num = 0
        self.rx_num = 0
        self.tx0_cycle = None
        self.rx_waiting = None
        self.refs = {}
        self.phi_cache = {}
        self.line = {}
        self.position = {}
        self.shifts = 0
        self.recent_starts = deque(maxlen=SHADOW_WORDS)
        self.queue = deque()
        self.pushes = deque()
        self.errors = {}
        self.pending_lms = None
        self.pauses = []
        self.lane_cache = {}

        # retrain and records
        self.retrain = None
        self.solver = None
        self.history = []
        self.estimates = {}
        self.starts = []

    def reset_reg(self):
        """Register-port reset: the bridge only, no effect on the core."""

    # -----------------------------------------------------------------------
    # Time
    # -----------------------------------------------------------------------

    def _in_init(self, cycle):
        return self.init_end is not None and cycle < self.init_end

    def _advance(self, cycle):
        while self.pushes and self.pushes[0][0] <= cycle:
            self._push(*self.pushes.popleft())
        if self.pending_lms is not None and cycle > self.pending_lms[1] + self.period:
            self._resolve_lms()
        self.now = cycle if self.now is None else max(self.now, cycle)

    def flush(self):
        """Complete every pending event, as when both streams have stopped."""
        while self.pushes:
            self._push(*self.pushes.popleft())
        self._resolve_lms()

    def _settle(self, cycle):
        if cycle is None:
            self.flush()
            return
        if self.init_end is not None and cycle < self.init_end:
            cycle = self.init_end
        self._advance(cycle)

    # -----------------------------------------------------------------------
    # Registers
    # -----------------------------------------------------------------------

    def write(self, addr, data, cycle=None):
        """Register write served at edge cycle.

        With cycle=None every pending event is completed first, as when both
        streams have been quiet for a while. An access inside the
        initialization is served at its end.
        """
        self._settle(cycle)
        data &= MASK32
        if addr == CTRL:
            enable = data & 1
            if enable and not self.enable:
                self._start_numbering()
            elif self.enable and not enable:
                # an armed but not yet started retrain is dropped as well
                if self.busy:
                    self.history.append(("abandon", self.now))
                self.retrain = None
                self.busy = 0
                self.armed = 0
                self.pending_lms = None
            self.enable = enable
            self.lms_en = (data >> 1) & 1
        elif addr == DELAY:
            self.delay_reg = max(data & 0xFF, 3)
        elif addr == STEP:
            self.step = (data & 0x1F, (data >> 8) & 0x1F, (data >> 16) & 0x1F)
        elif addr == DLOAD:
            self.dload = data & 0x7FFFFFFF
        elif addr == RETRAIN:
            if data & 1 and not self.busy:
                self.armed = 1
        elif addr == STATUS:
            self.status &= ~(data & W1C_MASK)
        elif addr == ORDER_CTRL:
            self.drop_en = data & 1
        elif addr == COEF_SEL:
            self.coef_sel = data & 0x3F

            # the bench writes while the streams are quiet, so the latch is at once
            self.held = self._bank_word(self.page, self.coef_sel)
            self.hold_valid = 1

    def read(self, addr, cycle=None):
        """Register read served at edge cycle as in write(), an unsigned 32-bit value."""
        self._settle(cycle)
        if addr == CTRL:
            return self.enable | self.lms_en << 1
        if addr == DELAY:
            return self.delay_reg
        if addr == STEP:
            return self.step[0] | self.step[1] << 8 | self.step[2] << 16
        if addr == DLOAD:
            return self.dload
        if addr == RETRAIN:
            return self.armed | self.busy << 1
        if addr == STATUS:
            return self.status_word()
        if addr == RETRAIN_CYCLES:
            return self.retrain_cycles & MASK32
        if addr == COEF_SEL:
            return self.coef_sel | self.hold_valid << 31
        if addr == COEF_I:
            return self.held[0] & MASK32
        if addr == COEF_Q:
            return self.held[1] & MASK32
        if addr in (T21, T31, T32):
            return fx.pack(self.transform[addr - T21], 16)
        if addr == INFO:
            return self.taps | self.period << 8 | self.qlat << 16
        if addr == ORDERS:
            return self.orders
        if addr == ORDER_CTRL:
            return self.drop_en
        return 0

    def status_word(self):
        """STATUS as read through the port (INIT is never seen there)."""
        word = self.status | self.armed << ST_ARMED | self.busy << ST_BUSY
        return word | self.fail_cause << 9

    def init_active(self, cycle):
        """STATUS.INIT at edge cycle."""
        return int(self._in_init(cycle))

    def _set(self, bit):
        self.status |= 1 << bit

    # -----------------------------------------------------------------------
    # Coefficient banks
    # -----------------------------------------------------------------------

    def _bank_word(self, page, k):
        return self.banks[k % 4][16 * page + k // 4]

    def coef(self, k):
        """Coefficient k of the active page as (I, Q)."""
        return self._bank_word(self.page, k)

    def coefs(self, page=None):
        """All N coefficients of a page (default the active one)."""
        page = self.page if page is None else page
        return [self._bank_word(page, k) for k in range(self.n_coef)]

    def coef_used(self, k, e):
        """Coefficient k that estimate e read (the word a readback latches in its period)."""
        return self.estimates[e]["coefs"][k]

    def coef_after(self, k, e):
        """Coefficient k of estimate e's page once that estimate's LMS update has landed."""
        word = self.estimates[e]["coefs"][k]
        for event in self.history:
            if event[0] == "lms" and event[1] == e and event[4] == k:
                word = event[6]
        return word

    def latch_candidates(self, k, cycle):
        """Words a readback may hold after a COEF_SEL write at edge cycle while samples run.

        The lane's slot timing inside a period is left to the design, so the
        latch can fall in the period in progress or in the next one; with no
        estimate in progress it takes the word left by the last update.
        """
        place = bisect.bisect_right(self.starts, (cycle, float("inf")))
        words = []
        if place and cycle < self.starts[place - 1][0] + self.period:
            words.append(self.coef_used(k, self.starts[place - 1][1]))
            if place < len(self.starts) and self.starts[place][0] <= cycle + self.period:
                words.append(self.coef_used(k, self.starts[place][1]))
        elif place:
            words.append(self.coef_after(k, self.starts[place - 1][1]))
        else:
            words.append(self.coef(k))
        return list(dict.fromkeys(words))

    def _write_coef(self, page, k, word, event, number):
        old = self.banks[k % 4][16 * page + k // 4]
        self.banks[k % 4][16 * page + k // 4] = word
        self.history.append((event, number, self.now, page, k, old, word))

    # -----------------------------------------------------------------------
    # Enable
    # -----------------------------------------------------------------------

    def _start_numbering(self):
        self.delay = self.delay_reg
        self.tx_num = 0
        self.rx_num = 0
        self.tx0_cycle = None
        self.rx_waiting = None
        self.refs = {}
        self.phi_cache = {}
        self.line = {}
        self.position = {}
        self.shifts = 0
        self.recent_starts.clear()
        self.errors = {}
        self.pending_lms = None
        self.pauses = []
        self.pushes.clear()
        self.queue.clear()
        for tag in range(3):
            self.queue.append((tag, fx.ZERO))

    # -----------------------------------------------------------------------
    # Transmit stream
    # -----------------------------------------------------------------------

    def tx(self, cycle, data24, train=False):
        """Transmit pulse at edge cycle (events in cycle order, received first on a tie)."""
        if self._in_init(cycle):
            return
        self._advance(cycle)
        if self.enable and self.tx0_cycle is None:
            self._start_received(cycle)
        accepted = self.last_tx is None or cycle - self.last_tx >= self.period
        if not accepted:
            self._set(ST_TX_OVERRUN)
            if self.enable:
                m = self.tx_num
                self.tx_num += 1
                self.refs[m] = self.delay_mem[m % 256]
                self._window_drop_tx(m)
            return
        self.last_tx = cycle

        # acceptance runs while disabled too, but only an enabled pulse is numbered and stored
        if not self.enable:
            return

        m = self.tx_num
        self.tx_num += 1
        mark = 0
        if train and self.armed:
            mark = 1
            self.armed = 0
            self.busy = 1
            self.fail_cause = 0
            self.retrain = Retrain(m, cycle, self.delay)
            self.history.append(("start", m, cycle))
        word = mark << 24 | (data24 & 0xFFFFFF)
        self.delay_mem[m % 256] = word
        self.refs[m] = word
        if m % 256 == 255:
            self._prune(m)

        self._resolve_lms()
        self._start_estimate(m + 3, cycle)

    def _window_drop_tx(self, m):
        # a window reference lost, or a window estimate never started
        rt = self.retrain
        if rt is None:
            return
        if rt.m0 <= m < rt.m0 + WINDOW or rt.e0 <= m + 3 < rt.e0 + WINDOW:
            rt.capture_failed = True

    def _prune(self, m):
        oldest = m - 2 * WINDOW
        self.refs = {j: v for j, v in self.refs.items() if j >= oldest}
        self.phi_cache = {j: v for j, v in self.phi_cache.items() if j >= oldest}
        self.position = {e: v for e, v in self.position.items() if e >= oldest}
        self.line = {p: j for p, j in self.line.items() if p >= self.shifts - 2 * WINDOW}

    def reference(self, j):
        """Reference word x[j] as read from the delay memory, {mark, x}."""
        if j < 0:
            return 0
        return self.refs[j]

    def _phi(self, j):
        hit = self.phi_cache.get(j)
        if hit is None:
            if j < 0:
                hit = (fx.ZERO, fx.ZERO, fx.ZERO)
            else:
                psi = fx.raw_basis(fx.unpack(self.refs[j], 12))
                hit = fx.decorrelate(psi, self.transform)
            self.phi_cache[j] = hit
        return hit

    def regressor(self, e, back=0):
        """Regressor u_k(e - back) for k < N under the active transform.

        The line shifts once per started estimate, so u_k(e - back) is the
        word delay(k) + back places down the line at estimate e. After a
        dropped transmit pulse the line lacks that pulse's reference.
        """
        top = self.position[e] - back
        refs = [self.line.get(top - k, -1) for k in range(self.taps)]
        u = [self._phi(j)[0] for j in refs]
        u += [self._phi(j)[1] for j in refs[:8]]
        u += [self._phi(j)[2] for j in refs[:8]]
        return u

    # -----------------------------------------------------------------------
    # Estimate
    # -----------------------------------------------------------------------

    def _start_estimate(self, e, cycle):
        rt = self.retrain
        if rt is not None and self.busy and e >= rt.ec:
            self._commit_point(e, cycle)

        words = self.coefs()
        self.position[e] = self.shifts
        self.line[self.shifts] = e - self.delay
        self.shifts += 1
        self.recent_starts.append(cycle)
        u = self.regressor(e)
        re = im = 0
        for word, x in zip(words, u):
            c = self.lane_cache.get(word)
            if c is None:
                if len(self.lane_cache) > 4096:
                    self.lane_cache.clear()
                c = self.lane_cache[word] = fx.lane_coef(word)
            re += c[0] * x[0] - c[1] * x[1]
            im += c[0] * x[1] + c[1] * x[0]
        assert -(1 << 31) <= re < 1 << 31 and -(1 << 31) <= im < 1 << 31
        est = (fx.rhte(re, 11), fx.rhte(im, 11))
        self.pushes.append((cycle + self.qlat, e, est))
        if self.log_estimates:
            self.starts.append((cycle, e))
            self.estimates[e] = {"cycle": cycle, "page": self.page, "coefs": tuple(words),
                                 "transform": self.transform, "acc": (re, im), "est": est}

        # capture
        if rt is not None and self.busy and rt.e0 <= e < rt.e0 + WINDOW:
            n = e - rt.e0
            rt.psi[n] = fx.raw_basis(fx.unpack(self.refs[rt.m0 + n], 12))
            rt.filled += 1
            self._capture_check(cycle)

        # LMS
        self.pauses = [p for p in self.pauses if e < p[1]]
        paused = any(p[0] <= e < p[1] for p in self.pauses)
        if rt is not None and self.busy and e >= rt.e0:
            paused = True
        if self.lms_en and not paused:
            self.pending_lms = (e, cycle, self.step)

    def _push(self, cycle, tag, est):
        if len(self.queue) >= QUEUE_DEPTH:
            self._set(ST_QUEUE_OVERFLOW)
            return
        self.queue.append((tag, est))

    # -----------------------------------------------------------------------
    # Received stream
    # -----------------------------------------------------------------------

    def rx(self, cycle, data28):
        """Received pulse at edge cycle; can_data of an accepted sample, else None."""
        if self._in_init(cycle):
            return None
        self._advance(cycle)
        accepted = self.last_rx is None or cycle - self.last_rx >= self.period
        if accepted:
            self.last_rx = cycle
        else:
            self._set(ST_RX_OVERRUN)
        data28 &= (1 << 28) - 1

        # Received pulses are numbered from the edge of transmit sample 0 on.
        # One that comes earlier, or before a transmit pulse of the same edge
        # that the caller has still to give, waits unnumbered.
        if self.enable and self.tx0_cycle is None:
            self.rx_waiting = (cycle, accepted, data28)
            return data28 if accepted else None
        if not self.enable:
            return data28 if accepted else None
        can = self._receive(cycle, accepted, data28)
        return None if can is None else fx.pack(can, 14)

    def _start_received(self, cycle):
        """Transmit sample 0 at edge cycle: a received pulse of the same edge is received sample 0."""
        self.tx0_cycle = cycle
        waiting = self.rx_waiting
        self.rx_waiting = None
        if waiting is not None and waiting[0] == cycle:
            can = self._receive(*waiting)

            # received sample 0 meets its zero estimate, so the output given is unchanged
            assert can is None or fx.pack(can, 14) == waiting[2]

    def _receive(self, cycle, accepted, data28):
        r = self.rx_num
        self.rx_num += 1
        rt = self.retrain
        if not accepted:
            if rt is not None and rt.e0 <= r < rt.e0 + WINDOW:
                rt.capture_failed = True
            return None

        y = fx.unpack(data28, 14)
        while self.queue and self.queue[0][0] < r:
            self.queue.popleft()
        if self.queue and self.queue[0][0] == r:
            est = self.queue.popleft()[1]
            can = fx.csat(fx.csub(y, est), 14)
            own = True
        else:
            can = y
            own = False
            self._set(ST_LATE)
        self.errors[r] = (cycle, can, own)
        self.errors.pop(r - 64, None)

        if rt is not None and self.busy and rt.e0 <= r < rt.e0 + WINDOW:
            rt.y[r - rt.e0] = y
            rt.filled += 1
            self._capture_check(cycle)
        return can

    # -----------------------------------------------------------------------
    # LMS
    # -----------------------------------------------------------------------

    def _resolve_lms(self):
        pending = self.pending_lms
        self.pending_lms = None
        if pending is None:
            return
        e, cycle, step = pending
        record = self.errors.get(e - LMS_DELAY)
        if record is None or not record[2] or record[0] > cycle + self.period:
            return
        err = record[1]
        u = self.regressor(e, LMS_DELAY)
        for k in range(e % 4, self.n_coef, 4):
            order = fx.coef_map(k, self.taps)[0]
            word = fx.lms_step(self._bank_word(self.page, k), err, u[k], step[order])
            self._write_coef(self.page, k, word, "lms", e)

    # -----------------------------------------------------------------------
    # Retrain
    # -----------------------------------------------------------------------

    def _capture_check(self, cycle):
        rt = self.retrain
        if rt.filled < 2 * WINDOW or rt.capture_end is not None:
            return
        rt.capture_end = cycle
        if not rt.capture_failed:
            self._solve(rt)

    def _solve(self, rt):
        # DLOAD and DROP_EN are taken when the window is complete, which a bench that
        # writes them only between bursts cannot tell from the end of the Gram phase
        psi = rt.psi
        y = rt.y
        dload = self.dload
        drop = self.drop_en
        cov = fx.order_covariance(psi)
        t, factor3, fail3 = fx.transform(cov, drop=drop)
        result = {"psi": psi, "y": y, "C": cov, "L3": factor3, "t": t, "dload": dload,
                  "drop": drop, "phi": None, "g": None, "c": None, "L": None, "z": None,
                  "w": None, "fail": None, "orders": 0}
        rt.result = result
        self.solver = result
        rt.solved = True
        if fail3 is not None:
            result["fail"] = ("order", fail3)
            rt.cause = PIVOT
            return

        phi = [fx.decorrelate(p, t) for p in psi]
        g, c = fx.gram(phi, y, self.taps, dload)
        result.update(phi=phi, g=[row[:] for row in g], c=c[:])

        # every column of an order that the 3x3 dropped is dropped in the NxN too
        droppable = ()
        forced = []
        if drop:
            droppable = range(self.taps, self.n_coef)
            for order in fx.dropped(factor3):
                first = self.taps + 8 * (order - 1)
                forced += range(first, first + 8)
        result["forced"] = forced
        factor, fail = fx.cholesky(g, droppable=droppable, forced=forced)
        result["L"] = factor
        if fail is not None:
            result["fail"] = ("gram", fail)
            rt.cause = PIVOT
            return
        z, w = fx.substitution(factor, c)
        result.update(z=z, w=w)
        result["orders"] = sum(1 << (k - self.taps) for k in fx.dropped(factor))
        idle = self.page ^ 1
        for k in range(self.n_coef):
            self._write_coef(idle, k, w[k], "solver", rt.m0)

    def _commit_point(self, e, cycle):
        rt = self.retrain
        self.retrain_cycles = (cycle - rt.start_cycle) & MASK32
        cause = None
        if rt.capture_failed:
            cause = CAPTURE
        elif rt.capture_end is None:
            # window still incomplete at the commit point, so the solver has not finished
            cause = TIMEOUT
        elif self.solver_cycles is not None and cycle < rt.capture_end + self.solver_cycles:
            cause = TIMEOUT
        elif rt.cause is not None:
            cause = rt.cause
        elif len(self.recent_starts) < SHADOW_WORDS or self.recent_starts[0] <= rt.capture_end + self.transform_cycles:
            # the shadow words of positions 1 to 7 were not all formed under the new transform
            cause = TIMEOUT

        if cause is None:
            self.page ^= 1
            self.transform = rt.result["t"]
            self.orders = rt.result["orders"]
            self.phi_cache = {}
            self._set(ST_DONE)
            self.history.append(("commit", e, cycle, self.page))
        else:
            self.fail_cause = cause
            self._set(ST_FAIL)
            self.history.append(("fail", e, cycle, cause))
        self.busy = 0
        self.pauses.append((rt.e0, rt.ec + LMS_DELAY))
        self.retrain = None
