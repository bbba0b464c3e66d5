#!/usr/bin/env python3
# ===========================================================================
# rx_path_vectors.py    Vectors for the receive path bench
# ===========================================================================
"""Write per-cycle stimulus and expected outputs for rx_path_tb.

The reference below follows the rules of the specification (sections 3.1,
3.5 and 3.6): a push at an edge lands before the received sample of that
edge is matched, older entries are discarded, a full queue drops the new
estimate, and can_valid rises three edges after the sample. The files
list only the edges with an event, each after its @address. Lines of
stimulus.hex hold restart, a toggle of enable, rx_valid, rx_data, sum_strobe, the four
lane accumulators, push and push_tag. Lines of expected.hex hold what is seen
after the same edge: can_valid, can_data, rxs_valid, rxs_num, rxs_data,
err_valid, err_num, err_data, late, rx_overrun and queue_overflow.
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fixed as fx  # noqa: E402

OUT = os.path.join(ROOT, "tests", "cases", "unit_rx_path")
PERIOD = 12
DEPTH = 6
CYCLES = 80000
MASK16 = 0xFFFF


def main():
    rng = random.Random(17)
    stim = [dict(restart=0, enable=0, rx=None, sum=None, push=None) for _ in range(CYCLES)]

    # Sessions of enable, each with its own stream behaviour
    t = 20
    sessions = []
    while t < CYCLES - 3000:
        length = rng.randint(1500, 4000)
        mode = rng.choice(["aligned", "late", "early", "drops", "mixed"])
        sessions.append((t, min(t + length, CYCLES - 200), mode))
        t += length + rng.randint(30, 200)

    for start, end, mode in sessions:
        stim[start]["restart"] = 1
        for c in range(start + 1, end):
            stim[c]["enable"] = 1

        # estimates: tag e pushed at push time, with a lead in samples
        lead = {"aligned": 1, "late": -2, "early": 6, "drops": 1, "mixed": 2}[mode]
        tag = 3
        c = start + 5
        while c < end - 10:
            if rng.random() < 0.97 or mode != "mixed":
                total = (rng.randint(-(1 << 29), 1 << 29), rng.randint(-(1 << 29), 1 << 29))
                if rng.random() < 0.2:
                    accs = [rng.randint(-(1 << 31), (1 << 31) - 1) >> rng.randint(0, 6) for _ in range(8)]
                else:
                    accs = [rng.randint(-(1 << 24), 1 << 24) for _ in range(8)]
                stim[c - 2]["sum"] = accs
                stim[c]["push"] = tag & MASK16
            tag += 1
            if mode == "mixed" and rng.random() < 0.05:
                tag += rng.randint(1, 3)
            c += PERIOD + (rng.randint(0, 3) if mode == "mixed" else 0)

        # received samples: number r arrives near push of estimate r + lead
        c = start + 5 + PERIOD * (3 - lead) + rng.randint(0, PERIOD - 1)
        c = max(c, start + 2)
        while c < end - 10:
            stim[c]["rx"] = (rng.randint(-8192, 8191), rng.randint(-8192, 8191))
            if mode in ("drops", "mixed") and rng.random() < 0.05:
                extra = c + rng.randint(1, PERIOD - 1)
                if extra < end - 10:
                    stim[extra]["rx"] = (rng.randint(-8192, 8191), rng.randint(-8192, 8191))
            c += PERIOD + (rng.randint(0, 4) if mode == "mixed" else 0)

    # Pulses while disabled
    for c in range(CYCLES - 190, CYCLES - 20, PERIOD + 1):
        stim[c]["rx"] = (rng.randint(-8192, 8191), rng.randint(-8192, 8191))

    # Reference
    expect = [dict(can=None, rxs=None, err=None, late=0, overrun=0, overflow=0) for _ in range(CYCLES + 8)]
    queue = []
    since = PERIOD
    count = 0
    enable = 0
    sums = {}
    for c in range(CYCLES):
        s = stim[c]
        if s["sum"] is not None:
            a = s["sum"]
            total_i = fx.signed(a[0] + a[2] + a[4] + a[6], 32)
            total_q = fx.signed(a[1] + a[3] + a[5] + a[7], 32)
            sums[c + 2] = (fx.sat(fx.rhte(total_i, 11), 16), fx.sat(fx.rhte(total_q, 11), 16))
        if s["restart"]:
            queue = [(0, (0, 0)), (1, (0, 0)), (2, (0, 0))]
            count = 0
        if s["push"] is not None and enable:
            if len(queue) >= DEPTH:
                expect[c]["overflow"] = 1
            else:
                queue.append((s["push"], sums[c]))
        if s["rx"] is not None:
            if since >= PERIOD:
                since = 1
                y = s["rx"]
                if enable:
                    r = count
                    count = (count + 1) & MASK16
                    while queue and fx.signed(queue[0][0] - r, 16) < 0:
                        queue.pop(0)
                    if queue and queue[0][0] == r:
                        est = queue.pop(0)[1]
                        can = fx.csat(fx.csub(y, est), 14)
                        expect[c + 2]["err"] = (r, fx.pack(can, 14))
                    else:
                        can = y
                        expect[c + 1]["late"] = 1
                    expect[c]["rxs"] = (r, fx.pack(y, 14))
                else:
                    can = y
                expect[c + 3]["can"] = fx.pack(can, 14)
            else:
                expect[c]["overrun"] = 1
                since = min(since + 1, PERIOD)
                if enable:
                    count = (count + 1) & MASK16
        else:
            since = min(since + 1, PERIOD)
        enable = stim[c + 1]["enable"] if c + 1 < CYCLES else 0

    os.makedirs(OUT, exist_ok=True)
    with open(os.path.join(OUT, "stimulus.hex"), "w") as out:
        for c, s in enumerate(stim):
            before = stim[c - 1]["enable"] if c > 0 else 0
            word = s["restart"] << 304 | (s["enable"] ^ before) << 303
            if s["rx"] is not None:
                word |= 1 << 302 | fx.pack(s["rx"], 14) << 274
            if s["sum"] is not None:
                word |= 1 << 273
                accs = 0
                for value in s["sum"]:
                    accs = accs << 32 | (value & 0xFFFFFFFF)
                word |= accs << 17
            if s["push"] is not None:
                word |= 1 << 16 | s["push"]
            if word:
                out.write("@%x %077x\n" % (c, word))
    outputs = 0
    with open(os.path.join(OUT, "expected.hex"), "w") as out:
        for c in range(CYCLES):
            e = expect[c]
            word = 0
            if e["can"] is not None:
                word |= 1 << 121 | e["can"] << 93
                outputs += 1
            if e["rxs"] is not None:
                word |= 1 << 92 | e["rxs"][0] << 76 | e["rxs"][1] << 48
            if e["err"] is not None:
                word |= 1 << 47 | e["err"][0] << 31 | e["err"][1] << 3
            word |= e["late"] << 2 | e["overrun"] << 1 | e["overflow"]
            if word:
                out.write("@%x %031x\n" % (c, word))
    late = sum(e["late"] for e in expect)
    overflow = sum(e["overflow"] for e in expect)
    overrun = sum(e["overrun"] for e in expect)
    errs = sum(1 for e in expect if e["err"] is not None)
    print("rx_path: %d cycles, %d sessions, %d outputs, %d cancelled, %d late, %d overflows, %d overruns"
          % (CYCLES, len(sessions), outputs, errs, late, overflow, overrun))


if __name__ == "__main__":
    main()
