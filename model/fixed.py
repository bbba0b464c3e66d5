# ===========================================================================
# fixed.py    Bit-exact arithmetic of the canceller datapath
# ===========================================================================
"""Fixed-point primitives of the dsic block, exact on Python integers."""

import math

# ---------------------------------------------------------------------------
# Rounding and saturation
# ---------------------------------------------------------------------------


def rhte(v, s):
    """Round v / 2^s to the nearest integer, ties to even (s >= 0)."""
    if s == 0:
        return v
    q = v >> s
    rest = v - (q << s)
    half = 1 << (s - 1)
    if rest > half or (rest == half and q & 1):
        q += 1
    return q


def sat(v, n):
    """Clip v to the n-bit signed range."""
    top = (1 << (n - 1)) - 1
    if v > top:
        return top
    if v < -top - 1:
        return -top - 1
    return v


def signed(v, n):
    """Read the low n bits of v as a two's complement integer."""
    v &= (1 << n) - 1
    return v - (1 << n) if v >> (n - 1) else v


# ---------------------------------------------------------------------------
# Complex values as (I, Q) tuples
# ---------------------------------------------------------------------------


def cadd(a, b):
    """Complex sum a + b."""
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    """Complex difference a - b."""
    return (a[0] - b[0], a[1] - b[1])


def cmul(a, b):
    """Complex product a b."""
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmulc(a, b):
    """Complex product a conj(b)."""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def conj(a):
    """Complex conjugate."""
    return (a[0], -a[1])


def cscale(a, r):
    """Complex a times the integer r."""
    return (a[0] * r, a[1] * r)


def cshl(a, s):
    """Complex a times 2^s."""
    return (a[0] << s, a[1] << s)


def crhte(a, s):
    """rhte on both parts."""
    return (rhte(a[0], s), rhte(a[1], s))


def csat(a, n):
    """sat on both parts."""
    return (sat(a[0], n), sat(a[1], n))


def cabs2(a):
    """Squared magnitude I^2 + Q^2."""
    return a[0] * a[0] + a[1] * a[1]


ZERO = (0, 0)

# ---------------------------------------------------------------------------
# Port and memory words
# ---------------------------------------------------------------------------


def unpack(word, n):
    """Split {I[n-1:0], Q[n-1:0]} into a signed (I, Q) pair."""
    return (signed(word >> n, n), signed(word, n))


def pack(a, n):
    """Join a signed (I, Q) pair into {I[n-1:0], Q[n-1:0]}."""
    mask = (1 << n) - 1
    return ((a[0] & mask) << n) | (a[1] & mask)


# ---------------------------------------------------------------------------
# Reciprocal square root
# ---------------------------------------------------------------------------


def rsqrt(d):
    """Mantissa r and shift k with 1/sqrt(d) close to r 2^-(46+k), d > 0."""
    if d <= 0:
        raise ValueError("rsqrt of a value that is not positive")
    k = (d.bit_length() - 31) // 2
    m = d >> (2 * k) if k > 0 else d << (-2 * k)
    r = math.isqrt((1 << 92) // m)

    # r is now floor(2^46 / sqrt(m)); step up when the exact value lies above r + 1/2
    if (2 * r + 1) ** 2 * m < 1 << 94:
        r += 1
    return r, k


# ---------------------------------------------------------------------------
# Basis and transform
# ---------------------------------------------------------------------------


def raw_basis(x):
    """Raw basis (psi1, psi3, psi5) of one reference x."""
    m2 = x[0] * x[0] + x[1] * x[1]
    m4 = rhte(m2 * m2, 22)
    psi3 = (sat(rhte(m2 * x[0], 22), 12), sat(rhte(m2 * x[1], 22), 12))
    psi5 = (sat(rhte(m4 * x[0], 22), 12), sat(rhte(m4 * x[1], 22), 12))
    return (x, psi3, psi5)


def decorrelate(psi, t):
    """Decorrelated basis (phi1, phi3, phi5) of raw basis psi under t = (t21, t31, t32)."""
    psi1, psi3, psi5 = psi
    t21, t31, t32 = t
    phi3 = csat(cadd(psi3, crhte(cmul(t21, psi1), 13)), 12)
    phi5 = csat(cadd(psi5, crhte(cadd(cmul(t31, psi1), cmul(t32, psi3)), 13)), 12)
    return (psi1, phi3, phi5)


def basis(x, t):
    """Raw and decorrelated basis (psi1, psi3, psi5, phi1, phi3, phi5) of reference x."""
    psi = raw_basis(x)
    return psi + decorrelate(psi, t)


# ---------------------------------------------------------------------------
# Order covariance and 3x3 transform
# ---------------------------------------------------------------------------


def order_covariance(psi_window):
    """Lower 3x3 covariance C[a][b] (a >= b) of the raw basis over the window."""
    cov = [[None] * 3 for _ in range(3)]
    for a in range(3):
        for b in range(a + 1):
            re = im = 0
            for psi in psi_window:
                p = cmulc(psi[a], psi[b])
                re += p[0]
                im += p[1]
            cov[a][b] = (sat(rhte(re, 2), 32), sat(rhte(im, 2), 32))
    return cov


def transform(cov, drop=False):
    """Transform (t21, t31, t32), the 3x3 factor and the failing column (None on success).

    With drop, the psi3 and psi5 columns may be dropped (see cholesky).
    """
    factor, fail = cholesky(cov, droppable=(1, 2) if drop else ())
    if fail is not None:
        return None, factor, fail
    r0, k0 = factor[0][0]
    r1, k1 = factor[1][1]
    t21 = csat(cscale(crhte(cscale(factor[1][0], r0), 33 + k0), -1), 16)
    t32 = csat(cscale(crhte(cscale(factor[2][1], r1), 33 + k1), -1), 16)
    t31 = csat(csub(crhte(cmul(t21, t32), 13), crhte(cscale(factor[2][0], r0), 33 + k0)), 16)
    return (t21, t31, t32), factor, None


# ---------------------------------------------------------------------------
# Gram matrix and cross-correlation
# ---------------------------------------------------------------------------


def coef_map(k, taps):
    """Basis order index (0, 1, 2 for phi1, phi3, phi5) and delay of coefficient k."""
    if k < taps:
        return 0, k
    if k < taps + 8:
        return 1, k - taps
    return 2, k - taps - 8


def gram(phi_window, y_window, taps, dload):
    """Lower Gram matrix g[i][j] (i >= j) and cross-correlation c of the window."""
    n_coef = taps + 16
    first = taps - 1
    rows = []
    for k in range(n_coef):
        order, delay = coef_map(k, taps)
        rows.append([phi_window[n - delay][order] for n in range(first, 256)])
    ys = y_window[first:256]

    g = [[None] * (i + 1) for i in range(n_coef)]
    c = [None] * n_coef
    for i in range(n_coef):
        ui = rows[i]
        for j in range(i + 1):
            uj = rows[j]
            re = im = 0
            for a, b in zip(ui, uj):
                re += a[0] * b[0] + a[1] * b[1]
                im += a[0] * b[1] - a[1] * b[0]
            g[i][j] = (sat(rhte(re, 2), 32), sat(rhte(im, 2), 32))
        re = im = 0
        for a, b in zip(ui, ys):
            re += a[0] * b[0] + a[1] * b[1]
            im += a[0] * b[1] - a[1] * b[0]
        c[i] = (sat(rhte(re, 2), 32), sat(rhte(im, 2), 32))

    # Diagonal load
    for i in range(n_coef):
        g[i][i] = (min(g[i][i][0] + dload, (1 << 31) - 1), 0)
    return g, c


# ---------------------------------------------------------------------------
# Cholesky and substitution
# ---------------------------------------------------------------------------


# Pivot below which a droppable column is dropped
DROP_LIMIT = 1 << 36


def cholesky(g, droppable=(), forced=()):
    """Factor of lower g with (r, k) on the diagonal, and the failing column (None on success).

    A column in droppable whose pivot is below DROP_LIMIT, and every column in
    forced, is dropped: its diagonal place holds (0, 0) and its entries below
    are formed with r = 0, so they are 0. Any other column fails at a pivot
    that is not positive.
    """
    n = len(g)
    factor = [[None] * (i + 1) for i in range(n)]
    for j in range(n):
        d = g[j][j][0] << 30
        for k in range(j):
            d -= cabs2(factor[j][k])
        if j in forced or (j in droppable and d < DROP_LIMIT):
            r, shift = 0, 0
        elif d <= 0:
            return factor, j
        else:
            r, shift = rsqrt(d)
        factor[j][j] = (r, shift)
        for i in range(j + 1, n):
            re = g[i][j][0] << 30
            im = g[i][j][1] << 30
            for k in range(j):
                p = cmulc(factor[i][k], factor[j][k])
                re -= p[0]
                im -= p[1]
            factor[i][j] = (sat(rhte(re * r, 46 + shift), 32), sat(rhte(im * r, 46 + shift), 32))
    return factor, None


def dropped(factor):
    """Columns of a complete factor that were dropped."""
    return [j for j in range(len(factor)) if factor[j][j] == (0, 0)]


def substitution(factor, c):
    """Forward result z (15 fractional bits) and coefficients w (20 fractional bits)."""
    n = len(c)
    z = [None] * n
    for i in range(n):
        r, shift = factor[i][i]
        re = c[i][0] << 30
        im = c[i][1] << 30
        for k in range(i):
            p = cmul(factor[i][k], z[k])
            re -= p[0]
            im -= p[1]
        z[i] = (sat(rhte(re * r, 46 + shift), 32), sat(rhte(im * r, 46 + shift), 32))

    w = [None] * n
    for i in reversed(range(n)):
        r, shift = factor[i][i]
        re = z[i][0] << 20
        im = z[i][1] << 20
        for k in range(i + 1, n):
            p = cmul(conj(factor[k][i]), w[k])
            re -= p[0]
            im -= p[1]
        w[i] = (sat(rhte(re * r, 46 + shift), 23), sat(rhte(im * r, 46 + shift), 23))
    return z, w


# ---------------------------------------------------------------------------
# Lane arithmetic
# ---------------------------------------------------------------------------


def lane_coef(w):
    """Lane coefficient sat14(rhte(w, 9)) of a coefficient word."""
    return csat(crhte(w, 9), 14)


def lms_step(w, err, u, shift):
    """One LMS update sat23(w + rhte(err conj(u), shift))."""
    return csat(cadd(w, crhte(cmulc(err, u), shift)), 23)
