#!/usr/bin/env python3
# ===========================================================================
# eco_levels.py    Retrain outcome against transmit preamble level
# ===========================================================================

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "tests"))

import dsic_model as dm  # noqa: E402
import fixed as fx  # noqa: E402
from gen_cases import Channel, transmit, level_dbfs  # noqa: E402

TAPS = 24
DELAY = 5
LEAD = 20
SETTLE = 50
MEASURE = 1000
SEGMENT = LEAD + DELAY + dm.WINDOW + dm.WAIT + dm.LMS_DELAY + MEASURE

CAUSES = {dm.PIVOT: "PIVOT", dm.CAPTURE: "CAPTURE", dm.TIMEOUT: "TIMEOUT"}


def power(values):
    return sum(fx.cabs2(v) for v in values) / max(1, len(values))


def cancellation(ys, cans):
    return 10 * math.log10(power(ys) / max(power(cans), 1e-9))


# ---------------------------------------------------------------------------
# One stream of level segments, each with a retrain
# ---------------------------------------------------------------------------


def run(levels, drop, dload, seed):
    """Retrain once per segment; per segment the outcome and the cancellation before and after ec."""
    rng = random.Random(seed)
    xs = []
    for level in levels:
        xs += transmit(rng, SEGMENT, level)
    ys = Channel(21, DELAY).receive(xs)

    model = dm.Dsic(TAPS)
    model.log_estimates = False
    model.write(dm.DELAY, DELAY)
    model.write(dm.DLOAD, dload)
    model.write(dm.ORDER_CTRL, drop)
    model.write(dm.CTRL, 1)
    period = model.period
    start = 1000
    cans = []
    rows = []
    for number, level in enumerate(levels):
        first = number * SEGMENT
        model.write(dm.STATUS, 0x1F8, cycle=start + period * first - 5)
        model.write(dm.RETRAIN, 1, cycle=start + period * first - 4)
        for m in range(first, first + SEGMENT):
            model.tx(start + period * m, fx.pack(xs[m], 12), train=(m == first + LEAD))
            word = model.rx(start + period * m + 4, fx.pack(ys[m], 14))
            cans.append(fx.unpack(word, 14))
        ec = first + LEAD + DELAY + dm.WINDOW + dm.WAIT
        status = model.read(dm.STATUS)
        if status >> dm.ST_DONE & 1:
            outcome = "commit"
        elif status >> dm.ST_FAIL & 1:
            outcome = CAUSES[status >> 9 & 3]
        else:
            outcome = "none"
        before = range(first + SETTLE, first + SETTLE + MEASURE)
        after = range(ec + dm.LMS_DELAY, ec + dm.LMS_DELAY + MEASURE)
        rows.append({
            "level": level,
            "measured": level_dbfs(xs[first:first + SEGMENT], 12),
            "outcome": outcome,
            "orders": model.read(dm.ORDERS),
            "before": cancellation([ys[r] for r in before], [cans[r] for r in before]),
            "after": cancellation([ys[r] for r in after], [cans[r] for r in after]),
        })
    return rows


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------


def line(label, dload, release, eco, step=False):
    text = f"{label:>14}  {dload:>5}"
    for row in (release, eco):
        if step:
            text += f"  {row['before']:>7.1f}"
        text += f"  {row['outcome']:>7}  {row['orders']:>6x}  {row['after']:>6.1f}"
    return text


def main():
    first_levels = (-12, -18, -21, -24, -30, -36)
    sequence = (-12, -24, -12)
    dloads = (0, 4096)

    print("Retrain outcome against preamble level, T = 24, D = 5, LMS off, workload channel.")
    print("Cancellation is received over cancelled power in dB, over the 1,000 received samples")
    print(f"from ec + {dm.LMS_DELAY} (after) or from {SETTLE} samples into the level (before the retrain).")
    print("Release 1.0 is DROP_EN = 0; the ECO is DROP_EN = 1. ORDERS in hex.")
    print()
    print("(a) First retrain from zero coefficients")
    print(f"{'level dBFS':>14}  {'DLOAD':>5}  {'1.0':>7}  {'ORDERS':>6}  {'dB':>6}  {'ECO':>7}  {'ORDERS':>6}  {'dB':>6}")
    for dload in dloads:
        for number, level in enumerate(first_levels):
            release = run([level], 0, dload, 100 + number)[0]
            eco = run([level], 1, dload, 100 + number)[0]
            label = f"{level} ({release['measured']:.1f})"
            print(line(label, dload, release, eco))
    print()
    print("(b) Level sequence, one retrain per level on the set left by the one before")
    print(f"{'level dBFS':>14}  {'DLOAD':>5}  {'before':>7}  {'1.0':>7}  {'ORDERS':>6}  {'dB':>6}"
          f"  {'before':>7}  {'ECO':>7}  {'ORDERS':>6}  {'dB':>6}")
    for dload in dloads:
        release = run(sequence, 0, dload, 200)
        eco = run(sequence, 1, dload, 200)
        for a, b in zip(release, eco):
            label = f"{a['level']} ({a['measured']:.1f})"
            print(line(label, dload, a, b, step=True))


if __name__ == "__main__":
    main()
