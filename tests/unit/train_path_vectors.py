# ===========================================================================
# train_path_vectors.py    Runs of the whole training path bench
# ===========================================================================
"""Write the runs of train_path_tb from the reference model.

Each run is a folder of tests/cases/unit_train_path with case.txt, the
windows (window<i>.hex, one line a window sample, {psi[71:0], y[27:0]} as 25
hex digits) and, where a run forces the Gram memories, gram<i>.hex (768
words of 128 bits, memory w / 256 at address w mod 256). The model is run at
the block's ports: transmit and received pulses and register writes at clock
edges. The bench drives the training path boundary with the latencies of the
real-time path, so an event of the model at edge c is seen by the training
path at edge c plus the latency below.
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dsic_model as dm  # noqa: E402
import fixed as fx  # noqa: E402

OUT = os.path.join(ROOT, "tests", "cases", "unit_train_path")

# ---------------------------------------------------------------------------
# Boundary latencies in clk_core edges
# ---------------------------------------------------------------------------

# est_start of transmit sample m is sampled 4 edges after the edge that
# samples tx_valid, its raw basis 10 edges after that, and rxs_valid 1 edge
# after the edge that samples rx_valid. A register write served at edge c
# acts on the training path from edge c + 1.
TX_LATENCY = 4
PSI_LATENCY = 14
RX_LATENCY = 1
WRITE_LATENCY = 1

M0 = 20
WINDOW = dm.WINDOW
WAIT = dm.WAIT
BUDGET = {24: 63940, 32: 76728, 36: 83122}


def ceil_div(a, b):
    return -(-a // b)


# ---------------------------------------------------------------------------
# Windows
# ---------------------------------------------------------------------------


def leakage(xs, rng, noise=40):
    """Received window of a fixed leakage of psi1 and psi3 plus noise."""
    psi = [fx.raw_basis(x) for x in xs]
    y = []
    for n in range(WINDOW):
        acc = (0, 0)
        for d, gain in ((0, (3, 1)), (1, (-1, 2)), (4, (1, 0))):
            if n - d >= 0:
                acc = fx.cadd(acc, fx.cmul(psi[n - d][0], gain))
        acc = fx.cadd(acc, fx.cmul(psi[n][1], (2, -1)))
        acc = fx.cadd(acc, (rng.randint(-noise, noise), rng.randint(-noise, noise)))
        y.append(fx.csat((acc[0] // 2, acc[1] // 2), 14))
    return y


def full_window(seed):
    """References uniform over +-1800, the full-scale preamble."""
    rng = random.Random(seed)
    xs = [(rng.randint(-1800, 1800), rng.randint(-1800, 1800)) for _ in range(WINDOW)]
    return xs, leakage(xs, rng)


def level_window(seed, amplitude):
    """Gaussian references of the given RMS per part."""
    rng = random.Random(seed)
    xs = []
    for _ in range(WINDOW):
        part = [max(-2047, min(2047, int(rng.gauss(0, amplitude)))) for _ in range(2)]
        xs.append(tuple(part))
    return xs, leakage(xs, rng, 8)


def periodic_window(seed):
    """Bursts repeating every few samples over references of -1, 0 and 1.

    psi3 and psi5 of the small references round to zero, so phi3 and phi5
    repeat with the bursts while phi1 does not. Two phi3 columns a period
    apart are then equal, and the rounded Gram matrix gives the later one a
    negative pivot with a large diagonal.
    """
    rng = random.Random(seed)
    period = rng.choice([2, 3, 4, 5, 6, 7])
    bursts = {}
    for q in range(period):
        if rng.random() < 0.6:
            bursts[q] = (rng.randint(600, 1400) * rng.choice([-1, 1]),
                         rng.randint(600, 1400) * rng.choice([-1, 1]))
    xs = []
    for n in range(WINDOW):
        if n % period in bursts:
            xs.append(bursts[n % period])
        else:
            xs.append((rng.randint(-1, 1), rng.randint(-1, 1)))
    return xs, leakage(xs, rng, 8)


def order_window(seed, pivot_ok):
    """Gaussian window at the highest level, from 300 down, whose 3x3 psi5 pivot passes pivot_ok."""
    for amplitude in range(300, 40, -5):
        xs, ys = level_window(seed, amplitude)
        cov = fx.order_covariance([fx.raw_basis(x) for x in xs])
        values = pivots(cov, droppable=(1, 2))
        if values[1] >= fx.DROP_LIMIT and pivot_ok(values[2]):
            return xs, ys
    raise ValueError("no level gives the psi5 pivot wanted")


def low_window(seed):
    """psi5 pivot positive and below 2^36: the order is dropped after its root."""
    return order_window(seed, lambda d: 0 < d < fx.DROP_LIMIT)


def silent_window(seed):
    """psi5 pivot not positive: the order is dropped without its root."""
    return order_window(seed, lambda d: d <= 0)


def zero_window(seed):
    rng = random.Random(seed)
    xs = [(0, 0)] * WINDOW
    return xs, leakage(xs, rng)


# ---------------------------------------------------------------------------
# Pivots
# ---------------------------------------------------------------------------


def pivots(g, droppable=(), forced=()):
    """Pivot d_j of every column up to the first failure, by the rule of fixed.cholesky."""
    n = len(g)
    factor = [[None] * (i + 1) for i in range(n)]
    values = []
    for j in range(n):
        d = g[j][j][0] << 30
        for k in range(j):
            d -= fx.cabs2(factor[j][k])
        values.append(d)
        if j in forced or (j in droppable and d < fx.DROP_LIMIT):
            r, shift = 0, 0
        elif d <= 0:
            return values
        else:
            r, shift = fx.rsqrt(d)
        factor[j][j] = (r, shift)
        for i in range(j + 1, n):
            re = g[i][j][0] << 30
            im = g[i][j][1] << 30
            for k in range(j):
                p = fx.cmulc(factor[i][k], factor[j][k])
                re -= p[0]
                im -= p[1]
            factor[i][j] = (fx.sat(fx.rhte(re * r, 46 + shift), 32), fx.sat(fx.rhte(im * r, 46 + shift), 32))
    return values


# ---------------------------------------------------------------------------
# Forced Gram memory
# ---------------------------------------------------------------------------


def row_word(i):
    return (i + 1) * (i + 1) // 4


def gram_image(g, c):
    """Gram memory words of lower g and c in the layout of the specification, section 8."""
    n = len(c)
    words = [0] * 768

    def put(word, half, entry):
        value = fx.pack(entry, 32)
        words[word] |= value << (64 * half)

    for i in range(n):
        for k in range(i + 1):
            put(row_word(i) + k // 2, k % 2, g[i][k])
    for i in range(n):
        put(row_word(n) + i // 2, i % 2, c[i])
    return words


def limit_gram(taps, column, target, seed):
    """Gram matrix and correlation whose column gets the pivot d = target exactly.

    Every other column has the diagonal below and no correlation, except the
    two linear columns 0 and 1, which correlate with the column. Its pivot is
    then g_jj 2^30 - |L_j0|^2 - |L_j1|^2, and the correlations are searched
    so that this equals the target.
    """
    n = taps + 16
    diagonal = 1000003
    r, shift = fx.rsqrt(diagonal << 30)
    factor = {}
    for a in range(0, 1200):
        factor[a] = fx.rhte((a << 30) * r, 46 + shift)

    # the column's diagonal, and the part of the pivot the factor takes
    load = ceil_div(target, 1 << 30) + 1
    wanted = (load << 30) - target
    sums = {}
    for a in range(0, 1200):
        for b in range(a, 1200):
            sums.setdefault(factor[a] ** 2 + factor[b] ** 2, (a, b))
    pick = None
    for value, (a, b) in sorted(sums.items()):
        rest = wanted - value
        if rest in sums:
            pick = ((a, b), sums[rest])
            break
    if pick is None:
        raise ValueError("no correlation gives the pivot %d" % target)

    rng = random.Random(seed)
    g = [[(0, 0)] * (i + 1) for i in range(n)]
    for i in range(n):
        g[i][i] = (diagonal, 0)
    g[column][column] = (load, 0)
    (a0, b0), (a1, b1) = pick
    g[column][0] = (a0, b0)
    g[column][1] = (a1, -b1)
    c = [(rng.randint(-1 << 20, 1 << 20), rng.randint(-1 << 20, 1 << 20)) for _ in range(n)]
    c[column] = (100, -70)
    if pivots(g)[column] != target:
        raise ValueError("pivot of column %d is not %d" % (column, target))
    return g, c


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------


class Run:
    """One bench run: retrains placed in time, the model's results, and the case file."""

    def __init__(self, name, taps, delay, title):
        self.name = name
        self.taps = taps
        self.n_coef = taps + 16
        self.period = ceil_div(self.n_coef, 4)
        self.delay = delay
        self.title = title
        self.model = dm.Dsic(taps)
        self.model.log_estimates = False
        self.lines = []
        self.windows = []
        self.images = []
        self.retrains = []
        self.edge = 100
        self.notes = []

    # --- model and case events ------------------------------------------

    def ctl(self, edge, name, value):
        self.lines.append("ctl %d %s %d" % (edge + WRITE_LATENCY, name, value))

    def write(self, edge, addr, value, name=None, ctl_value=None):
        self.model.write(addr, value, edge)
        if name is not None:
            self.ctl(edge, name, value if ctl_value is None else ctl_value)

    def segments(self, kind, events, rid):
        """Runs of pulses at a constant spacing and consecutive numbers."""
        events = sorted(events)
        start = 0
        while start < len(events):
            end = start + 1
            step = events[end][0] - events[start][0] if end < len(events) else self.period
            while (end < len(events) and events[end][0] - events[end - 1][0] == step
                   and events[end][1] == events[end - 1][1] + 1):
                end += 1
            first_edge, first_number = events[start]
            self.lines.append("%s %d %d %d %d %d" % (kind, first_edge, step, end - start, first_number, rid))
            start = end

    # --- one retrain -------------------------------------------------------

    def retrain(self, window, dload=0, drop=0, tx_at=None, rx_at=None, count=None, rx_count=None,
                drop_tx=(), drop_rx=(), interrupt=None, force=None, note=""):
        """One retrain in a fresh numbering after a 0 to 1 write of CTRL.ENABLE.

        tx_at(m) and rx_at(r) give the model edges of transmit and received
        samples, count and rx_count the number of each. A sample in drop_tx or
        drop_rx comes one edge after the one before it, so it is dropped and
        numbered, and the training path sees no pulse. interrupt is (kind,
        point, ref) for a reset or an abandonment that the bench places at a
        phase point; the model takes it 2,000 edges after the complete window,
        which gives the same outcome.
        """
        rid = len(self.retrains)
        xs, ys = window
        wid = len(self.windows)
        self.windows.append((xs, ys))
        m0 = M0
        e0 = m0 + self.delay
        ec = e0 + WINDOW + WAIT
        s = self.period
        start = self.edge
        if tx_at is None:
            def tx_at(m):
                return start + s * m
        if rx_at is None:
            def rx_at(r):
                return tx_at(r) + 3
        if count is None:
            count = ec + 6
        if rx_count is None:
            rx_count = count

        # Registers: the enable is toggled, so every retrain starts at transmit sample 0
        self.model.write(dm.DELAY, self.delay, start - 70)
        self.write(start - 60, dm.CTRL, 0, "enable")
        self.write(start - 50, dm.DLOAD, dload, "dload")
        self.write(start - 40, dm.ORDER_CTRL, drop, "drop")
        self.write(start - 30, dm.RETRAIN, 1, "arm", 1)
        self.write(start - 20, dm.CTRL, 1, "enable")

        # Transmit data: the window's references, zero elsewhere
        def x_of(m):
            return xs[m - m0] if m0 <= m < m0 + WINDOW else (0, 0)

        def y_of(r):
            return ys[r - e0] if e0 <= r < e0 + WINDOW else (0, 0)

        events = []
        for m in range(count):
            if m in drop_tx:
                events.append((tx_at(m - 1) + 1, 1, "tx_drop", m))
            else:
                events.append((tx_at(m), 1, "tx", m))
        for r in range(rx_count):
            if r in drop_rx:
                events.append((rx_at(r - 1) + 1, 0, "rx_drop", r))
            else:
                events.append((rx_at(r), 0, "rx", r))
        busy_arm = tx_at(e0 + 20) + 5
        events.append((busy_arm, 2, "arm", None))
        events.sort()

        history = len(self.model.history)
        solved_before = self.model.solver
        complete = None
        tx_events = []
        rx_events = []
        for edge, _, kind, number in events:
            if kind == "tx":
                self.model.tx(edge, fx.pack(x_of(number), 12), train=(number == m0))
                tx_events.append((edge + TX_LATENCY, number + 3))
            elif kind == "rx":
                self.model.rx(edge, fx.pack(y_of(number), 14))
                rx_events.append((edge + RX_LATENCY, number))
            elif kind == "tx_drop":
                self.model.tx(edge, 0)
            elif kind == "rx_drop":
                self.model.rx(edge, 0)
            else:
                self.write(edge, dm.RETRAIN, 1, "arm", 1)
            rt = self.model.retrain
            if complete is None and rt is not None and rt.capture_end is not None:
                complete = rt.capture_end
        last_edge = events[-1][0]
        result = self.model.solver if self.model.solver is not solved_before else None
        if interrupt is not None:
            if complete is None:
                raise ValueError("%s: interrupted retrain without a complete window" % self.name)
            if interrupt[0] == "reset":
                self.model.reset_core(complete + 2000)
            else:
                self.write(complete + 2000, dm.CTRL, 0)
        self.model.flush()
        ends = [h for h in self.model.history[history:] if h[0] in ("commit", "fail", "abandon")]

        # Forced Gram memory: the solve of the forced matrix replaces the window's
        forced_words = None
        if force is not None:
            g, c = force
            droppable = range(self.taps, self.n_coef) if drop else ()
            forced_columns = []
            if drop:
                for order in fx.dropped(result["L3"]):
                    first = self.taps + 8 * (order - 1)
                    forced_columns += range(first, first + 8)
            factor, fail = fx.cholesky(g, droppable=droppable, forced=forced_columns)
            if fail is not None:
                raise ValueError("%s: forced Gram matrix fails at column %d" % (self.name, fail))
            z, w = fx.substitution(factor, c)
            result = dict(result)
            result["w"] = w
            result["orders"] = sum(1 << (k - self.taps) for k in fx.dropped(factor))
            forced_words = gram_image(g, c)

        # Expected outcome
        if interrupt is not None:
            outcome, cause, point, cycles = interrupt[0], 0, -1, -1
            orders = -1
        elif len(ends) != 1:
            raise ValueError("%s: retrain %d ended %s" % (self.name, rid, ends))
        elif ends[0][0] == "commit":
            outcome, cause = "commit", 0
            point = ends[0][2] + TX_LATENCY + 1
            cycles = self.model.retrain_cycles
            orders = result["orders"] if force is not None else self.model.orders
        else:
            outcome, cause = "fail", ends[0][3]
            point = ends[0][2] + TX_LATENCY + 1
            cycles = self.model.retrain_cycles
            orders = -1
        if force is not None and outcome == "commit":
            self.model.orders = orders
        transform = None
        words = []
        if result is not None and result["t"] is not None:
            transform = [fx.pack(t, 16) for t in result["t"]]
            if result["w"] is not None:
                words = [fx.pack(w, 23) for w in result["w"]]
        writes = len(words) if interrupt is None else -1

        # Case lines
        self.lines.append("window %d window%d.hex" % (wid, wid))
        self.lines.append("retrain %d %d %d %d %d %d %d" % (rid, wid, m0 + 3, e0, ec,
                                                           -1 if complete is None else complete,
                                                           tx_at(m0) + TX_LATENCY))
        t_text = " ".join("%08x" % t for t in transform) if transform else "- - -"
        self.lines.append("expect %d %s %d %d %d %d %s %d" % (rid, outcome, cause, point, cycles, orders,
                                                              t_text, writes))
        for k, word in enumerate(words):
            self.lines.append("cw %d %d %012x" % (rid, k, word))
        if interrupt is not None:
            self.lines.append("interrupt %d %s %s %d" % (rid, interrupt[0], interrupt[1], interrupt[2]))
        if forced_words is not None:
            image = len(self.images)
            self.images.append(forced_words)
            self.lines.append("force %d gram%d.hex" % (rid, image))
        self.segments("tx", tx_events, rid)
        self.segments("rx", rx_events, rid)

        self.retrains.append({"complete": complete, "ec": ec, "result": result, "outcome": outcome})
        summary = "%s retrain %d: %s" % (self.name, rid, outcome)
        if cause:
            summary += " cause %d" % cause
        if outcome == "commit":
            summary += ", ORDERS %04x" % orders
        self.notes.append(summary + (" (%s)" % note if note else ""))

        # next retrain after the solve's limit, so that an interrupt placed at
        # any phase point has happened
        finish = last_edge
        if interrupt is not None:
            finish = max(finish, complete + BUDGET.get(self.taps, 90000) + 5000)
        self.edge = finish + 400
        return rid

    # --- output -----------------------------------------------------------

    def write_case(self):
        path = os.path.join(OUT, self.name)
        os.makedirs(path, exist_ok=True)
        for name in os.listdir(path):
            os.remove(os.path.join(path, name))
        for wid, (xs, ys) in enumerate(self.windows):
            with open(os.path.join(path, "window%d.hex" % wid), "w") as out:
                out.write("// generated by tests/unit/train_path_vectors.py from the reference model\n")
                for n in range(WINDOW):
                    psi = fx.raw_basis(xs[n])
                    word = fx.pack(psi[0], 12) << 48 | fx.pack(psi[1], 12) << 24 | fx.pack(psi[2], 12)
                    out.write("%025x\n" % (word << 28 | fx.pack(ys[n], 14)))
        for image, words in enumerate(self.images):
            with open(os.path.join(path, "gram%d.hex" % image), "w") as out:
                out.write("// generated by tests/unit/train_path_vectors.py, forced Gram memory words\n")
                for word in words:
                    out.write("%032x\n" % word)
        with open(os.path.join(path, "case.txt"), "w") as out:
            out.write("# generated by tests/unit/train_path_vectors.py from the reference model\n")
            out.write("# %s\n" % self.title)
            out.write("taps %d\n" % self.taps)
            out.write("delay %d\n" % self.delay)
            # ctl lines first, the bench sorts nothing
            ctl = sorted((line for line in self.lines if line.startswith("ctl ")), key=lambda l: int(l.split()[1]))
            for line in self.lines:
                if not line.startswith("ctl "):
                    out.write(line + "\n")
            for line in ctl:
                out.write(line + "\n")
            out.write("end %d\n" % (self.edge + 200))
        for note in self.notes:
            print(note)


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------


def shadow_retrain(run, window, offset, drop=0):
    """Transmit stream far ahead: estimate ec - 7 starts offset edges after the complete window.

    The transmit stream runs until estimate ec - 8 has started and pauses.
    The received stream then delivers the window, whose last sample completes
    it at edge complete, and the transmit stream resumes with the estimates
    ec - 7 to ec - 1 from complete + offset. Both streams then pause until
    the solve is over, so that estimate ec finds it finished. By the
    specification (section 5.2) the transform is solved 1,360 edges after the
    complete window and the seven estimates before ec must start after that,
    so the retrain commits only when offset is above 1,360 and fails with
    TIMEOUT otherwise.
    """
    s = run.period
    start = run.edge
    e0 = M0 + run.delay
    ec = e0 + WINDOW + WAIT
    ahead = ec - 8 - 3
    last = e0 + WINDOW - 1
    complete = start + s * ahead + 400
    resume = complete + offset
    late = complete + BUDGET[run.taps] + 2000

    def tx_at(m):
        if m <= ahead:
            return start + s * m
        if m < ec - 3:
            return resume + s * (m - ahead - 1)
        return late + s * (m - ec + 3)

    def rx_at(r):
        return complete + s * (r - last) if r <= last else late + s * (r - last) + 3

    rid = run.retrain(window, drop=drop, tx_at=tx_at, rx_at=rx_at, count=ec + 6,
                      note="ec - 7 at complete + %d" % offset)
    got = run.retrains[rid]["outcome"]
    if run.retrains[rid]["complete"] != complete:
        raise ValueError("%s: window complete at %s, not %d" % (run.name, run.retrains[rid]["complete"], complete))

    # the rule of the specification, apart from the model
    rule = "commit" if offset > dm.TRANSFORM_CYCLES else "fail"
    if got != rule:
        raise ValueError("%s: model gives %s, the rule %s" % (run.name, got, rule))


def psi_last_retrain(run, window, lag):
    """Last window sample at the training path a transmit one, lag cycles after the received one.

    The transmit stream pauses after transmit sample e0 + 100 for 3 S - 10 + lag edges
    while the received stream keeps its pace, so received sample e0 + 255
    completes the window at the ports and its pulse comes lag cycles before
    the psi of estimate e0 + 255. The received stream then runs ahead of the
    transmit stream by up to three samples, outside the arrival rule of
    section 3.1 of the specification, where the outputs are still defined.
    The transform age counts from the received sample and must not advance
    in the cycle of that psi.
    """
    s = run.period
    base = run.edge
    e0 = M0 + run.delay
    pause_after = e0 + 100
    pause = 3 * s - 10 + lag

    def tx_at(m):
        return base + s * m + (pause if m > pause_after else 0)

    def rx_at(r):
        return base + s * r + 3

    last_psi = tx_at(e0 + WINDOW - 4) + PSI_LATENCY
    last_rx = rx_at(e0 + WINDOW - 1) + RX_LATENCY
    if last_psi - last_rx != lag:
        raise ValueError("%s: last psi %d cycles after the last received sample" % (run.name, last_psi - last_rx))
    rid = run.retrain(window, tx_at=tx_at, rx_at=rx_at, note="last psi %d cycles after the last received sample" % lag)
    if run.retrains[rid]["complete"] != rx_at(e0 + WINDOW - 1):
        raise ValueError("%s: window complete at %s" % (run.name, run.retrains[rid]["complete"]))


def main_runs():
    runs = []
    for taps, seed in ((24, 42), (32, 41), (36, 43)):
        run = Run("path_t%d" % taps, taps, 10, "commit without drops, then the psi5 order dropped, then the full set again")
        run.retrain(full_window(seed), dload=20000 if taps == 32 else 5000 * (taps == 36), drop=0)
        run.retrain(low_window(seed + 100), drop=1, note="psi5 pivot positive below 2^36")
        run.retrain(full_window(seed + 200), drop=1)
        runs.append(run)

        run = Run("path_drop_t%d" % taps, taps, 10, "3x3 pivot of psi5 not positive: dropped, and PIVOT without dropping")
        window = silent_window(seed + 300)
        run.retrain(window, drop=1, note="psi5 dropped without its root")
        run.retrain(window, drop=0)
        runs.append(run)

        run = Run("path_shadow_t%d" % taps, taps, 10,
                  "estimate ec - 7 at 1,359, 1,360 and 1,361 edges after the complete window, dropping on at T = 24 and 36")
        for offset in (1359, 1360, 1361):
            if taps == 24:
                window = silent_window(seed + 400 + offset)
            elif taps == 36:
                window = low_window(seed + 400 + offset)
            else:
                window = full_window(seed + 400 + offset)
            shadow_retrain(run, window, offset, drop=int(taps != 32))
        runs.append(run)

    run = Run("path_d3", 32, 3, "D = 3: the marked estimate starts in the cycle of the retrain")
    run.retrain(full_window(41))
    runs.append(run)

    run = Run("path_tx_last", 32, 10, "transmit stream paused late in the window, so a transmit sample completes it")
    s = run.period
    base = run.edge
    pause_after = M0 + 10 + 230

    def tx_paused(m):
        return base + s * m + (10 * s if m > pause_after else 0)

    run.retrain(full_window(44), tx_at=tx_paused, rx_at=lambda r: base + s * r + 3)
    runs.append(run)

    run = Run("path_psi_last", 32, 10, "transmit stream paused in the window, so its last sample reaches the training path last by 1 to 12 cycles")
    for lag in (1, 6, 12):
        psi_last_retrain(run, full_window(80 + lag), lag)
    runs.append(run)

    run = Run("path_rx_early", 32, 10, "received stream ahead from the start, so the first window sample comes before e0")
    base = run.edge

    def tx_late(m):
        return base + s * m if m < 5 else base + s * (m + 6)

    run.retrain(full_window(44), tx_at=tx_late, rx_at=lambda r: base + s * r + 2)
    runs.append(run)

    run = Run("path_failures", 32, 10, "CAPTURE by a received and a transmit drop, TIMEOUT, PIVOT on a zero window")
    run.retrain(full_window(45), drop_rx={M0 + 10 + 50}, note="received sample dropped")
    run.retrain(full_window(46), drop_tx={M0 + 100}, note="transmit sample dropped")
    run.retrain(full_window(47), rx_count=M0 + 10 + 100, note="received stream stopped")
    run.retrain(zero_window(48), note="zero window")
    runs.append(run)

    run = Run("path_abandon", 32, 10, "retrains abandoned after drops, then a later retrain")
    run.retrain(low_window(50), drop=1)
    run.retrain(silent_window(51), drop=1, interrupt=("abandon", "gram", 0), count=M0 + 10 + 300)
    run.retrain(low_window(52), drop=1, interrupt=("abandon", "write", 0), count=M0 + 10 + 300)
    run.retrain(full_window(53), drop=1)
    runs.append(run)

    for point in ("3x3", "factor", "substitution", "write"):
        run = Run("path_reset_%s" % point, 32, 10, "core reset in the %s phase with dropping on, then a clean retrain" % point)
        window = low_window(60)
        run.retrain(window, drop=1, note="reference for the phase point")
        run.retrain(window, drop=1, interrupt=("reset", point, 0), count=M0 + 10 + 300)
        run.retrain(full_window(61), drop=1)
        run.retrain(low_window(62), drop=0)
        runs.append(run)

    run = Run("path_negative_pivot", 32, 10, "negative NxN pivot of phi3 with a large diagonal, dropping on and off")
    window = periodic_window(3)
    check_negative(run, window)
    run.retrain(window, drop=1, note="negative phi3 pivots dropped")
    run.retrain(window, drop=0, note="PIVOT")
    runs.append(run)

    run = Run("path_pivot_limit", 32, 10, "forced Gram memory: phi3 pivot at 2^36 - 1, 2^36 and 2^36 + 1")
    column = 32 + 3
    for target, drop in (((1 << 36) - 1, 1), (1 << 36, 1), ((1 << 36) + 1, 1), ((1 << 36) - 1, 0)):
        g, c = limit_gram(32, column, target, target & 0xFF)
        run.retrain(full_window(70 + drop), drop=drop, force=(g, c),
                    note="pivot 2^36 %+d, dropping %s" % (target - (1 << 36), "on" if drop else "off"))
    runs.append(run)
    return runs


def check_negative(run, window):
    """The window's NxN has a negative phi3 pivot with a nonzero diagonal, with and without dropping."""
    xs, ys = window
    taps = run.taps
    psi = [fx.raw_basis(x) for x in xs]
    for drop in (0, 1):
        t, factor3, fail3 = fx.transform(fx.order_covariance(psi), drop=drop)
        if fail3 is not None:
            raise ValueError("negative pivot window fails the 3x3")
        phi = [fx.decorrelate(p, t) for p in psi]
        g, c = fx.gram(phi, ys, taps, 0)
        forced = []
        for order in fx.dropped(factor3) if drop else ():
            forced += range(taps + 8 * (order - 1), taps + 8 * order)
        values = pivots(g, droppable=range(taps, taps + 16) if drop else (), forced=forced)
        negative = [j for j in range(taps, len(values)) if values[j] < 0 and g[j][j][0] > 0 and j not in forced]
        if not negative:
            raise ValueError("no negative nonlinear pivot with dropping %d" % drop)
        run.notes.append("%s: dropping %d, first negative pivot %d at column %d, diagonal %d"
                         % (run.name, drop, values[negative[0]], negative[0], g[negative[0]][negative[0]][0]))


def main():
    names = sys.argv[1:]
    for run in main_runs():
        if names and run.name not in names:
            continue
        run.write_case()


if __name__ == "__main__":
    main()
