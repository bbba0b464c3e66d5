# ===========================================================================
# test_model.py    Self-check of the reference model
# ===========================================================================
"""Self-check of fixed.py and dsic_model.py (pytest or plain python3)."""

import decimal
import functools
import math
import os
import random
import sys
import time
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fixed as fx  # noqa: E402
import dsic_model as dm  # noqa: E402

FIGURES = []


def figure(name, value):
    FIGURES.append((name, value))
    print(f"FIGURE {name} {value}")


# ---------------------------------------------------------------------------
# Exact references
# ---------------------------------------------------------------------------


def ref_rhte(v, s):
    return round(Fraction(v, 1 << s))


def ref_rsqrt(d):
    b = d.bit_length()
    k = math.floor(Fraction(b - 31, 2))
    m = math.floor(Fraction(d, 4 ** k)) if k > 0 else d * 4 ** (-k)
    with decimal.localcontext() as ctx:
        ctx.prec = 60
        x = decimal.Decimal(2) ** 46 / decimal.Decimal(m).sqrt()
        r = int(x.to_integral_value(rounding=decimal.ROUND_HALF_EVEN))
    return r, k, m


def ref_sat(v, n):
    return max(-(1 << (n - 1)), min((1 << (n - 1)) - 1, v))


def ref_psi(x):
    m2 = x[0] ** 2 + x[1] ** 2
    m4 = round(Fraction(m2 * m2, 1 << 22))
    psi3 = tuple(ref_sat(round(Fraction(m2 * p, 1 << 22)), 12) for p in x)
    psi5 = tuple(ref_sat(round(Fraction(m4 * p, 1 << 22)), 12) for p in x)
    return x, psi3, psi5


def solve_exact(g, c):
    """Exact solution of the full Hermitian system from its lower triangle."""
    n = len(c)
    full = [[None] * n for _ in range(n)]
    for i in range(n):
        for j in range(i + 1):
            full[i][j] = (Fraction(g[i][j][0]), Fraction(g[i][j][1]))
            full[j][i] = (Fraction(g[i][j][0]), -Fraction(g[i][j][1]))
    rhs = [(Fraction(a), Fraction(b)) for a, b in c]

    def mul(a, b):
        return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])

    def div(a, b):
        den = b[0] * b[0] + b[1] * b[1]
        return ((a[0] * b[0] + a[1] * b[1]) / den, (a[1] * b[0] - a[0] * b[1]) / den)

    for col in range(n):
        piv = full[col][col]
        for row in range(col + 1, n):
            f = div(full[row][col], piv)
            for j in range(col, n):
                p = mul(f, full[col][j])
                full[row][j] = (full[row][j][0] - p[0], full[row][j][1] - p[1])
            p = mul(f, rhs[col])
            rhs[row] = (rhs[row][0] - p[0], rhs[row][1] - p[1])
    w = [None] * n
    for i in reversed(range(n)):
        acc = rhs[i]
        for j in range(i + 1, n):
            p = mul(full[i][j], w[j])
            acc = (acc[0] - p[0], acc[1] - p[1])
        w[i] = div(acc, full[i][i])
    return w


def ldl_exact(g):
    """Exact unit-lower factor and diagonal of g = L1 D L1^H."""
    n = len(g)
    unit = [[None] * (i + 1) for i in range(n)]
    diag = [None] * n
    for j in range(n):
        d = Fraction(g[j][j][0])
        for k in range(j):
            d -= (unit[j][k][0] ** 2 + unit[j][k][1] ** 2) * diag[k]
        diag[j] = d
        for i in range(j + 1, n):
            re, im = Fraction(g[i][j][0]), Fraction(g[i][j][1])
            for k in range(j):
                a, b = unit[i][k], unit[j][k]
                re -= (a[0] * b[0] + a[1] * b[1]) * diag[k]
                im -= (a[1] * b[0] - a[0] * b[1]) * diag[k]
            unit[i][j] = (re / d, im / d)
    return unit, diag


# ---------------------------------------------------------------------------
# Rounding, saturation and the reciprocal square root
# ---------------------------------------------------------------------------


def test_rhte_ties_and_random():
    assert [fx.rhte(v, 1) for v in (1, 3, 5, 7)] == [0, 2, 2, 4]
    assert [fx.rhte(v, 1) for v in (-1, -3, -5, -7)] == [0, -2, -2, -4]
    assert fx.rhte(6, 2) == 2 and fx.rhte(-6, 2) == -2
    assert fx.rhte(10, 2) == 2 and fx.rhte(-10, 2) == -2
    assert fx.rhte(-123, 0) == -123
    rnd = random.Random(11)
    for _ in range(20000):
        s = rnd.randint(1, 40)
        v = rnd.randint(-(1 << 50), 1 << 50)
        if rnd.random() < 0.3:
            v = (v >> s << s) + (1 << (s - 1)) * rnd.choice((1, -1))
        assert fx.rhte(v, s) == ref_rhte(v, s), (v, s)
        assert fx.rhte(-v, s) == -fx.rhte(v, s)


def test_lane_coefficient_rounding():
    assert fx.lane_coef((256, -256)) == (0, 0)
    assert fx.lane_coef((768, -768)) == (2, -2)
    assert fx.lane_coef((1280, 1279)) == (2, 2)
    assert fx.lane_coef(((1 << 22) - 1, -(1 << 22))) == (8191, -8192)
    rnd = random.Random(2)
    for _ in range(5000):
        w = (rnd.randint(-(1 << 22), (1 << 22) - 1), rnd.randint(-(1 << 22), (1 << 22) - 1))
        assert fx.lane_coef(w) == tuple(ref_sat(ref_rhte(p, 9), 14) for p in w)


def test_sat_limits():
    for n in (12, 14, 16, 23, 32):
        top = (1 << (n - 1)) - 1
        assert fx.sat(top, n) == top and fx.sat(top + 1, n) == top
        assert fx.sat(-top - 1, n) == -top - 1 and fx.sat(-top - 2, n) == -top - 1
        assert fx.sat(0, n) == 0
    assert fx.unpack(fx.pack((-8192, 8191), 14), 14) == (-8192, 8191)
    assert fx.pack((-1, 0), 12) == 0xFFF000


def rsqrt_values():
    values = {1, 2, 3, (1 << 61) - 1, ((1 << 31) - 1) << 30}
    for k in range(62):
        values.update({1 << k, (1 << k) - 1 or 1, (1 << k) + 1})
    for k in range(31):
        for delta in (-2, -1, 0, 1, 2):
            if 4 ** k + delta > 0:
                values.add(4 ** k + delta)
    rnd = random.Random(5)
    for _ in range(3000):
        values.add(rnd.randint(1, (1 << rnd.randint(1, 61))))
    return sorted(values)


def test_rsqrt_against_exact_search():
    for d in rsqrt_values():
        r, k = fx.rsqrt(d)
        rr, kk, m = ref_rsqrt(d)
        assert (r, k) == (rr, kk), d
        assert -15 <= k <= 15 and 1 << 30 <= m < 1 << 32, d
        assert 1 << 30 <= r <= 1 << 31, d

        # r is the nearest integer: (2r - 1)^2 m < 2^94 < (2r + 1)^2 m
        assert (2 * r - 1) ** 2 * m < 1 << 94 < (2 * r + 1) ** 2 * m, d
    for bad in (0, -1):
        try:
            fx.rsqrt(bad)
        except ValueError:
            continue
        raise AssertionError("rsqrt accepted a value that is not positive")


# ---------------------------------------------------------------------------
# Basis and transform
# ---------------------------------------------------------------------------


def test_basis_full_scale():
    corners = [(-2048, -2048), (2047, 2047), (-2048, 2047), (2047, -2048),
               (-2048, 0), (0, 2047), (1, -1), (0, 0)]
    rnd = random.Random(3)
    points = corners + [(rnd.randint(-2048, 2047), rnd.randint(-2048, 2047)) for _ in range(3000)]
    zero = (fx.ZERO, fx.ZERO, fx.ZERO)
    for x in points:
        out = fx.basis(x, zero)
        assert out[:3] == ref_psi(x), x
        assert out[3:] == out[:3]
    assert fx.raw_basis((-2048, -2048)) == ((-2048, -2048),) * 3
    assert fx.raw_basis((2047, 2047)) == ((2047, 2047),) * 3

    # decorrelation against an exact rational reference, extremes included
    extremes = [(32767, -32768), (-32768, -32768), (32767, 32767), (0, 0)]
    for n in range(2000):
        x = points[n % len(points)]
        if n < 64:
            t = tuple(extremes[(n >> (2 * i)) & 3] for i in range(3))
        else:
            t = tuple((rnd.randint(-32768, 32767), rnd.randint(-32768, 32767)) for _ in range(3))
        assert fx.basis(x, t)[3:] == ref_phi(ref_psi(x), t), (x, t)


def ref_phi(psi, t):
    def prod(a, b):
        return complex(a[0], a[1]) * complex(b[0], b[1])

    def part(base, value):
        return tuple(ref_sat(base[p] + round(Fraction(int(v), 8192)), 12)
                     for p, v in enumerate((value.real, value.imag)))

    phi3 = part(psi[1], prod(t[0], psi[0]))
    phi5 = part(psi[2], prod(t[1], psi[0]) + prod(t[2], psi[1]))
    return psi[0], phi3, phi5


def gaussian_x(count, dbfs, seed):
    rnd = random.Random(seed)
    sigma = 2048 * 10 ** (dbfs / 20) / math.sqrt(2)
    return [tuple(max(-2048, min(2047, round(rnd.gauss(0, sigma)))) for _ in range(2))
            for _ in range(count)]


def corr(a, b):
    num = sum(complex(*p) * complex(*q).conjugate() for p, q in zip(a, b))
    pa = sum(fx.cabs2(p) for p in a)
    pb = sum(fx.cabs2(q) for q in b)
    return abs(num) / math.sqrt(pa * pb)


def test_transform_decorrelates():
    x = gaussian_x(256, -9, 21)
    psi = [fx.raw_basis(v) for v in x]
    cov = fx.order_covariance(psi)
    t, factor, fail = fx.transform(cov)
    assert fail is None

    # reference transform from the exact covariance in floating point
    full = [[complex(*cov[max(a, b)][min(a, b)]) if a >= b else complex(*cov[b][a]).conjugate()
             for b in range(3)] for a in range(3)]
    t21 = -full[1][0] / full[0][0]
    t32 = -(full[2][1] - full[2][0] * full[0][1] / full[0][0]) / (full[1][1] - abs(full[1][0]) ** 2 / full[0][0])
    t31 = -full[2][0] / full[0][0] + t21 * t32
    for got, want in zip(t, (t21, t31, t32)):
        assert abs(complex(*got) / 8192 - want) < 2 ** -12, (got, want)

    phi = [fx.decorrelate(p, t) for p in psi]
    raw = [corr([p[a] for p in psi], [p[b] for p in psi]) for a, b in ((1, 0), (2, 0), (2, 1))]
    dec = [corr([p[a] for p in phi], [p[b] for p in phi]) for a, b in ((1, 0), (2, 0), (2, 1))]
    figure("raw_order_correlation", [round(v, 3) for v in raw])
    figure("decorrelated_order_correlation", [round(v, 4) for v in dec])
    assert min(raw) > 0.5
    assert max(dec) < 0.02


def test_transform_pivot_failure():
    psi = [fx.raw_basis((v, -v)) for v in range(-128, 128)]
    t, factor, fail = fx.transform(fx.order_covariance(psi))
    assert t is None and fail is not None


# ---------------------------------------------------------------------------
# Gram, Cholesky and substitution
# ---------------------------------------------------------------------------


def test_gram_matches_direct_sum():
    taps = 24
    rnd = random.Random(8)
    phi = [tuple((rnd.randint(-2048, 2047), rnd.randint(-2048, 2047)) for _ in range(3)) for _ in range(256)]
    y = [(rnd.randint(-8192, 8191), rnd.randint(-8192, 8191)) for _ in range(256)]
    g, c = fx.gram(phi, y, taps, 1000)
    n_coef = taps + 16

    def u(k, n):
        order, delay = fx.coef_map(k, taps)
        return complex(*phi[n - delay][order])

    for i, j in [(0, 0), (5, 2), (taps, 0), (taps + 9, taps + 3), (n_coef - 1, n_coef - 1), (n_coef - 1, 0)]:
        s = sum(u(i, n).conjugate() * u(j, n) for n in range(taps - 1, 256))
        want = (ref_rhte(int(s.real), 2), ref_rhte(int(s.imag), 2))
        if i == j:
            want = (want[0] + 1000, 0)
        assert g[i][j] == want, (i, j)
    s = sum(u(7, n).conjugate() * complex(*y[n]) for n in range(taps - 1, 256))
    assert c[7] == (ref_rhte(int(s.real), 2), ref_rhte(int(s.imag), 2))

    # full-scale window with the largest diagonal load
    full = [((-2048, -2048),) * 3] * 256
    g, c = fx.gram(full, [(-8192, -8192)] * 256, taps, (1 << 31) - 1)
    assert all(g[i][i] == ((1 << 31) - 1, 0) for i in range(n_coef))
    assert c[0] == ((233 * 2 * 2048 * 8192) // 4, 0)


def test_cholesky_known_matrix():
    g = [[(4, 0)], [(2, 2), (6, 0)], [(0, -4), (-2, 6), (21, 0)]]
    factor, fail = fx.cholesky(g)
    assert fail is None
    assert factor[0][0] == (1 << 31, 1)
    assert factor[1][0] == (1 << 15, 1 << 15)
    assert factor[2][0] == (0, -2 << 15)
    assert factor[1][1] == fx.rsqrt(4 << 30)
    assert factor[2][1] == (0, 4 << 15)
    assert factor[2][2] == fx.rsqrt(1 << 30)
    z, w = fx.substitution(factor, [(4, 0), (2, 2), (0, -4)])
    assert w == [(1 << 20, 0), (0, 0), (0, 0)]

    singular = [[(4, 0)], [(4, 0), (4, 0)]]
    assert fx.cholesky(singular)[1] == 1
    assert fx.cholesky([[(0, 0)]])[1] == 0


def random_gram(n, seed):
    rnd = random.Random(seed)
    vectors = [[(rnd.randint(-900, 900), rnd.randint(-900, 900)) for _ in range(n)] for _ in range(4 * n)]
    g = [[None] * (i + 1) for i in range(n)]
    for i in range(n):
        for j in range(i + 1):
            s = sum(complex(*v[i]).conjugate() * complex(*v[j]) for v in vectors)
            g[i][j] = (ref_rhte(int(s.real), 2), ref_rhte(int(s.imag), 2))
    c = [(rnd.randint(-10 ** 7, 10 ** 7), rnd.randint(-10 ** 7, 10 ** 7)) for _ in range(n)]
    return g, c


def test_cholesky_against_rational_reference():
    worst_l = worst_w = 0.0
    for seed in range(4):
        g, c = random_gram(12, seed)
        factor, fail = fx.cholesky(g)
        assert fail is None
        unit, diag = ldl_exact(g)
        for j in range(12):
            r, k = factor[j][j]
            pivot = (g[j][j][0] << 30) - sum(fx.cabs2(factor[j][i]) for i in range(j))
            assert abs(pivot / (float(diag[j]) * 2 ** 30) - 1) < 1e-6
            assert abs(r * 2.0 ** -(46 + k) * math.sqrt(pivot) - 1) < 2 ** -30
            for i in range(j + 1, 12):
                want = complex(float(unit[i][j][0]), float(unit[i][j][1])) * math.sqrt(float(diag[j])) * 2 ** 15
                err = abs(complex(*factor[i][j]) - want)
                worst_l = max(worst_l, err)
        z, w = fx.substitution(factor, c)
        exact_w = solve_exact(g, c)
        for got, want in zip(w, exact_w):
            err = abs(complex(*got) - complex(float(want[0]), float(want[1])) * 2 ** 20)
            worst_w = max(worst_w, err)
    figure("cholesky_L_worst_error_lsb", round(worst_l, 3))
    figure("substitution_w_worst_error_lsb", round(worst_w, 3))
    assert worst_l < 2.0
    assert worst_w < 4.0


# ---------------------------------------------------------------------------
# Stream helpers
# ---------------------------------------------------------------------------


def channel(count, delay, seed, tx_dbfs=-12.0, noise=16.0):
    """Transmit samples and a leakage channel with memory and odd orders."""
    x = gaussian_x(count, tx_dbfs, seed)
    rnd = random.Random(seed + 1000)
    h = [3.5 + 2.5j, -3 + 2.5j, 2.5 - 3.2j, 2 + 1.5j, -1.5 + 1j]
    a3 = [1.5 - 0.8j, 0.4 + 0.3j]
    a5 = [1.0 + 0.5j]
    y = []
    for r in range(count):
        acc = complex(rnd.gauss(0, noise), rnd.gauss(0, noise))
        for lag in range(len(h)):
            i = r - delay - lag
            if i < 0:
                continue
            v = complex(*x[i])
            acc += h[lag] * v
            if lag < len(a3):
                acc += a3[lag] * abs(v) ** 2 * v / 2 ** 22
            if lag < len(a5):
                acc += a5[lag] * abs(v) ** 4 * v / 2 ** 44
        y.append((max(-8192, min(8191, round(acc.real))), max(-8192, min(8191, round(acc.imag)))))
    return x, y


def power(values):
    return sum(fx.cabs2(v) for v in values) / len(values)


def dbfs(values, full):
    return 10 * math.log10(power(values) / full ** 2)


def drive(model, x, y, lag=2, base=100, train_at=None, spacing=None):
    """Feed both streams at a fixed spacing, received sample m lag cycles after transmit sample m."""
    spacing = spacing or model.period
    out = []
    events = []
    for m in range(len(x)):
        events.append((base + spacing * m, 1, m))
        events.append((base + spacing * m + lag, 0, m))
    events.sort()
    for cycle, kind, m in events:
        if kind:
            model.tx(cycle, fx.pack(x[m], 12), train=(m == train_at))
        else:
            word = model.rx(cycle, fx.pack(y[m], 14))
            out.append(None if word is None else fx.unpack(word, 14))
    return out


# ---------------------------------------------------------------------------
# Stream timing and registers
# ---------------------------------------------------------------------------


def test_register_map():
    d = dm.Dsic(32)
    resets = {dm.CTRL: 0, dm.DELAY: 3, dm.STEP: 0x1F1F1F, dm.DLOAD: 0, dm.RETRAIN: 0,
              dm.STATUS: 0, dm.RETRAIN_CYCLES: 0, dm.COEF_SEL: 0, dm.COEF_I: 0, dm.COEF_Q: 0,
              dm.T21: 0, dm.T31: 0, dm.T32: 0}
    for addr, value in resets.items():
        assert d.read(addr) == value, addr
    assert d.read(dm.INFO) == 32 | 12 << 8 | 33 << 16
    assert dm.Dsic(24).read(dm.INFO) == 24 | 10 << 8 | 27 << 16
    assert dm.Dsic(36).read(dm.INFO) == 36 | 13 << 8 | 36 << 16
    d.write(dm.DELAY, 2)
    assert d.read(dm.DELAY) == 3
    d.write(dm.DELAY, 0x1FF)
    assert d.read(dm.DELAY) == 255
    d.write(dm.STEP, 0xFFFFFFFF)
    assert d.read(dm.STEP) == 0x1F1F1F
    d.write(dm.DLOAD, 0xFFFFFFFF)
    assert d.read(dm.DLOAD) == 0x7FFFFFFF
    d.write(dm.CTRL, 0xFF)
    assert d.read(dm.CTRL) == 3
    d.write(0x20, 5)
    assert d.read(0x20) == 0
    d.write(dm.RETRAIN, 1)
    assert d.read(dm.RETRAIN) == 1 and d.read(dm.STATUS) == 1 << dm.ST_ARMED

    # coefficient readback, sign-extended halves
    d.banks[1][16 * d.page + 2] = (-5, 7)
    d.write(dm.COEF_SEL, 9)
    assert d.read(dm.COEF_SEL) == 9 | 1 << 31
    assert d.read(dm.COEF_I) == (-5) & 0xFFFFFFFF and d.read(dm.COEF_Q) == 7


def test_overrun_numbering_and_delay_memory():
    d = dm.Dsic(32)
    S = d.period
    d.write(dm.DELAY, 3)
    d.write(dm.CTRL, 1)
    d.tx(1000, fx.pack((1, 2), 12))
    d.tx(1000 + S - 1, fx.pack((3, 4), 12))
    assert d.read(dm.STATUS) & 1 << dm.ST_TX_OVERRUN
    d.tx(1000 + S, fx.pack((5, 6), 12))
    assert d.tx_num == 3
    assert d.delay_mem[0] == fx.pack((1, 2), 12)
    assert d.delay_mem[1] == 0
    assert d.delay_mem[2] == fx.pack((5, 6), 12)
    assert 4 not in d.estimates and 5 in d.estimates

    d.write(dm.STATUS, 0xFFFFFFFF)
    assert d.read(dm.STATUS) == 0
    assert d.rx(2000, 7) is not None
    assert d.rx(2000 + S - 1, 7) is None
    assert d.read(dm.STATUS) & 1 << dm.ST_RX_OVERRUN
    assert d.rx_num == 2


def run_events(model, events):
    for cycle, kind, data in sorted(events, key=lambda ev: (ev[0], ev[1])):
        if kind == 0:
            model.rx(cycle, data)
        else:
            model.tx(cycle, data)


def test_estimate_ready_boundary():
    # Estimate 8 is queued QLAT cycles after transmit sample 5, at base + 8 S - 3.
    # Transmit sample 0 comes with received sample 0, so that the received
    # stream runs 8 cycles ahead from there on.
    results = {}
    for early in (3, 4):
        d = dm.Dsic(32)
        S = d.period
        d.write(dm.CTRL, 1)
        d.banks[0][0] = ((1 << 20) + 768, 0)
        x = [(100 + 7 * m, -3 * m) for m in range(12)]
        base = 1000
        events = [(base + S * m - (8 if m == 0 else 0), 1, fx.pack(x[m], 12)) for m in range(12)]
        events += [(base + S * m - 8, 0, 0) for m in range(8)]
        run_events(d, [ev for ev in events if ev[0] < base + 8 * S - early])
        d.write(dm.STATUS, 0xFFFFFFFF, cycle=base + 8 * S - early - 1)
        out = d.rx(base + 8 * S - early, 0)
        results[early] = (bool(d.read(dm.STATUS, cycle=base + 8 * S) & 1 << dm.ST_LATE), fx.unpack(out, 14))
    want = tuple(-ref_rhte(2050 * p, 11) for p in x[5])
    assert results[3] == (False, want)
    assert results[4] == (True, (0, 0))


def test_dropped_transmit_tap_reading():
    # After transmit pulse 11 is dropped, estimate 15 holds x[10] at tap 1,
    # because the line shifts once per started estimate. Output 14 has no
    # estimate and output 11 is a dropped received pulse.
    d = dm.Dsic(32)
    S = d.period
    d.write(dm.CTRL, 1)
    d.banks[1][0] = (1 << 20, 0)
    xs = [(50 + 9 * m, 7 - 4 * m) for m in range(20)]
    events = [(1000 + S * m, 1, fx.pack(xs[m], 12)) for m in range(20)]
    events += [(1000 + S * m + 2, 0, 0) for m in range(20)]
    events += [(1000 + S * 10 + 1, 1, fx.pack((999, 999), 12)), (1000 + S * 10 + 3, 0, 0)]
    out = []
    for cycle, kind, data in sorted(events):
        if kind == 0:
            word = d.rx(cycle, data)
            out.append(None if word is None else fx.unpack(word, 14))
        else:
            d.tx(cycle, data)
    assert out[11] is None
    assert out[14] == (0, 0)
    assert out[15] == (-xs[10][0], -xs[10][1])
    assert out[16] == (-xs[11][0], -xs[11][1])


def test_queue_overflow_and_late():
    d = dm.Dsic(32)
    S = d.period
    d.write(dm.CTRL, 1)
    for m in range(10):
        d.tx(1000 + S * m, fx.pack((0, 0), 12))
    d.flush()
    assert d.read(dm.STATUS) & 1 << dm.ST_QUEUE_OVERFLOW
    assert len(d.queue) == 6
    d.write(dm.STATUS, 0xFFFFFFFF)
    for r in range(6):
        assert d.rx(5000 + S * r, 0) == 0
    assert d.read(dm.STATUS) & 1 << dm.ST_LATE == 0
    d.rx(5000 + 6 * S, 0)
    assert d.read(dm.STATUS) & 1 << dm.ST_LATE


def test_init_ignores_samples():
    d = dm.Dsic(32)
    d.reset_core(cycle=500)
    d.write(dm.CTRL, 1)
    assert d.init_active(755) and not d.init_active(756)
    d.tx(600, fx.pack((1, 1), 12))
    assert d.rx(755, 5) is None
    assert d.tx_num == 0 and d.rx_num == 0 and d.read(dm.STATUS) == 0
    assert d.rx(756, 5) == 5 and d.rx_num == 0
    d.tx(756, fx.pack((1, 1), 12))
    assert d.tx_num == 1 and d.rx_num == 1


def numbered_run(pre, lag, tx_first=False):
    """Received pulses at base + pre before the stream, then transmit m at base + S m and received m lag later."""
    d = dm.Dsic(32)
    S = d.period
    d.write(dm.CTRL, 1)
    d.banks[0][0] = (1 << 20, 0)
    base = 1000
    x = [(64 * (m + 1), -32 * m) for m in range(16)]
    y = [(1000 + 9 * m, 500 - 7 * m) for m in range(16)]
    events = [(base + c, 0, fx.pack((3, -3), 14)) for c in pre]
    events += [(base + S * m, 1, fx.pack(x[m], 12)) for m in range(16)]
    events += [(base + S * m + lag, 0, fx.pack(y[m], 14)) for m in range(16)]
    out = []
    for cycle, kind, data in sorted(events, key=lambda ev: (ev[0], ev[1] if tx_first else -ev[1])):
        if kind:
            d.tx(cycle, data)
        else:
            word = d.rx(cycle, data)
            out.append(None if word is None else fx.unpack(word, 14))
    want = [y[r] if r < 3 else fx.csub(y[r], x[r - 3]) for r in range(16)]
    return d, out, want


def test_received_numbering_from_transmit_sample_0():
    # Coefficient 0 at 1.0 gives can(r) = y(r) - x[r - 3], so a received
    # stream numbered from the first pulse after the enable would be paired
    # with the wrong transmit samples.
    S = dm.Dsic(32).period
    d, out, want = numbered_run((2 - 2 * S, 2 - S), 2)
    assert out == [(3, -3), (3, -3)] + want
    assert d.rx_num == 16 and d.read(dm.STATUS) == 0

    # a received pulse at the edge of transmit sample 0 is received sample 0,
    # whichever of the two the model is given first
    for tx_first in (False, True):
        d, out, want = numbered_run((-S,), 0, tx_first)
        assert out == [(3, -3)] + want, tx_first
        assert d.rx_num == 16 and d.read(dm.STATUS) == 0
        assert d.errors[0][2]

    # a dropped pulse before transmit sample 0 is not numbered either
    d, out, want = numbered_run((-8, -3), 4)
    assert out == [(3, -3), None] + want
    assert d.rx_num == 16 and d.read(dm.STATUS) == 1 << dm.ST_RX_OVERRUN


def test_lms_error_deadline():
    # LMS during estimate 14 uses received sample 8, due S cycles after transmit sample 11.
    def run(offset, lead=1):
        d = dm.Dsic(32)
        S = d.period
        d.write(dm.STEP, 0)
        d.write(dm.CTRL, 3)
        base = 1000
        events = [(base + S * m, 1, fx.pack((64, 0) if m == 3 else (0, 0), 12)) for m in range(13)]
        events += [(base + S * m + lead, 0, fx.pack((1000, 0), 14)) for m in range(8)]
        events.append((base + 11 * S + offset, 0, fx.pack((1000, 0), 14)))
        run_events(d, events)
        d.flush()
        return d.coef(2), [h for h in d.history if h[0] == "lms" and h[1] == 14]

    period = dm.Dsic(32).period
    inside, lms_in = run(period)
    outside, lms_out = run(period + 1)
    assert inside == (1000 * 64, 0) and lms_in
    assert outside == fx.ZERO and not lms_out

    # received sample 8 passed without its own estimate gives no valid error
    early, lms_early = run(8 * 12 - 8 - 11 * 12, lead=-8)
    assert early == fx.ZERO and not lms_early


def test_lms_update_value():
    # Estimate 14 (transmit 11) updates lane 2 with err = can(8) and u_k(8).
    d = dm.Dsic(32)
    S = d.period
    d.write(dm.STEP, 3 | 5 << 8 | 7 << 16)
    d.write(dm.DELAY, 3)
    d.write(dm.CTRL, 3)
    x = [(300 * (m % 3) - 200, 150 - 50 * m) for m in range(12)]
    base = 1000
    for m in range(12):
        d.tx(base + S * m, fx.pack(x[m], 12))
        d.rx(base + S * m + 1, fx.pack((1000 - m, 77 * m), 14))
    d.flush()
    events = [h for h in d.history if h[0] == "lms" and h[1] == 14]
    assert [h[4] for h in events] == list(range(2, 48, 4))
    err = (1000 - 8, 77 * 8)
    for h in events:
        k = h[4]
        order, delay = fx.coef_map(k, 32)
        j = 8 - 3 - delay
        u = fx.raw_basis(x[j])[order] if j >= 0 else fx.ZERO
        shift = (3, 5, 7)[order]
        want = tuple(ref_sat(h[5][p] + ref_rhte(v, shift), 23) for p, v in enumerate(
            (err[0] * u[0] + err[1] * u[1], err[1] * u[0] - err[0] * u[1])))
        assert h[6] == want, k
    assert any(h[6] != fx.ZERO for h in events)


# ---------------------------------------------------------------------------
# Retrain
# ---------------------------------------------------------------------------


@functools.lru_cache(maxsize=None)
def retrain_run(delay, train_at=40, tail=700, seed=1, lms=False):
    d = dm.Dsic(32)
    count = train_at + delay + dm.WINDOW + dm.WAIT + tail
    x, y = channel(count, delay, seed)
    d.write(dm.DELAY, delay)
    if lms:
        d.write(dm.STEP, 8 | 4 << 8 | 2 << 16)
    d.write(dm.CTRL, 3 if lms else 1)
    d.write(dm.RETRAIN, 1)
    start = time.time()
    out = drive(d, x, y, train_at=train_at)
    seconds = time.time() - start
    return d, x, y, out, seconds


def test_retrain_commit_point():
    delay = 255
    d, x, y, out, seconds = retrain_run(delay)
    S = d.period
    e0 = 40 + delay
    ec = e0 + dm.WINDOW + dm.WAIT
    assert d.read(dm.STATUS) & 0x61E == 1 << dm.ST_DONE
    assert d.read(dm.RETRAIN_CYCLES) == (delay + 253 + dm.WAIT) * S == 82896
    assert d.estimates[ec - 1]["page"] == 0 and d.estimates[ec]["page"] == 1
    assert d.estimates[ec - 1]["transform"] == (fx.ZERO,) * 3
    assert d.estimates[ec]["transform"] == d.solver["t"]
    t21 = d.solver["t"][0]
    assert d.read(dm.T21) == fx.pack(t21, 16)
    assert d.coefs(1) == d.solver["w"]
    assert [d.solver["psi"][n] for n in (0, 255)] == [fx.raw_basis(x[40]), fx.raw_basis(x[295])]
    assert d.solver["y"][0] == y[e0] and d.solver["y"][255] == y[e0 + 255]
    figure("model_seconds_retrain_run", round(seconds, 2))
    figure("model_samples_retrain_run", len(x))
    assert seconds < 60


def test_retrain_cancellation():
    delay = 10
    d, x, y, out, seconds = retrain_run(delay)
    ec = 40 + delay + dm.WINDOW + dm.WAIT
    before = [v for v in out[ec - 2000:ec]]
    after = [v for v in out[ec + 6:]]
    received = y[ec + 6:]
    cancel_before = 10 * math.log10(power(y[ec - 2000:ec]) / power(before))
    cancel = 10 * math.log10(power(received) / power(after))
    figure("transmit_dbfs", round(dbfs(x, 2048), 2))
    figure("received_dbfs", round(dbfs(y, 8192), 2))
    figure("cancellation_before_commit_db", round(cancel_before, 2))
    figure("cancellation_after_commit_db", round(cancel, 2))
    assert d.read(dm.STATUS) & 1 << dm.ST_DONE
    assert abs(cancel_before) < 0.01
    assert cancel >= 25.0


def test_retrain_then_lms_tracking():
    delay = 10
    d, x, y, out, seconds = retrain_run(delay, tail=4000, lms=True)
    ec = 40 + delay + dm.WINDOW + dm.WAIT
    pause = [h for h in d.history if h[0] == "lms" and 40 + delay <= h[1] < ec + 6]
    assert not pause
    assert any(h[0] == "lms" and h[1] >= ec + 6 for h in d.history)
    cancel = 10 * math.log10(power(y[ec + 3000:]) / power(out[ec + 3000:]))
    figure("cancellation_retrain_then_lms_db", round(cancel, 2))
    assert cancel >= 25.0

    # readback latch: the period in progress, or the word left by the last update
    cycle, e = d.starts[-200]
    assert d.coef_used(5, e) in d.latch_candidates(5, cycle + 1)
    last_cycle, last = d.starts[-1]
    assert d.latch_candidates(5, last_cycle + 10 * d.period) == [d.coef(5)]
    assert d.coef_after(5, last) == d.coef(5)


def test_retrain_capture_failure():
    delay = 3
    d = dm.Dsic(32)
    S = d.period
    count = 40 + delay + dm.WINDOW + dm.WAIT + 20
    x, y = channel(count, delay, 4)
    d.write(dm.DELAY, delay)
    d.write(dm.CTRL, 1)
    d.write(dm.RETRAIN, 1)
    d.write(dm.RETRAIN, 1)
    for m in range(count):
        d.tx(100 + S * m, fx.pack(x[m], 12), train=(m == 40))
        if m == 40:
            d.write(dm.RETRAIN, 1, cycle=100 + S * m + 1)
            assert d.read(dm.RETRAIN, cycle=100 + S * m + 1) == 2
        d.rx(100 + S * m + 2, fx.pack(y[m], 14))
        if m == 100:
            assert d.rx(100 + S * m + 3, 0) is None
    status = d.read(dm.STATUS)
    assert status & 1 << dm.ST_FAIL and not status & 1 << dm.ST_DONE
    assert status >> 9 & 3 == dm.CAPTURE
    assert d.read(dm.RETRAIN_CYCLES) == (delay + 253 + dm.WAIT) * S
    assert d.page == 0


def test_retrain_pivot_failure():
    delay = 3
    d = dm.Dsic(32)
    S = d.period
    count = 40 + delay + dm.WINDOW + dm.WAIT + 20
    d.write(dm.DELAY, delay)
    d.write(dm.CTRL, 1)
    d.write(dm.RETRAIN, 1)
    for m in range(count):
        d.tx(100 + S * m, 0, train=(m == 40))
        d.rx(100 + S * m + 2, 0)
    status = d.read(dm.STATUS)
    assert status & 1 << dm.ST_FAIL and status >> 9 & 3 == dm.PIVOT
    assert d.solver["fail"] == ("order", 0)


def test_retrain_timeout_boundary():
    delay = 3
    results = {}
    for extra in (0, 1):
        d = dm.Dsic(24)
        S = d.period
        e0 = 40 + delay
        available = (dm.WAIT - 2) * S - 2
        d.solver_cycles = available + extra
        count = e0 + dm.WINDOW + dm.WAIT + 5
        x, y = channel(count, delay, 6)
        d.write(dm.DELAY, delay)
        d.write(dm.CTRL, 1)
        d.write(dm.RETRAIN, 1)
        drive(d, x, y, train_at=40)
        status = d.read(dm.STATUS)
        results[extra] = (status >> dm.ST_DONE & 1, status >> dm.ST_FAIL & 1, status >> 9 & 3)
    assert results[0] == (1, 0, 0)
    assert results[1] == (0, 1, dm.TIMEOUT)


def ahead_run(stop, resume):
    """Transmit stream run ahead to sample stop before the window completes, resumed resume cycles after it.

    The window's last received sample comes 5 cycles after transmit sample
    stop, and the transmit stream then pauses. Returns the model and the
    commit estimate ec (T = 24, D = 3, marked transmit sample 20).
    """
    d = dm.Dsic(24)
    S = d.period
    delay = 3
    m0 = 20
    ec = m0 + delay + dm.WINDOW + dm.WAIT
    last = m0 + delay + dm.WINDOW - 1
    x, y = channel(ec + 10, delay, 9)
    d.write(dm.DELAY, delay)
    d.write(dm.CTRL, 1)
    d.write(dm.RETRAIN, 1)
    base = 100
    for m in range(stop + 1):
        d.tx(base + S * m, fx.pack(x[m], 12), train=(m == m0))
    window_end = base + S * stop + 5
    for r in range(last + 1):
        d.rx(window_end - S * (last - r), fx.pack(y[r], 14))
    at = window_end + resume
    for m in range(stop + 1, ec + 5):
        d.tx(at + S * (m - stop - 1), fx.pack(x[m], 12))
    return d, ec, window_end


def test_shadow_words_before_the_commit():
    # The seven estimates started last before ec must start after the
    # transform is solved, transform_cycles after the complete window.
    solved = dm.Dsic(24).transform_cycles
    outcome = {}
    for name, stop, resume in (("six", 6679 - 10, 50000), ("seven", 6679 - 11, 50000),
                               ("at solve", 6679 - 11, solved), ("after solve", 6679 - 11, solved + 1)):
        d, ec, window_end = ahead_run(stop, resume)
        assert ec == 6679 and d.solver["w"] is not None
        status = d.read(dm.STATUS)
        outcome[name] = (status >> dm.ST_DONE & 1, status >> dm.ST_FAIL & 1, status >> 9 & 3, d.page,
                         d.estimates[ec]["transform"] == d.solver["t"])
    assert outcome["six"] == (0, 1, dm.TIMEOUT, 0, False)
    assert outcome["seven"] == (1, 0, 0, 1, True)
    assert outcome["at solve"] == (0, 1, dm.TIMEOUT, 0, False)
    assert outcome["after solve"] == (1, 0, 0, 1, True)


def test_lms_resumes_at_ec_plus_6_after_failure():
    # An all-zero window fails on the order pivot long before ec, and LMS
    # stays paused until estimate ec + 6 all the same.
    d = dm.Dsic(24)
    S = d.period
    delay = 3
    m0 = 40
    e0 = m0 + delay
    ec = e0 + dm.WINDOW + dm.WAIT
    x, y = channel(ec + 40, delay, 10)
    for m in range(m0 - 30, m0 + dm.WINDOW):
        x[m] = (0, 0)
    d.write(dm.DELAY, delay)
    d.write(dm.STEP, 3 | 1 << 8)
    d.write(dm.CTRL, 3)
    d.write(dm.RETRAIN, 1)
    drive(d, x, y, train_at=m0)
    d.flush()
    status = d.read(dm.STATUS)
    assert status & 1 << dm.ST_FAIL and status >> 9 & 3 == dm.PIVOT and d.page == 0
    updated = sorted({h[1] for h in d.history if h[0] == "lms"})
    assert not [e for e in updated if e0 <= e < ec + 6]
    assert max(e for e in updated if e < e0) >= e0 - 5
    assert ec + 6 in updated
    first = [h for h in d.history if h[0] == "lms" and h[1] == ec + 6]
    assert [h[4] % 4 for h in first] == [(ec + 6) % 4] * len(first)
    assert any(h[5] != h[6] for h in first)


def test_retrain_abandoned_and_arm_rules():
    d = dm.Dsic(32)
    S = d.period
    d.write(dm.CTRL, 1)
    d.write(dm.RETRAIN, 1)
    d.write(dm.RETRAIN, 1)
    assert d.read(dm.RETRAIN) == 1
    d.tx(100, fx.pack((5, 5), 12), train=True)
    assert d.read(dm.RETRAIN) == 2 and d.delay_mem[0] == 1 << 24 | fx.pack((5, 5), 12)
    d.tx(100 + S, fx.pack((5, 5), 12), train=True)
    assert d.delay_mem[1] == fx.pack((5, 5), 12)
    d.write(dm.CTRL, 0)
    assert d.read(dm.RETRAIN) == 0 and d.read(dm.STATUS) == 0
    assert ("abandon", d.now) in d.history


def test_retrain_other_sizes():
    for taps, seed in ((24, 7), (36, 8)):
        d = dm.Dsic(taps)
        delay = 255
        count = 40 + delay + dm.WINDOW + dm.WAIT + 500
        x, y = channel(count, delay, seed)
        d.write(dm.DELAY, delay)
        d.write(dm.CTRL, 1)
        d.write(dm.RETRAIN, 1)
        out = drive(d, x, y, train_at=40)
        ec = 40 + delay + dm.WINDOW + dm.WAIT
        cancel = 10 * math.log10(power(y[ec:]) / power(out[ec:]))
        figure(f"cancellation_after_commit_db_T{taps}", round(cancel, 2))
        figure(f"retrain_cycles_T{taps}_D255", d.read(dm.RETRAIN_CYCLES))
        assert d.read(dm.STATUS) & 1 << dm.ST_DONE
        assert d.read(dm.RETRAIN_CYCLES) == (delay + 253 + dm.WAIT) * d.period
        assert cancel >= 25.0


def test_lms_convergence_from_zero():
    d = dm.Dsic(32)
    delay = 10
    count = 16000
    x, y = channel(count, delay, 2)
    d.write(dm.DELAY, delay)
    d.write(dm.STEP, 4 | 1 << 8 | 0 << 16)
    d.write(dm.CTRL, 3)
    out = drive(d, x, y)
    block = 2000
    curve = [round(10 * math.log10(power(y[a:a + block]) / power(out[a:a + block])), 1)
             for a in range(0, count, block)]
    figure("lms_cancellation_per_2000_samples_db", curve)
    assert curve[0] < curve[-1]
    assert min(curve[-2:]) >= 20.0


# ---------------------------------------------------------------------------
# Order dropping
# ---------------------------------------------------------------------------


LIMIT = fx.DROP_LIMIT
BIG = (1 << 31) - 1


def pivot(g, factor, j):
    return (g[j][j][0] << 30) - sum(fx.cabs2(factor[j][k]) for k in range(j))


def window_solve(dbfs, seed, drop, dload=0, taps=24, delay=3, x=None):
    """The model's solve of one window, as taken when the window is complete."""
    if x is None:
        x, y = channel(256 + delay, delay, seed, tx_dbfs=dbfs)
    else:
        y = [fx.ZERO] * (256 + delay)
    d = dm.Dsic(taps)
    d.dload = dload
    d.drop_en = drop
    rt = dm.Retrain(0, 0, delay)
    rt.psi = [fx.raw_basis(v) for v in x[:256]]
    rt.y = y[delay:delay + 256]
    d._solve(rt)
    return rt.result


def reduced_solve(result):
    """Release rule solve of the system without the dropped columns, kept columns in order."""
    keep = [j for j in range(len(result["c"])) if j not in fx.dropped(result["L"])]
    g = [[result["g"][a][b] for b in keep[:i + 1]] for i, a in enumerate(keep)]
    c = [result["c"][a] for a in keep]
    factor, fail = fx.cholesky(g)
    assert fail is None
    return keep, fx.substitution(factor, c)[1]


def test_drop_threshold_boundary():
    # column 1 pivots of 2^36 - 1 and 2^36
    below = [[(BIG, 0)], [(1, 0), (64, 0)]]
    equal = [[(BIG, 0)], [(0, 0), (64, 0)]]
    factor, fail = fx.cholesky(below, droppable=(1,))
    assert pivot(below, factor, 1) == LIMIT - 1
    assert fail is None and factor[1][1] == (0, 0)
    factor, fail = fx.cholesky(equal, droppable=(1,))
    assert pivot(equal, factor, 1) == LIMIT
    assert fail is None and factor[1][1] == fx.rsqrt(LIMIT) == (1 << 31, 3)

    # column 2 pivot of 2^36 + 1: |L_20|^2 + |L_21|^2 = 2^30 - 1
    above = [[(BIG, 0)], [(0, 0), (BIG, 0)], [(46339, 360), (31, 7), (65, 0)]]
    factor, fail = fx.cholesky(above, droppable=(2,))
    assert [factor[2][0], factor[2][1]] == [(32767, 255), (22, 5)]
    assert pivot(above, factor, 2) == LIMIT + 1
    assert fail is None and factor[2][2] == fx.rsqrt(LIMIT + 1)

    # without the drop rule the same tiny pivots are kept, a zero one fails
    assert fx.cholesky(below)[0][1][1] == fx.rsqrt(LIMIT - 1)
    assert fx.cholesky([[(BIG, 0)], [(0, 0), (0, 0)]]) [1] == 1
    assert fx.cholesky([[(BIG, 0)], [(0, 0), (0, 0)]], droppable=(1,))[1] is None


def test_drop_forced_and_linear_columns():
    g = random_gram(6, 31)[0]
    factor, fail = fx.cholesky(g, droppable=(4, 5), forced=(3,))
    assert fail is None and fx.dropped(factor) == [3]
    assert all(factor[i][3] == fx.ZERO for i in range(4, 6))

    # a column outside droppable fails at a pivot that is not positive only
    g = [[(0, 0)], [(0, 0), (5, 0)]]
    assert fx.cholesky(g, droppable=(1,))[1] == 0
    g = [[(1, 0)], [(0, 0), (0, 0)], [(0, 0), (0, 0), (7, 0)]]
    assert fx.cholesky(g, droppable=(2,))[1] == 1


def test_dropped_window_reduced_system():
    found = {}
    for dbfs, seeds in ((-21, range(60, 90)), (-30, range(90, 120))):
        negative = 0
        for seed in seeds:
            result = window_solve(dbfs, seed, 1)
            assert result["fail"] is None, (dbfs, seed, result["fail"])
            factor, g = result["L"], result["g"]
            dropped = fx.dropped(factor)
            for j in fx.dropped(result["L3"]):
                if pivot(result["C"], result["L3"], j) < 0 and any(p[j] != fx.ZERO for p in result["psi"]):
                    negative += 1
            assert result["orders"] == sum(1 << (j - 24) for j in dropped)
            for j in dropped:
                assert j >= 24
                assert j in result["forced"] or pivot(g, factor, j) < LIMIT
                assert result["w"][j] == fx.ZERO and result["z"][j] == fx.ZERO
                assert all(factor[i][j] == fx.ZERO for i in range(j + 1, 40))
            for j in range(40):
                if j not in dropped:
                    assert pivot(g, factor, j) >= (LIMIT if j >= 24 else 1)
            keep, w = reduced_solve(result)
            assert [result["w"][j] for j in keep] == w
        found[dbfs] = negative
    figure("dropped_columns_with_negative_pivot", found)
    assert found[-21] > 0 and found[-30] > 0


def test_dropped_order_transform():
    # psi3 dropped by the 3x3 with C_21 nonzero: L_21 = 0, so t32 = 0 and t31 from psi1 alone
    cov = [[(900000, 0)], [(3000, -2000), (70, 0)], [(700, 400), (40, -25), (5000, 0)]]
    t, factor, fail = fx.transform(cov, drop=True)
    assert fail is None and fx.dropped(factor) == [1]
    assert factor[2][1] == fx.ZERO and t[2] == fx.ZERO and t[0] != fx.ZERO
    r0, k0 = factor[0][0]
    assert t[1] == fx.csat(fx.cscale(fx.crhte(fx.cscale(factor[2][0], r0), 33 + k0), -1), 16)
    kept, _, _ = fx.transform(cov)
    assert kept[0] == t[0] and kept[2] != fx.ZERO


def test_both_orders_dropped():
    result = window_solve(-36, 7, 1)
    assert result["fail"] is None
    assert fx.dropped(result["L3"]) == [1, 2]
    assert result["forced"] == list(range(24, 40))
    assert result["orders"] == 0xFFFF
    assert result["t"][2] == fx.ZERO
    assert result["w"][24:] == [fx.ZERO] * 16
    keep, w = reduced_solve(result)
    assert keep == list(range(24)) and result["w"][:24] == w

    # release rule: the same window fails with PIVOT in the 3x3
    assert window_solve(-36, 7, 0)["fail"] == ("order", 1)


def test_linear_pivot_window():
    # transmit only in window samples 0 to T - 2: the 3x3 passes, NxN column 0 has d_0 = 0
    x = [(300, -200)] * 23 + [fx.ZERO] * 236
    result = window_solve(0, 0, 1, x=x)
    assert result["L3"][2][2] == (0, 0)
    assert result["fail"] == ("gram", 0) and result["orders"] == 0
    result = window_solve(0, 0, 1, dload=1, x=x)
    assert result["fail"] is None and result["orders"] & 0xFF00 == 0xFF00

    # a varying burst keeps both orders; its all-zero columns T and T + 8 sit at 2^36 under a load of 64
    x = [(round((700 + 60 * n) * math.cos(0.7 * n)), round((700 + 60 * n) * math.sin(0.7 * n)))
         for n in range(23)] + [fx.ZERO] * 236
    result = window_solve(0, 0, 1, dload=64, x=x)
    assert result["fail"] is None and fx.dropped(result["L3"]) == []
    for j in (24, 32):
        assert pivot(result["g"], result["L"], j) == LIMIT and j not in fx.dropped(result["L"])
    assert window_solve(0, 0, 1, dload=63, x=x)["orders"] & 0x101 == 0x101


def level_run(d, level, seed, train_at=40, drop=None, tail=20, dload=None, between=None):
    """One retrain at T = 24, D = 3; between(d, m) runs before transmit sample m."""
    delay = 3
    count = train_at + delay + dm.WINDOW + dm.WAIT + tail
    if level is None:
        x = [(300, -200) if train_at <= m < train_at + 23 else fx.ZERO for m in range(count)]
        y = [fx.ZERO] * count
    else:
        x, y = channel(count, delay, seed, tx_dbfs=level)
    if drop is not None:
        d.write(dm.ORDER_CTRL, drop)
    if dload is not None:
        d.write(dm.DLOAD, dload)
    d.write(dm.CTRL, 0)
    d.write(dm.DELAY, delay)
    d.write(dm.STATUS, 0x1F8)
    d.write(dm.CTRL, 1)
    d.write(dm.RETRAIN, 1)
    base = (d.now or 0) + 100
    for m in range(count):
        if between is not None:
            between(d, m, base + d.period * m - 1)
        d.tx(base + d.period * m, fx.pack(x[m], 12), train=(m == train_at))
        d.rx(base + d.period * m + 2, fx.pack(y[m], 14))
    return d.read(dm.STATUS)


def test_orders_register_rules():
    d = dm.Dsic(24)
    ec = 40 + 3 + dm.WINDOW + dm.WAIT
    seen = {}

    # transmit sample ec - 3 starts estimate ec, whose edge commits
    def watch(model, m, cycle):
        if m in (ec - 3, ec - 2):
            seen[m] = model.read(dm.ORDERS, cycle=cycle)

    # first commit with dropping, read just before and after the commit
    status = level_run(d, -30, 5, drop=1, between=watch)
    assert status & 1 << dm.ST_DONE
    mask = d.solver["orders"]
    assert mask and seen == {ec - 3: 0, ec - 2: mask} and d.read(dm.ORDERS) == mask

    # a retrain that fails with PIVOT leaves ORDERS
    status = level_run(d, -30, 6, drop=0)
    assert status >> 9 & 3 == dm.PIVOT and d.read(dm.ORDERS) == mask

    # DROP_EN latched at the complete window, cleared before the commit
    def clear(model, m, cycle):
        if m == 40 + 3 + dm.WINDOW + 100:
            model.write(dm.ORDER_CTRL, 0, cycle=cycle)

    status = level_run(d, -36, 7, drop=1, between=clear)
    assert status & 1 << dm.ST_DONE and d.solver["drop"] == 1
    assert d.read(dm.ORDERS) == 0xFFFF and d.read(dm.ORDER_CTRL) == 0

    # linear column pivot with dropping on: PIVOT, nothing changes
    transform = [d.read(a) for a in (dm.T21, dm.T31, dm.T32)]
    status = level_run(d, None, 0, drop=1)
    assert status >> 9 & 3 == dm.PIVOT and d.solver["fail"] == ("gram", 0)
    assert d.read(dm.ORDERS) == 0xFFFF and [d.read(a) for a in (dm.T21, dm.T31, dm.T32)] == transform
    status = level_run(d, None, 0, dload=1)
    assert status & 1 << dm.ST_DONE and d.read(dm.ORDERS) == d.solver["orders"] != 0

    # full set at a high level, with dropping off: ORDERS back to 0
    status = level_run(d, -12, 8, drop=0, dload=0)
    assert status & 1 << dm.ST_DONE and d.read(dm.ORDERS) == 0

    # resets: the register-port reset keeps both, the core reset clears both
    level_run(d, -36, 9, drop=1)
    assert d.read(dm.ORDERS) == 0xFFFF and d.read(dm.ORDER_CTRL) == 1
    d.reset_reg()
    assert d.read(dm.ORDERS) == 0xFFFF and d.read(dm.ORDER_CTRL) == 1
    d.write(dm.ORDERS, 0)
    d.write(0x1E, 1)
    assert d.read(dm.ORDERS) == 0xFFFF and d.read(0x1E) == 0 and d.read(0x1F) == 0
    d.reset_core(cycle=d.now + 10)
    assert d.read(dm.ORDERS) == 0 and d.read(dm.ORDER_CTRL) == 0


def test_release_rule_with_dropping_off():
    for dbfs, seed in ((-12, 3), (-24, 4), (-30, 5)):
        result = window_solve(dbfs, seed, 0)
        psi = [fx.raw_basis(v) for v in channel(259, 3, seed, tx_dbfs=dbfs)[0][:256]]
        t, factor3, fail3 = fx.transform(fx.order_covariance(psi))
        assert result["t"] == t and result["L3"] == factor3
        if fail3 is None:
            factor, fail = fx.cholesky(result["g"])
            assert result["L"] == factor and result["orders"] == 0
            if fail is None:
                assert result["w"] == fx.substitution(factor, result["c"])[1]
        assert (result["fail"] is None) == (dbfs == -12)


# ---------------------------------------------------------------------------
# Runner
# ---------------------------------------------------------------------------


def main():
    tests = [(name, obj) for name, obj in globals().items() if name.startswith("test_") and callable(obj)]
    failed = []
    for name, test in tests:
        start = time.time()
        try:
            test()
        except Exception as exc:  # report every miss, not only the first
            failed.append(name)
            print(f"FAIL {name}: {type(exc).__name__}: {exc}")
        else:
            print(f"pass {name} ({time.time() - start:.1f} s)")
    print(f"{len(tests) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
