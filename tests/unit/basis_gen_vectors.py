#!/usr/bin/env python3
# ===========================================================================
# basis_gen_vectors.py    Vectors for the basis generator bench
# ===========================================================================
"""Write references, transforms and expected basis words for basis_gen_tb.

Each line of tests/cases/unit_basis_gen/vectors.hex holds x, the active
transform, the new transform, psi1, psi3, psi5, phi3 and phi5 under the
active transform and phi3 and phi5 under the new one.
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fixed as fx  # noqa: E402

OUT = os.path.join(ROOT, "tests", "cases", "unit_basis_gen")
EDGES_X = [-2048, -2047, -1, 0, 1, 2047, 2046, -1024, 1024]
EDGES_T = [-32768, -32767, -1, 0, 1, 32767, 8192, -8192]


def pick(rng, edges, bits, edge_share):
    if rng.random() < edge_share:
        return rng.choice(edges)
    return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def transform(rng, share):
    return tuple((pick(rng, EDGES_T, 16, share), pick(rng, EDGES_T, 16, share)) for _ in range(3))


def main():
    rng = random.Random(5)
    lines = []
    for n in range(3000):
        share = 0.5 if n < 1000 else 0.05
        x = (pick(rng, EDGES_X, 12, share), pick(rng, EDGES_X, 12, share))
        if n % 7 == 0:
            magnitude = rng.choice([2047, 2048, 1800, 1448])
            x = (rng.choice([-1, 1]) * magnitude, rng.choice([-1, 1]) * magnitude)
            x = (fx.sat(x[0], 12), fx.sat(x[1], 12))
        if n % 11 == 0:
            active = ((0, 0), (0, 0), (0, 0))
        else:
            active = transform(rng, share)
        new = transform(rng, share)
        psi1, psi3, psi5, _, phi3, phi5 = fx.basis(x, active)
        _, _, _, _, phi3_new, phi5_new = fx.basis(x, new)
        fields = [fx.pack(x, 12)]
        fields += [fx.pack(t, 16) for t in active]
        fields += [fx.pack(t, 16) for t in new]
        fields += [fx.pack(w, 12) for w in (psi1, psi3, psi5, phi3, phi5, phi3_new, phi5_new)]
        widths = [24] + [32] * 6 + [24] * 7
        word = 0
        for value, width in zip(fields, widths):
            word = (word << width) | value
        lines.append("%096x" % word)
    os.makedirs(OUT, exist_ok=True)
    with open(os.path.join(OUT, "vectors.hex"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("basis_gen: %d vectors" % len(lines))


if __name__ == "__main__":
    main()
