#!/usr/bin/env python3
# ===========================================================================
# mac_lane_vectors.py    Vectors for the MAC lane bench
# ===========================================================================
"""Write slot operands and expected accumulators for mac_lane_tb.

Each line of tests/cases/unit_mac_lane/slots.hex is one slot: a flag for the
first slot of an estimate, the coefficient word {I[22:0], Q[22:0]}, the basis
word {I[11:0], Q[11:0]} and, on the last slot of an estimate, the expected
accumulator {I[31:0], Q[31:0]} with a flag.
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fixed as fx  # noqa: E402

OUT = os.path.join(ROOT, "tests", "cases", "unit_mac_lane")
EDGES_W = [-(1 << 22), (1 << 22) - 1, (1 << 22) - 256, (1 << 22) - 257, -256, 256, 255, 257,
           768, -768, 0, -1, 1, 511, -511, 512 * 8191 + 256, 512 * 8191 + 255]
EDGES_U = [-2048, 2047, -1, 0, 1, -2047]


def pick(rng, edges, bits, share):
    if rng.random() < share:
        return fx.sat(rng.choice(edges), bits)
    return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def main():
    rng = random.Random(9)
    lines = []
    for n in range(600):
        slots = rng.randint(10, 13)
        share = 0.6 if n < 200 else 0.1
        acc_i = 0
        acc_q = 0
        for s in range(slots):
            w = (pick(rng, EDGES_W, 23, share), pick(rng, EDGES_W, 23, share))
            u = (pick(rng, EDGES_U, 12, share), pick(rng, EDGES_U, 12, share))
            c = fx.lane_coef(w)
            p = fx.cmul(c, u)
            acc_i += p[0]
            acc_q += p[1]
            last = s == slots - 1
            expect = (fx.pack((fx.signed(acc_i, 32), fx.signed(acc_q, 32)), 32)) if last else 0
            word = (int(s == 0) << 135) | (fx.pack(w, 23) << 89) | (fx.pack(u, 12) << 65)
            word |= int(last) << 64 | expect
            lines.append("%034x" % word)
    os.makedirs(OUT, exist_ok=True)
    with open(os.path.join(OUT, "slots.hex"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("mac_lane: %d slots" % len(lines))


if __name__ == "__main__":
    main()
