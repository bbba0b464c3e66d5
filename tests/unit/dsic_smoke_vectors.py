#!/usr/bin/env python3
# ===========================================================================
# dsic_smoke_vectors.py    Vectors for the top-level smoke bench
# ===========================================================================
"""Write per-cycle stimulus and expected outputs for dsic_smoke_tb.

Each case directory under tests/cases/unit_dsic_smoke holds config.hex (the
register writes made before the streams start, one {address, data} word a
line), cycles.hex (one line a clk_core edge: tx_valid, tx_train, tx_data,
rx_valid, rx_data, expected can_valid and can_data after that edge, listed
only where not zero, each after its @address),
length.hex (the number of cycle lines), writes.hex (register writes made
while the streams run, {line, address, data}, in a quiet gap), coef.hex (the expected {COEF_I,
COEF_Q} of every coefficient at the end) and status.hex (STATUS at the end).
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dsic_model as dm  # noqa: E402
import fixed as fx  # noqa: E402

OUT = os.path.join(ROOT, "tests", "cases", "unit_dsic_smoke")
LATENCY = 3

# ---------------------------------------------------------------------------
# Leakage channel
# ---------------------------------------------------------------------------


def leakage(xs, r, delay, taps, cubic):
    """Received sample r: a short linear channel and a cubic term, plus noise."""
    acc_i = 0.0
    acc_q = 0.0
    for k, h in enumerate(taps):
        j = r - delay - k
        if j < 0:
            continue
        x = xs[j]
        acc_i += h[0] * x[0] - h[1] * x[1]
        acc_q += h[0] * x[1] + h[1] * x[0]
    j = r - delay
    if j >= 0:
        x = xs[j]
        m2 = (x[0] * x[0] + x[1] * x[1]) / 2048.0 / 2048.0
        acc_i += cubic * m2 * x[0]
        acc_q += cubic * m2 * x[1]
    return acc_i, acc_q


# ---------------------------------------------------------------------------
# One case
# ---------------------------------------------------------------------------


def make_case(name, taps, seed, samples, delay, lag, lms_en, step, amplitude,
              jitter=0, tx_drop=(), rx_drop=(), disabled=False, second=None, train=None):
    """lag is the received sample's offset from its transmit sample, in cycles
    (an int, or a (low, high) range drawn per sample); jitter widens the
    transmit spacing by up to that many cycles. second = (samples, delay)
    adds a second run after CTRL is cleared, DELAY rewritten and CTRL set
    again in a quiet gap. train = m0 arms a retrain before the streams and
    marks transmit sample m0; the bench then plays the training path's part
    at its boundary from commit.hex and solution.hex."""
    rng = random.Random(seed)
    model = dm.Dsic(taps)
    period = model.period
    config = []

    def write(addr, data):
        config.append((addr, data))
        model.write(addr, data)

    write(dm.DELAY, delay)
    write(dm.STEP, step[0] | step[1] << 8 | step[2] << 16)
    if not disabled:
        write(dm.CTRL, 1 | lms_en << 1)
    if train is not None:
        # The bench plays ARMED itself, so the arm reaches the model alone
        model.write(dm.RETRAIN, 1)

    xs = []
    for _ in range(samples + 8):
        xs.append((rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)))
    channel = [(0.5, 0.2), (-0.2, 0.1), (0.1, -0.05)]

    # Pulse times, one received sample per transmit sample
    events = {}
    writes = []
    tx_time = 16
    rx_time = None
    runs = [(samples, delay, 0)]
    if second is not None:
        runs.append((second[0], second[1], samples))
    for run, (count, run_delay, first) in enumerate(runs):
        if run > 0:
            gap = max(tx_time, rx_time) + 6 * period
            writes.append((gap, dm.CTRL, 0))
            writes.append((gap, dm.DELAY, run_delay))
            writes.append((gap, dm.CTRL, 1 | lms_en << 1))
            tx_time = gap + 200
            rx_time = None
        for m in range(first, first + count):
            lead = isinstance(lag, int) and lag < 0
            if m > first:
                tx_time += period + rng.randint(0, jitter)
            if m == first + 1 and lead:
                # Received samples are numbered from transmit sample 0 on, so
                # a received stream ahead of the transmit one takes its lead
                # after it, by a late transmit sample 1.
                tx_time -= lag
            events.setdefault(tx_time, {})["tx"] = m
            offset = lag if isinstance(lag, int) else rng.randint(*lag)
            if m == first and lead:
                offset = 0
            rx_next = tx_time + offset
            if rx_time is not None:
                rx_next = max(rx_next, rx_time + period)
            rx_time = rx_next
            events.setdefault(rx_time, {})["rx"] = (m, run_delay, first)
    for cycle, addr, data in writes:
        events.setdefault(cycle, {})["write"] = True
    xs += [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
           for _ in range(sum(r[0] for r in runs))]
    for t in tx_drop:
        events.setdefault(t, {})["tx_extra"] = True
    for t in rx_drop:
        events.setdefault(t, {})["rx_extra"] = True

    last = max(events) + 4 * period
    lines = []
    expected = {}
    for cycle in range(last + 1):
        event = events.get(cycle, {})
        if "write" in event:
            for when, addr, data in writes:
                if when == cycle:
                    model.write(addr, data, cycle=cycle)
        tx_valid = 0
        tx_data = 0
        rx_valid = 0
        rx_data = 0

        # Received sample first, as the model asks
        if "rx" in event or "rx_extra" in event:
            if "rx" in event:
                m, run_delay, first = event["rx"]
                y = leakage(xs[first:], m - first, run_delay, channel, 0.3)
                noise_i = rng.randint(-3, 3)
                noise_q = rng.randint(-3, 3)
                y = (fx.sat(int(round(y[0])) + noise_i, 14), fx.sat(int(round(y[1])) + noise_q, 14))
            else:
                y = (rng.randint(-500, 500), rng.randint(-500, 500))
            rx_valid = 1
            rx_data = fx.pack(y, 14)
            can = model.rx(cycle, rx_data)
            if can is not None:
                expected[cycle + LATENCY] = can
        if "tx" in event or "tx_extra" in event:
            tx_train = 0
            if "tx" in event:
                x = xs[event["tx"]]
                tx_train = int(event["tx"] == train)
            else:
                x = (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
            tx_valid = 1
            tx_data = fx.pack(x, 12)
            model.tx(cycle, tx_data, train=bool(tx_train))
        else:
            tx_train = 0
        lines.append([tx_valid, tx_train, tx_data, rx_valid, rx_data])

    model.flush()
    path = os.path.join(OUT, "t%d_%s" % (taps, name))
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "config.hex"), "w") as out:
        for addr, data in config:
            out.write("%02x%08x\n" % (addr, data & 0xFFFFFFFF))
    with open(os.path.join(path, "cycles.hex"), "w") as out:
        for cycle, line in enumerate(lines):
            tx_valid, tx_train, tx_data, rx_valid, rx_data = line
            can = expected.get(cycle)
            word = tx_valid << 83 | tx_train << 82 | tx_data << 58 | rx_valid << 57 | rx_data << 29
            if can is not None:
                word |= 1 << 28 | can
            if word:
                out.write("@%x %021x\n" % (cycle, word))
    with open(os.path.join(path, "length.hex"), "w") as out:
        out.write("%08x\n" % len(lines))
    with open(os.path.join(path, "writes.hex"), "w") as out:
        for cycle, addr, data in writes:
            out.write("%08x%02x%08x\n" % (cycle, addr, data))
    with open(os.path.join(path, "coef.hex"), "w") as out:
        for k in range(64):
            if k < taps + 16:
                word = model.coef(k)
            else:
                word = (0, 0)
            out.write("%012x\n" % fx.pack(word, 23))
    if train is not None:
        starts = [h for h in model.history if h[0] == "start"]
        commits = [h for h in model.history if h[0] == "commit"]
        assert len(starts) == 1 and len(commits) == 1, model.history[-3:]
        e0 = train + delay
        ec = e0 + dm.WINDOW + dm.WAIT
        t = model.solver["t"]
        with open(os.path.join(path, "commit.hex"), "w") as out:
            out.write("%04x%04x%08x%08x%08x\n" % (e0, ec, fx.pack(t[0], 16), fx.pack(t[1], 16), fx.pack(t[2], 16)))
        with open(os.path.join(path, "solution.hex"), "w") as out:
            for k in range(taps + 16):
                out.write("%012x\n" % fx.pack(model.solver["w"][k], 23))
    status = model.status_word()
    with open(os.path.join(path, "status.hex"), "w") as out:
        out.write("%08x\n" % status)
    nonzero = sum(1 for k in range(taps + 16) if model.coef(k) != (0, 0))
    cancelled = len(expected)
    print("t%d_%-10s %5d cycles, %4d outputs, %2d nonzero coefficients, status %03x"
          % (taps, name, len(lines), cancelled, nonzero, status))


def main():
    s = 12
    make_case("disabled", 32, 1, 40, 5, 16, 0, (31, 31, 31), 1500, disabled=True)
    make_case("static", 32, 2, 120, 5, 16, 0, (31, 31, 31), 1500)
    make_case("lms_d5", 32, 3, 400, 5, 16, 1, (9, 8, 8), 1500)
    make_case("lms_d3", 32, 4, 400, 3, 2, 1, (10, 9, 9), 1800)
    make_case("lms_d40", 32, 5, 400, 40, 40, 1, (9, 9, 9), 2047)
    make_case("lms_d255", 32, 6, 600, 255, 20, 1, (9, 8, 8), 1500)
    make_case("lead0", 32, 7, 300, 6, 0, 1, (9, 8, 8), 1200)
    make_case("lead3", 32, 8, 300, 7, 4 * s - 1, 1, (9, 8, 8), 1200)
    make_case("lag4s", 32, 9, 300, 7, 4 * s, 1, (9, 8, 8), 1200)
    make_case("lag4s1", 32, 10, 300, 7, 4 * s + 1, 1, (9, 8, 8), 1200)
    make_case("push_edge", 32, 16, 200, 6, -3, 1, (9, 8, 8), 1200)
    make_case("push_early", 32, 17, 200, 6, -4, 1, (9, 8, 8), 1200)
    make_case("jitter", 32, 11, 400, 9, (0, 40), 1, (9, 8, 8), 1500, jitter=5)
    make_case("rx_drop", 32, 12, 300, 6, 20, 1, (9, 8, 8), 1200,
              rx_drop=(16 + s * 200 + 20 + 4,))
    make_case("tx_drop", 32, 13, 300, 6, 20, 1, (9, 8, 8), 1200,
              tx_drop=(16 + s * 150 + 5,))
    make_case("tx_drops", 32, 18, 300, 6, 20, 1, (9, 8, 8), 1200,
              tx_drop=(16 + s * 150 + 5, 16 + s * 220 + 3, 16 + s * 220 + 8))
    make_case("reenable", 32, 14, 250, 9, 30, 1, (9, 8, 8), 1500, second=(250, 4))
    make_case("commit", 32, 15, 7000, 5, 20, 1, (11, 10, 10), 1800, train=40)
    for taps in (24, 36):
        period = (taps + 16 + 3) // 4
        make_case("lms_d5", taps, 20 + taps, 400, 5, 16, 1, (9, 8, 8), 1500)
        make_case("jitter", taps, 21 + taps, 400, 9, (0, 3 * period), 1, (9, 8, 8), 1500, jitter=4)
        make_case("lead3", taps, 22 + taps, 300, 7, 4 * period - 1, 1, (9, 8, 8), 1200)
        make_case("reenable", taps, 23 + taps, 200, 12, 20, 1, (9, 8, 8), 1500, second=(200, 3))


if __name__ == "__main__":
    main()
