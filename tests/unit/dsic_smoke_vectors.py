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

A case whose retrain runs in the block adds case.txt (a note), retrain.hex
(RETRAIN_CYCLES at the end) and, where used, clock.hex (the clk_core period
in ps) and reads.hex (bursts of status reads, {line, count}). Its writes.hex
words are {earliest, latest, line, address, data}, with the span of serve
edges in which the model's outcome holds.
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


def start_model(taps, seed, delay, step):
    rng = random.Random(seed)
    model = dm.Dsic(taps)
    config = []

    def write(addr, data):
        config.append((addr, data))
        model.write(addr, data)

    write(dm.DELAY, delay)
    write(dm.STEP, step[0] | step[1] << 8 | step[2] << 16)
    return rng, model, config, write


def write_streams(path, config, lines, expected):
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


def make_case(name, taps, seed, samples, delay, lag, lms_en, step, amplitude,
              jitter=0, tx_drop=(), rx_drop=(), disabled=False, second=None, train=None):
    """lag is the received sample's offset from its transmit sample, in cycles
    (an int, or a (low, high) range drawn per sample); jitter widens the
    transmit spacing by up to that many cycles. second = (samples, delay)
    adds a second run after CTRL is cleared, DELAY rewritten and CTRL set
    again in a quiet gap. train = m0 arms a retrain before the streams and
    marks transmit sample m0; the bench then plays the training path's part
    at its boundary from commit.hex and solution.hex."""
    rng, model, config, write = start_model(taps, seed, delay, step)
    period = model.period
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
    write_streams(path, config, lines, expected)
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


# ---------------------------------------------------------------------------
# Cases with the training path running
# ---------------------------------------------------------------------------


def make_timed_case(name, taps, seed, delay, lag, lms_en, step, amplitude, runs,
                    period_ps=None, bursts=(), start=16, note="", prefix=""):
    """A case whose retrains run in the block itself, with no boundary forced.

    The configuration writes DELAY, STEP, CTRL and, with arm=True in the first
    run, RETRAIN.ARM. Each run is a dict: samples (transmit samples, numbered
    from 0 after the enable), marks (numbers sent with tx_train), drops
    (numbers sent 4 cycles after the number before, so that they are
    dropped), zeros (numbers sent as zero), and for every run but the first
    gap (cycles from the last transmit pulse of the run before to the first
    of this one) and writes. A write is (begin, address, data, earliest,
    latest), in cycles after that last transmit pulse: the bench starts it
    at begin and requires its serve edge from earliest to latest, a span in
    which the model's outcome is the same for every edge. bursts are
    (event, offset, count): count back-to-back status reads from offset
    cycles after the marked pulse (event "start") or after the pulse of
    transmit sample ec - 3 (event "outcome") of the single retrain. start is
    the cycle of the first transmit pulse, and prefix goes before the folder
    name."""
    rng, model, config, write = start_model(taps, seed, delay, step)
    period = model.period
    write(dm.CTRL, 1 | lms_en << 1)
    if runs[0].get("arm"):
        write(dm.RETRAIN, 1)

    channel = [(0.5, 0.2), (-0.2, 0.1), (0.1, -0.05)]
    events = {}
    writes = []
    time = start
    last_tx = None
    for run in runs:
        xs = []
        for m in range(run["samples"]):
            if m in run.get("zeros", ()):
                xs.append((0, 0))
            else:
                xs.append((rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)))
        if last_tx is not None:
            for begin, addr, data, earliest, latest in run["writes"]:
                writes.append((last_tx + begin, addr, data, last_tx + earliest, last_tx + latest))
                events.setdefault(last_tx + (earliest + latest) // 2, {}).setdefault("writes", []).append(
                    (addr, data))
            time = last_tx + run["gap"]

        # Transmit pulses at S-cycle spacing, a dropped one 4 cycles after
        # the one before. The received stream keeps its spacing, so it falls
        # one period further behind at each drop.
        accepted = None
        rx_time = None
        for m in range(run["samples"]):
            if accepted is None:
                tx_time = time
            elif m in run.get("drops", ()):
                tx_time = accepted + 4
            else:
                tx_time = accepted + period
            if m not in run.get("drops", ()):
                accepted = tx_time
            event = events.setdefault(tx_time, {})
            assert "tx" not in event
            event["tx"] = (xs[m], m in run.get("marks", ()))
            rx_time = tx_time + lag if rx_time is None else max(tx_time + lag, rx_time + period)
            y = leakage(xs, m, delay, channel, 0.3)
            noise = (rng.randint(-3, 3), rng.randint(-3, 3))
            y = (fx.sat(int(round(y[0])) + noise[0], 14), fx.sat(int(round(y[1])) + noise[1], 14))
            event = events.setdefault(rx_time, {})
            assert "rx" not in event
            event["rx"] = y
        last_tx = accepted

    last = max(events) + 4 * period
    lines = []
    expected = {}
    for cycle in range(last + 1):
        event = events.get(cycle, {})
        tx_valid = tx_train = tx_data = rx_valid = rx_data = 0
        if "rx" in event:
            rx_valid = 1
            rx_data = fx.pack(event["rx"], 14)
            can = model.rx(cycle, rx_data)
            if can is not None:
                expected[cycle + LATENCY] = can
        if "tx" in event:
            x, train = event["tx"]
            tx_valid = 1
            tx_train = int(train)
            tx_data = fx.pack(x, 12)
            model.tx(cycle, tx_data, train=train)

        # A pulse at the edge that serves a write counts as before it
        for addr, data in event.get("writes", ()):
            model.write(addr, data, cycle=cycle)
        lines.append([tx_valid, tx_train, tx_data, rx_valid, rx_data])
    model.flush()

    # Status reads around the start and the outcome of the single retrain
    starts = [h for h in model.history if h[0] == "start"]
    outcomes = [h for h in model.history if h[0] in ("commit", "fail")]
    reads = []
    for event, offset, count in bursts:
        base = starts[-1][2] if event == "start" else outcomes[-1][2]
        reads.append((base + offset, count))

    path = os.path.join(OUT, "%st%d_%s" % (prefix, taps, name))
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "case.txt"), "w") as out:
        out.write("# generated by tests/unit/dsic_smoke_vectors.py from the reference model\n")
        out.write("# %s\n" % note)
    if period_ps is not None:
        with open(os.path.join(path, "clock.hex"), "w") as out:
            out.write("%08x\n" % period_ps)
    write_streams(path, config, lines, expected)
    with open(os.path.join(path, "writes.hex"), "w") as out:
        for cycle, addr, data, earliest, latest in writes:
            out.write("%08x%08x%08x%02x%08x\n" % (earliest, latest, cycle, addr, data))
    if reads:
        with open(os.path.join(path, "reads.hex"), "w") as out:
            for cycle, count in reads:
                out.write("%08x%04x\n" % (cycle, count))
    with open(os.path.join(path, "coef.hex"), "w") as out:
        for k in range(64):
            word = model.coef(k) if k < taps + 16 else (0, 0)
            out.write("%012x\n" % fx.pack(word, 23))
    if starts:
        with open(os.path.join(path, "retrain.hex"), "w") as out:
            out.write("%08x\n" % model.retrain_cycles)
    status = model.status_word()
    with open(os.path.join(path, "status.hex"), "w") as out:
        out.write("%08x\n" % status)
    summary = ", ".join("%s %s" % (h[0], h[1:]) for h in model.history if h[0] in ("start", "abandon", "commit", "fail"))
    print("%st%d_%-10s %5d cycles, %4d outputs, status %03x, retrain cycles %d; %s"
          % (prefix, taps, name, len(lines), len(expected), status, model.retrain_cycles, summary))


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

    # A retrain abandoned after its mark, and a dropped transmit sample that
    # leaves the mark at its address for the next retrain's estimate 255
    for taps, seed in ((24, 60), (36, 61)):
        period = (taps + 19) // 4
        restart = [(2 * period, dm.CTRL, 0, 4, 299), (2 * period, dm.CTRL, 3, 4, 299),
                   (2 * period, dm.RETRAIN, 1, 4, 299)]
        make_timed_case("stale_mark", taps, seed, 245, 3, 1, (11, 10, 10), 1500,
                        [dict(samples=40, marks={10}, arm=True),
                         dict(samples=7200, marks={132}, drops={10}, gap=300, writes=restart)],
                        note="mark of an abandoned retrain left at address 10 by a dropped sample")

    # Back-to-back status reads over the commit and over a pivot failure.
    # The bursts are placed so that a STATUS read, or in status_retrain a
    # RETRAIN read, is served in the cycle before the edge that sets DONE or
    # FAIL, and the bench fails the case if none is.
    make_timed_case("status_commit", 24, 62, 3, 3, 1, (11, 10, 10), 1500,
                    [dict(samples=6760, marks={20}, arm=True)],
                    bursts=(("start", -40, 8), ("outcome", -163, 16)), start=17,
                    note="STATUS and RETRAIN read back to back over the start and the commit")
    make_timed_case("status_retrain", 24, 65, 3, 3, 1, (11, 10, 10), 1500,
                    [dict(samples=6760, marks={20}, arm=True)],
                    bursts=(("start", -40, 8), ("outcome", -136, 16)), start=17,
                    note="STATUS and RETRAIN read back to back over the commit, RETRAIN at its edge")
    make_timed_case("status_pivot", 24, 63, 3, 3, 1, (11, 10, 10), 1500,
                    [dict(samples=6760, marks={20}, arm=True, zeros=range(20, 276))],
                    bursts=(("start", -40, 8), ("outcome", -163, 16)), start=17,
                    note="STATUS and RETRAIN read back to back over a zero window's PIVOT failure")

    # CTRL.ENABLE cleared 1 to 4 cycles after a transmit pulse and set
    # again 29 to 33 cycles after it, while that estimate's LMS update is
    # still in its pipeline. Each received pulse comes with its transmit
    # pulse, so that every disable from 1 to S cycles after it gives the
    # same outcome. A disable served at the pulse's own edge has its own
    # case, miss_t36_disable_edge below. The gaps vary the phase of
    # clk_reg, and the start lines, taken from runs of this bench at 941
    # ps, place each disable in the middle of the span of lines that serve
    # it there. The bench checks every serve edge against its window.
    period = 13
    starts = (-4, -4, -4, -3, -2, -4, -3, -4, -2, -3, -4, -4, -5, -4, -4, -2, -5, -3, -5, -2, -4, -4, -5, -2)
    runs = [dict(samples=60)]
    for index, start in enumerate(starts):
        gap = 120 + index * 7 % 11
        runs.append(dict(samples=30, gap=gap,
                         writes=[(start, dm.CTRL, 0, 1, period), (start, dm.CTRL, 3, period + 1, gap - 1)]))
    make_timed_case("lms_restart", 36, 64, 5, 0, 1, (9, 8, 8), 1500, runs, period_ps=941,
                    note="CTRL.ENABLE 0 and 1 written back to back after a transmit pulse")

    # CTRL.ENABLE cleared at the edge of transmit sample 29 itself and set
    # again before the next run. The block cancels the LMS update of
    # estimate 31 there, as section 3.7 of the specification requires, while
    # the model applies it, so the run fails and is kept as a listed miss.
    # The first pulse at cycle 18 and the start line 6 before the pulse put
    # the serve edge on the pulse at 941 ps in this bench.
    gap = 120
    runs = [dict(samples=30),
            dict(samples=60, gap=gap,
                 writes=[(-6, dm.CTRL, 0, 0, 0), (-6, dm.CTRL, 3, period + 1, gap - 1)])]
    make_timed_case("disable_edge", 36, 66, 5, 0, 1, (9, 8, 8), 1500, runs, period_ps=941, start=18,
                    prefix="miss_", note="CTRL.ENABLE 0 served at the edge of a transmit pulse, then 1")


if __name__ == "__main__":
    main()
