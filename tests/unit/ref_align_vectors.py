#!/usr/bin/env python3
# ===========================================================================
# ref_align_vectors.py    Vectors for the reference alignment bench
# ===========================================================================
"""Write per-cycle stimulus and expected outputs for ref_align_tb.

The reference follows the specification (sections 3.1, 3.2 and 7.2): pulses
closer than S to the last accepted one are dropped and counted, numbering
restarts at enable, accepted samples are written as {7'b0, mark, x} at their
number modulo 256, and the reference x[m + 3 - D] reads zero below index 0.
Lines list only edges with an event, each after its @address. Stimulus:
a flag that the levels below are given, restart, a toggle of enable, delay, init, tx_valid, tx_train, tx_data, armed,
lms_en, step. Expected after the edge: est_start, est_num, est_mark, est_x,
est_lms_en, est_step, train_start, tx_overrun.
"""

import os
import random

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
OUT = os.path.join(ROOT, "tests", "cases", "unit_ref_align")
PERIOD = 12
CYCLES = 70000
INIT = 256


def main():
    rng = random.Random(31)
    stim = [dict(restart=0, enable=0, delay=0, init=0, tx=None, armed=0, lms_en=0, step=0)
            for _ in range(CYCLES)]
    for c in range(40, 40 + INIT):
        stim[c]["init"] = 1

    # Sessions of enable with a delay each, pulses during the initialization too
    t = 20
    sessions = []
    while t < CYCLES - 4000:
        start = max(t, 40 + INIT + 1 + rng.randint(0, 30))
        length = rng.randint(2500, 9000)
        delay = rng.choice([3, 3, 4, 5, 40, 128, 200, 254, 255, rng.randint(3, 255)])
        sessions.append((start, min(start + length, CYCLES - 100), delay))
        t = start + length + rng.randint(20, 300)
    for start, end, delay in sessions:
        stim[start]["restart"] = 1
        stim[start]["delay"] = delay
        for c in range(start + 1, end):
            stim[c]["enable"] = 1

    # Transmit pulses, mostly at spacing S with some closer and some farther
    c = 10
    while c < CYCLES - 10:
        stim[c]["tx"] = (rng.randint(0, (1 << 24) - 1), int(rng.random() < 0.05))
        r = rng.random()
        if r < 0.06:
            c += rng.randint(1, PERIOD - 1)
        elif r < 0.15:
            c += PERIOD + rng.randint(1, 30)
        else:
            c += PERIOD
    armed = 0
    lms_en = 0
    step = 0
    for c in range(CYCLES):
        if rng.random() < 0.01:
            armed ^= 1
        if rng.random() < 0.02:
            lms_en = rng.randint(0, 1)
            step = rng.randint(0, (1 << 15) - 1)
        stim[c]["armed"] = armed
        stim[c]["lms_en"] = lms_en
        stim[c]["step"] = step

    # Reference
    memory = [0] * 256
    expect = {}
    since = PERIOD
    enable = 0
    count = 0
    delay = 3
    for c in range(CYCLES):
        s = stim[c]
        if s["init"]:
            memory[(c - 40) % 256] = 0
        if s["tx"] is not None and not s["init"]:
            data, train = s["tx"]
            accepted = since >= PERIOD
            if accepted:
                since = 1
            else:
                since = min(since + 1, PERIOD)
                expect.setdefault(c, {})["overrun"] = 1
            if enable:
                m = count
                count = (count + 1) & 0xFFFF
                if accepted:
                    mark = train & s["armed"]
                    memory[m % 256] = mark << 24 | data
                    j = m + 3 - delay
                    word = 0 if j < 0 else memory[j % 256]
                    expect.setdefault(c + 3, {})["est"] = (
                        (m + 3) & 0xFFFF, word >> 24 & 1, word & 0xFFFFFF, s["lms_en"], s["step"], mark)
        else:
            since = min(since + 1, PERIOD)
        if s["restart"]:
            count = 0
            delay = s["delay"]
        enable = stim[c + 1]["enable"] if c + 1 < CYCLES else 0

    os.makedirs(OUT, exist_ok=True)
    with open(os.path.join(OUT, "stimulus.hex"), "w") as out:
        for c, s in enumerate(stim):
            before = stim[c - 1] if c > 0 else None
            word = 1 << 61 | s["restart"] << 60 | (s["enable"] ^ (before["enable"] if before else 0)) << 59
            word |= s["delay"] << 51 | s["init"] << 50
            if s["tx"] is not None:
                word |= 1 << 49 | s["tx"][1] << 48 | s["tx"][0] << 24
            word |= s["armed"] << 23 | s["lms_en"] << 22 | s["step"] << 7
            changed = before is None or any(s[k] != before[k] for k in ("armed", "lms_en", "step"))
            if word & (((1 << 11) - 1) << 49) or changed:
                out.write("@%x %016x\n" % (c, word))
    starts = 0
    marks = 0
    with open(os.path.join(OUT, "expected.hex"), "w") as out:
        for c in sorted(expect):
            e = expect[c]
            word = e.get("overrun", 0)
            if "est" in e:
                num, mark, x, lms, step, train = e["est"]
                word |= 1 << 59 | num << 43 | mark << 42 | x << 18 | lms << 17 | step << 2 | train << 1
                starts += 1
                marks += train
            out.write("@%x %015x\n" % (c, word))
    print("ref_align: %d cycles, %d sessions, %d estimates, %d train starts" % (CYCLES, len(sessions), starts, marks))


if __name__ == "__main__":
    main()
