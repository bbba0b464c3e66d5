#!/usr/bin/env python3
# ===========================================================================
# lms_update_vectors.py    Vectors for the LMS update bench
# ===========================================================================
"""Write schedule-level stimulus and expected coefficient writes for lms_update_tb.

The stimulus follows the estimate schedule at T = 32 (S = 12): the decision
S cycles after est_start, regressor slots from that cycle on, and the word
of slot s returned by the banks 2S - 12 + s cycles after est_start. The
write of slot s is loaded at the edge that ends cycle S + 4 + s, so the
bank takes it at the next edge.
Lines list only edges with an event, each after its @address.
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fixed as fx  # noqa: E402

OUT = os.path.join(ROOT, "tests", "cases", "unit_lms_update")
TAPS = 32
COEFS = TAPS + 16
S = 12
CYCLES = 20000
MASK16 = 0xFFFF


def order(k):
    return fx.coef_map(k, TAPS)[0]


def rand_word(rng, bits, share):
    edges = [-(1 << (bits - 1)), (1 << (bits - 1)) - 1, 0, -1, 1]
    if rng.random() < share:
        return rng.choice(edges)
    return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def main():
    rng = random.Random(23)
    stim = {}
    expect = {}

    def at(c):
        return stim.setdefault(c, {})

    # Estimates
    starts = []
    c = 100
    e = rng.randint(0, 200)
    while c < CYCLES - 6 * S:
        starts.append((c, e & MASK16))
        c += S + (rng.randint(0, 6) if rng.random() < 0.3 else 0)
        e += 1

    # Errors: most present in time, some missing, late, stale or at the decision
    for c0, e in starts:
        r = (e - 6) & MASK16
        choice = rng.random()
        decide = c0 + S
        err = (rand_word(rng, 14, 0.2), rand_word(rng, 14, 0.2))
        if choice < 0.70:
            at(rng.randint(decide - 6 * S, decide - 1))["err"] = (r, err)
        elif choice < 0.78:
            at(decide)["err"] = (r, err)
        elif choice < 0.84:
            at(rng.randint(decide - 6 * S, decide - 1))["err"] = ((r - 8) & MASK16, err)
        elif choice < 0.90:
            pass
        else:
            at(rng.randint(decide - 6 * S, decide - 1))["err"] = (r, err)
            at(rng.randint(decide - 6 * S, decide - 1))["err2"] = ((r + 1) & MASK16, err)

    # Reference table, decisions and writes
    table = {}
    decisions = {c0 + S: (c0, e) for c0, e in starts}
    page = 0
    for c in range(CYCLES):
        event = stim.get(c, {})
        if c in decisions:
            c0, e = decisions[c]
            lms_en = 1 if rng.random() < 0.9 else 0
            block = 1 if rng.random() < 0.08 else 0
            step = (rng.randint(0, 31), rng.randint(0, 31), rng.randint(0, 31))
            if rng.random() < 0.5:
                step = (rng.randint(4, 12), rng.randint(4, 12), rng.randint(4, 12))
            at(c)["decide"] = (e, lms_en, step, block)
            want = (e - 6) & MASK16
            entry = table.get(want % 8)
            found = entry is not None and entry[0] == want
            table.pop(want % 8, None)
            on = lms_en and not block and found
            lane = e % 4
            if rng.random() < 0.02:
                page ^= 1
            for s in range(S):
                k = 4 * s + lane
                u = (rand_word(rng, 12, 0.1), rand_word(rng, 12, 0.1))
                at(c + s)["slot"] = (s, lane, fx.pack(u, 12))
                words = [(rand_word(rng, 23, 0.1), rand_word(rng, 23, 0.1)) for _ in range(4)]
                at(c0 + 2 * S - 12 + s)["old"] = (s, page, lane, words)
                if on and k < COEFS:
                    new = fx.lms_step(words[lane], entry[1], u, step[order(k)])
                    expect[c0 + S + 4 + s] = (lane, 16 * page + s, fx.pack(new, 23))
        written = event.get("err", event.get("err2"))
        if written is not None:
            r, err = written
            cleared = c in decisions and (r % 8) == ((decisions[c][1] - 6) & MASK16) % 8
            if not cleared:
                table[r % 8] = (r, err)

    os.makedirs(OUT, exist_ok=True)
    with open(os.path.join(OUT, "stimulus.hex"), "w") as out:
        for c in sorted(stim):
            event = stim[c]
            word = 0
            written = event.get("err", event.get("err2"))
            if written is not None:
                r, err = written
                word |= 1 << 301 | r << 285 | fx.pack(err, 14) << 257
            if "decide" in event:
                e, lms_en, step, block = event["decide"]
                word |= 1 << 256 | e << 240 | lms_en << 239 | (step[2] << 10 | step[1] << 5 | step[0]) << 224 | block << 223
            if "slot" in event:
                s, lane, u = event["slot"]
                word |= 1 << 222 | s << 218 | lane << 216 | u << 192
            if "old" in event:
                s, page, lane, words = event["old"]
                banks = 0
                for w in reversed(words):
                    banks = banks << 46 | fx.pack(w, 23)
                word |= 1 << 191 | s << 187 | page << 186 | lane << 184 | banks
            out.write("@%x %076x\n" % (c, word))
    with open(os.path.join(OUT, "expected.hex"), "w") as out:
        for c in sorted(expect):
            lane, addr, data = expect[c]
            out.write("@%x %014x\n" % (c, 1 << (lane + 51) | addr << 46 | data))

    print("lms_update: %d estimates, %d writes" % (len(starts), len(expect)))


if __name__ == "__main__":
    main()
