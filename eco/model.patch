diff -ruN -x __pycache__ -x '*.pyc' a/model/dsic_model.py b/model/dsic_model.py
--- a/model/dsic_model.py	2026-12-20 12:38:40.664006038 +0000
+++ b/model/dsic_model.py	2026-12-20 12:38:59.231779244 +0000
@@ -28,6 +28,7 @@
 
 CTRL, DELAY, STEP, DLOAD, RETRAIN, STATUS, RETRAIN_CYCLES = range(7)
 COEF_SEL, COEF_I, COEF_Q, T21, T31, T32, INFO = range(7, 14)
+ORDERS, ORDER_CTRL = 0x0E, 0x0F
 
 ST_INIT, ST_ARMED, ST_BUSY, ST_DONE, ST_FAIL = 0, 1, 2, 3, 4
 ST_TX_OVERRUN, ST_RX_OVERRUN, ST_LATE, ST_QUEUE_OVERFLOW = 5, 6, 7, 8
@@ -103,6 +104,8 @@
         self.armed = 0
         self.busy = 0
         self.transform = (fx.ZERO, fx.ZERO, fx.ZERO)
+        self.drop_en = 0
+        self.orders = 0
 
         # memories
         self.delay_mem = [0] * 256
@@ -206,6 +209,8 @@
                 self.armed = 1
         elif addr == STATUS:
             self.status &= ~(data & W1C_MASK)
+        elif addr == ORDER_CTRL:
+            self.drop_en = data & 1
         elif addr == COEF_SEL:
             self.coef_sel = data & 0x3F
 
@@ -240,6 +245,10 @@
             return fx.pack(self.transform[addr - T21], 16)
         if addr == INFO:
             return self.taps | self.period << 8 | self.qlat << 16
+        if addr == ORDERS:
+            return self.orders
+        if addr == ORDER_CTRL:
+            return self.drop_en
         return 0
 
     def status_word(self):
@@ -574,16 +583,17 @@
             self._solve(rt)
 
     def _solve(self, rt):
-        # DLOAD is taken when the window is complete, which a bench that writes it only
-        # between bursts cannot tell from the end of the Gram phase
+        # DLOAD and DROP_EN are taken when the window is complete, which a bench that
+        # writes them only between bursts cannot tell from the end of the Gram phase
         psi = rt.psi
         y = rt.y
         dload = self.dload
+        drop = self.drop_en
         cov = fx.order_covariance(psi)
-        t, factor3, fail3 = fx.transform(cov)
+        t, factor3, fail3 = fx.transform(cov, drop=drop)
         result = {"psi": psi, "y": y, "C": cov, "L3": factor3, "t": t, "dload": dload,
-                  "phi": None, "g": None, "c": None, "L": None, "z": None, "w": None,
-                  "fail": None}
+                  "drop": drop, "phi": None, "g": None, "c": None, "L": None, "z": None,
+                  "w": None, "fail": None, "orders": 0}
         rt.result = result
         self.solver = result
         rt.solved = True
@@ -595,7 +605,17 @@
         phi = [fx.decorrelate(p, t) for p in psi]
         g, c = fx.gram(phi, y, self.taps, dload)
         result.update(phi=phi, g=[row[:] for row in g], c=c[:])
-        factor, fail = fx.cholesky(g)
+
+        # every column of an order that the 3x3 dropped is dropped in the NxN too
+        droppable = ()
+        forced = []
+        if drop:
+            droppable = range(self.taps, self.n_coef)
+            for order in fx.dropped(factor3):
+                first = self.taps + 8 * (order - 1)
+                forced += range(first, first + 8)
+        result["forced"] = forced
+        factor, fail = fx.cholesky(g, droppable=droppable, forced=forced)
         result["L"] = factor
         if fail is not None:
             result["fail"] = ("gram", fail)
@@ -603,6 +623,7 @@
             return
         z, w = fx.substitution(factor, c)
         result.update(z=z, w=w)
+        result["orders"] = sum(1 << (k - self.taps) for k in fx.dropped(factor))
         idle = self.page ^ 1
         for k in range(self.n_coef):
             self._write_coef(idle, k, w[k], "solver", rt.m0)
@@ -627,6 +648,7 @@
         if cause is None:
             self.page ^= 1
             self.transform = rt.result["t"]
+            self.orders = rt.result["orders"]
             self.phi_cache = {}
             self._set(ST_DONE)
             self.history.append(("commit", e, cycle, self.page))
diff -ruN -x __pycache__ -x '*.pyc' a/model/eco_levels.py b/model/eco_levels.py
--- a/model/eco_levels.py	1970-01-01 00:00:00.000000000 +0000
+++ b/model/eco_levels.py	2026-12-20 12:39:11.755396519 +0000
@@ -0,0 +1,134 @@
+#!/usr/bin/env python3
+# ===========================================================================
+# eco_levels.py    Retrain outcome against transmit preamble level
+# ===========================================================================
+
+import math
+import os
+import random
+import sys
+
+HERE = os.path.dirname(os.path.abspath(__file__))
+sys.path.insert(0, HERE)
+sys.path.insert(0, os.path.join(os.path.dirname(HERE), "tests"))
+
+import dsic_model as dm  # noqa: E402
+import fixed as fx  # noqa: E402
+from gen_cases import Channel, transmit, level_dbfs  # noqa: E402
+
+TAPS = 24
+DELAY = 5
+LEAD = 20
+SETTLE = 50
+MEASURE = 1000
+SEGMENT = LEAD + DELAY + dm.WINDOW + dm.WAIT + dm.LMS_DELAY + MEASURE
+
+CAUSES = {dm.PIVOT: "PIVOT", dm.CAPTURE: "CAPTURE", dm.TIMEOUT: "TIMEOUT"}
+
+
+def power(values):
+    return sum(fx.cabs2(v) for v in values) / max(1, len(values))
+
+
+def cancellation(ys, cans):
+    return 10 * math.log10(power(ys) / max(power(cans), 1e-9))
+
+
+# ---------------------------------------------------------------------------
+# One stream of level segments, each with a retrain
+# ---------------------------------------------------------------------------
+
+
+def run(levels, drop, dload, seed):
+    """Retrain once per segment; per segment the outcome and the cancellation before and after ec."""
+    rng = random.Random(seed)
+    xs = []
+    for level in levels:
+        xs += transmit(rng, SEGMENT, level)
+    ys = Channel(21, DELAY).receive(xs)
+
+    model = dm.Dsic(TAPS)
+    model.log_estimates = False
+    model.write(dm.DELAY, DELAY)
+    model.write(dm.DLOAD, dload)
+    model.write(dm.ORDER_CTRL, drop)
+    model.write(dm.CTRL, 1)
+    period = model.period
+    start = 1000
+    cans = []
+    rows = []
+    for number, level in enumerate(levels):
+        first = number * SEGMENT
+        model.write(dm.STATUS, 0x1F8, cycle=start + period * first - 5)
+        model.write(dm.RETRAIN, 1, cycle=start + period * first - 4)
+        for m in range(first, first + SEGMENT):
+            model.tx(start + period * m, fx.pack(xs[m], 12), train=(m == first + LEAD))
+            word = model.rx(start + period * m + 4, fx.pack(ys[m], 14))
+            cans.append(fx.unpack(word, 14))
+        ec = first + LEAD + DELAY + dm.WINDOW + dm.WAIT
+        status = model.read(dm.STATUS)
+        if status >> dm.ST_DONE & 1:
+            outcome = "commit"
+        elif status >> dm.ST_FAIL & 1:
+            outcome = CAUSES[status >> 9 & 3]
+        else:
+            outcome = "none"
+        before = range(first + SETTLE, first + SETTLE + MEASURE)
+        after = range(ec + dm.LMS_DELAY, ec + dm.LMS_DELAY + MEASURE)
+        rows.append({
+            "level": level,
+            "measured": level_dbfs(xs[first:first + SEGMENT], 12),
+            "outcome": outcome,
+            "orders": model.read(dm.ORDERS),
+            "before": cancellation([ys[r] for r in before], [cans[r] for r in before]),
+            "after": cancellation([ys[r] for r in after], [cans[r] for r in after]),
+        })
+    return rows
+
+
+# ---------------------------------------------------------------------------
+# Table
+# ---------------------------------------------------------------------------
+
+
+def line(label, dload, release, eco, step=False):
+    text = f"{label:>14}  {dload:>5}"
+    for row in (release, eco):
+        if step:
+            text += f"  {row['before']:>7.1f}"
+        text += f"  {row['outcome']:>7}  {row['orders']:>6x}  {row['after']:>6.1f}"
+    return text
+
+
+def main():
+    first_levels = (-12, -18, -21, -24, -30, -36)
+    sequence = (-12, -24, -12)
+    dloads = (0, 4096)
+
+    print("Retrain outcome against preamble level, T = 24, D = 5, LMS off, workload channel.")
+    print("Cancellation is received over cancelled power in dB, over the 1,000 received samples")
+    print(f"from ec + {dm.LMS_DELAY} (after) or from {SETTLE} samples into the level (before the retrain).")
+    print("Release 1.0 is DROP_EN = 0; the ECO is DROP_EN = 1. ORDERS in hex.")
+    print()
+    print("(a) First retrain from zero coefficients")
+    print(f"{'level dBFS':>14}  {'DLOAD':>5}  {'1.0':>7}  {'ORDERS':>6}  {'dB':>6}  {'ECO':>7}  {'ORDERS':>6}  {'dB':>6}")
+    for dload in dloads:
+        for number, level in enumerate(first_levels):
+            release = run([level], 0, dload, 100 + number)[0]
+            eco = run([level], 1, dload, 100 + number)[0]
+            label = f"{level} ({release['measured']:.1f})"
+            print(line(label, dload, release, eco))
+    print()
+    print("(b) Level sequence, one retrain per level on the set left by the one before")
+    print(f"{'level dBFS':>14}  {'DLOAD':>5}  {'before':>7}  {'1.0':>7}  {'ORDERS':>6}  {'dB':>6}"
+          f"  {'before':>7}  {'ECO':>7}  {'ORDERS':>6}  {'dB':>6}")
+    for dload in dloads:
+        release = run(sequence, 0, dload, 200)
+        eco = run(sequence, 1, dload, 200)
+        for a, b in zip(release, eco):
+            label = f"{a['level']} ({a['measured']:.1f})"
+            print(line(label, dload, a, b, step=True))
+
+
+if __name__ == "__main__":
+    main()
diff -ruN -x __pycache__ -x '*.pyc' a/model/fixed.py b/model/fixed.py
--- a/model/fixed.py	2026-12-20 12:38:40.664077365 +0000
+++ b/model/fixed.py	2026-12-20 12:38:54.015151778 +0000
@@ -178,9 +178,12 @@
     return cov
 
 
-def transform(cov):
-    """Transform (t21, t31, t32), the 3x3 factor and the failing column (None on success)."""
-    factor, fail = cholesky(cov)
+def transform(cov, drop=False):
+    """Transform (t21, t31, t32), the 3x3 factor and the failing column (None on success).
+
+    With drop, the psi3 and psi5 columns may be dropped (see cholesky).
+    """
+    factor, fail = cholesky(cov, droppable=(1, 2) if drop else ())
     if fail is not None:
         return None, factor, fail
     r0, k0 = factor[0][0]
@@ -243,17 +246,30 @@
 # ---------------------------------------------------------------------------
 
 
-def cholesky(g):
-    """Factor of lower g with (r, k) on the diagonal, and the failing column (None on success)."""
+# Pivot below which a droppable column is dropped
+DROP_LIMIT = 1 << 36
+
+
+def cholesky(g, droppable=(), forced=()):
+    """Factor of lower g with (r, k) on the diagonal, and the failing column (None on success).
+
+    A column in droppable whose pivot is below DROP_LIMIT, and every column in
+    forced, is dropped: its diagonal place holds (0, 0) and its entries below
+    are formed with r = 0, so they are 0. Any other column fails at a pivot
+    that is not positive.
+    """
     n = len(g)
     factor = [[None] * (i + 1) for i in range(n)]
     for j in range(n):
         d = g[j][j][0] << 30
         for k in range(j):
             d -= cabs2(factor[j][k])
-        if d <= 0:
+        if j in forced or (j in droppable and d < DROP_LIMIT):
+            r, shift = 0, 0
+        elif d <= 0:
             return factor, j
-        r, shift = rsqrt(d)
+        else:
+            r, shift = rsqrt(d)
         factor[j][j] = (r, shift)
         for i in range(j + 1, n):
             re = g[i][j][0] << 30
@@ -266,6 +282,11 @@
     return factor, None
 
 
+def dropped(factor):
+    """Columns of a complete factor that were dropped."""
+    return [j for j in range(len(factor)) if factor[j][j] == (0, 0)]
+
+
 def substitution(factor, c):
     """Forward result z (15 fractional bits) and coefficients w (20 fractional bits)."""
     n = len(c)
diff -ruN -x __pycache__ -x '*.pyc' a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-20 12:38:40.664127378 +0000
+++ b/model/test_model.py	2026-12-20 12:49:53.545762303 +0000
@@ -935,6 +935,250 @@
 
 
 # ---------------------------------------------------------------------------
+# Order dropping
+# ---------------------------------------------------------------------------
+
+
+LIMIT = fx.DROP_LIMIT
+BIG = (1 << 31) - 1
+
+
+def pivot(g, factor, j):
+    return (g[j][j][0] << 30) - sum(fx.cabs2(factor[j][k]) for k in range(j))
+
+
+def window_solve(dbfs, seed, drop, dload=0, taps=24, delay=3, x=None):
+    """The model's solve of one window, as taken when the window is complete."""
+    if x is None:
+        x, y = channel(256 + delay, delay, seed, tx_dbfs=dbfs)
+    else:
+        y = [fx.ZERO] * (256 + delay)
+    d = dm.Dsic(taps)
+    d.dload = dload
+    d.drop_en = drop
+    rt = dm.Retrain(0, 0, delay)
+    rt.psi = [fx.raw_basis(v) for v in x[:256]]
+    rt.y = y[delay:delay + 256]
+    d._solve(rt)
+    return rt.result
+
+
+def reduced_solve(result):
+    """Release rule solve of the system without the dropped columns, kept columns in order."""
+    keep = [j for j in range(len(result["c"])) if j not in fx.dropped(result["L"])]
+    g = [[result["g"][a][b] for b in keep[:i + 1]] for i, a in enumerate(keep)]
+    c = [result["c"][a] for a in keep]
+    factor, fail = fx.cholesky(g)
+    assert fail is None
+    return keep, fx.substitution(factor, c)[1]
+
+
+def test_drop_threshold_boundary():
+    # column 1 pivots of 2^36 - 1 and 2^36
+    below = [[(BIG, 0)], [(1, 0), (64, 0)]]
+    equal = [[(BIG, 0)], [(0, 0), (64, 0)]]
+    factor, fail = fx.cholesky(below, droppable=(1,))
+    assert pivot(below, factor, 1) == LIMIT - 1
+    assert fail is None and factor[1][1] == (0, 0)
+    factor, fail = fx.cholesky(equal, droppable=(1,))
+    assert pivot(equal, factor, 1) == LIMIT
+    assert fail is None and factor[1][1] == fx.rsqrt(LIMIT) == (1 << 31, 3)
+
+    # column 2 pivot of 2^36 + 1: |L_20|^2 + |L_21|^2 = 2^30 - 1
+    above = [[(BIG, 0)], [(0, 0), (BIG, 0)], [(46339, 360), (31, 7), (65, 0)]]
+    factor, fail = fx.cholesky(above, droppable=(2,))
+    assert [factor[2][0], factor[2][1]] == [(32767, 255), (22, 5)]
+    assert pivot(above, factor, 2) == LIMIT + 1
+    assert fail is None and factor[2][2] == fx.rsqrt(LIMIT + 1)
+
+    # without the drop rule the same tiny pivots are kept, a zero one fails
+    assert fx.cholesky(below)[0][1][1] == fx.rsqrt(LIMIT - 1)
+    assert fx.cholesky([[(BIG, 0)], [(0, 0), (0, 0)]]) [1] == 1
+    assert fx.cholesky([[(BIG, 0)], [(0, 0), (0, 0)]], droppable=(1,))[1] is None
+
+
+def test_drop_forced_and_linear_columns():
+    g = random_gram(6, 31)[0]
+    factor, fail = fx.cholesky(g, droppable=(4, 5), forced=(3,))
+    assert fail is None and fx.dropped(factor) == [3]
+    assert all(factor[i][3] == fx.ZERO for i in range(4, 6))
+
+    # a column outside droppable fails at a pivot that is not positive only
+    g = [[(0, 0)], [(0, 0), (5, 0)]]
+    assert fx.cholesky(g, droppable=(1,))[1] == 0
+    g = [[(1, 0)], [(0, 0), (0, 0)], [(0, 0), (0, 0), (7, 0)]]
+    assert fx.cholesky(g, droppable=(2,))[1] == 1
+
+
+def test_dropped_window_reduced_system():
+    found = {}
+    for dbfs, seeds in ((-21, range(60, 90)), (-30, range(90, 120))):
+        negative = 0
+        for seed in seeds:
+            result = window_solve(dbfs, seed, 1)
+            assert result["fail"] is None, (dbfs, seed, result["fail"])
+            factor, g = result["L"], result["g"]
+            dropped = fx.dropped(factor)
+            for j in fx.dropped(result["L3"]):
+                if pivot(result["C"], result["L3"], j) < 0 and any(p[j] != fx.ZERO for p in result["psi"]):
+                    negative += 1
+            assert result["orders"] == sum(1 << (j - 24) for j in dropped)
+            for j in dropped:
+                assert j >= 24
+                assert j in result["forced"] or pivot(g, factor, j) < LIMIT
+                assert result["w"][j] == fx.ZERO and result["z"][j] == fx.ZERO
+                assert all(factor[i][j] == fx.ZERO for i in range(j + 1, 40))
+            for j in range(40):
+                if j not in dropped:
+                    assert pivot(g, factor, j) >= (LIMIT if j >= 24 else 1)
+            keep, w = reduced_solve(result)
+            assert [result["w"][j] for j in keep] == w
+        found[dbfs] = negative
+    figure("dropped_columns_with_negative_pivot", found)
+    assert found[-21] > 0 and found[-30] > 0
+
+
+def test_dropped_order_transform():
+    # psi3 dropped by the 3x3 with C_21 nonzero: L_21 = 0, so t32 = 0 and t31 from psi1 alone
+    cov = [[(900000, 0)], [(3000, -2000), (70, 0)], [(700, 400), (40, -25), (5000, 0)]]
+    t, factor, fail = fx.transform(cov, drop=True)
+    assert fail is None and fx.dropped(factor) == [1]
+    assert factor[2][1] == fx.ZERO and t[2] == fx.ZERO and t[0] != fx.ZERO
+    r0, k0 = factor[0][0]
+    assert t[1] == fx.csat(fx.cscale(fx.crhte(fx.cscale(factor[2][0], r0), 33 + k0), -1), 16)
+    kept, _, _ = fx.transform(cov)
+    assert kept[0] == t[0] and kept[2] != fx.ZERO
+
+
+def test_both_orders_dropped():
+    result = window_solve(-36, 7, 1)
+    assert result["fail"] is None
+    assert fx.dropped(result["L3"]) == [1, 2]
+    assert result["forced"] == list(range(24, 40))
+    assert result["orders"] == 0xFFFF
+    assert result["t"][2] == fx.ZERO
+    assert result["w"][24:] == [fx.ZERO] * 16
+    keep, w = reduced_solve(result)
+    assert keep == list(range(24)) and result["w"][:24] == w
+
+    # release rule: the same window fails with PIVOT in the 3x3
+    assert window_solve(-36, 7, 0)["fail"] == ("order", 1)
+
+
+def test_linear_pivot_window():
+    # transmit only in window samples 0 to T - 2: the 3x3 passes, NxN column 0 has d_0 = 0
+    x = [(300, -200)] * 23 + [fx.ZERO] * 236
+    result = window_solve(0, 0, 1, x=x)
+    assert result["L3"][2][2] == (0, 0)
+    assert result["fail"] == ("gram", 0) and result["orders"] == 0
+    result = window_solve(0, 0, 1, dload=1, x=x)
+    assert result["fail"] is None and result["orders"] & 0xFF00 == 0xFF00
+
+    # a varying burst keeps both orders; its all-zero columns T and T + 8 sit at 2^36 under a load of 64
+    x = [(round((700 + 60 * n) * math.cos(0.7 * n)), round((700 + 60 * n) * math.sin(0.7 * n)))
+         for n in range(23)] + [fx.ZERO] * 236
+    result = window_solve(0, 0, 1, dload=64, x=x)
+    assert result["fail"] is None and fx.dropped(result["L3"]) == []
+    for j in (24, 32):
+        assert pivot(result["g"], result["L"], j) == LIMIT and j not in fx.dropped(result["L"])
+    assert window_solve(0, 0, 1, dload=63, x=x)["orders"] & 0x101 == 0x101
+
+
+def level_run(d, level, seed, train_at=40, drop=None, tail=20, dload=None, between=None):
+    """One retrain at T = 24, D = 3; between(d, m) runs before transmit sample m."""
+    delay = 3
+    count = train_at + delay + dm.WINDOW + dm.WAIT + tail
+    if level is None:
+        x = [(300, -200) if train_at <= m < train_at + 23 else fx.ZERO for m in range(count)]
+        y = [fx.ZERO] * count
+    else:
+        x, y = channel(count, delay, seed, tx_dbfs=level)
+    if drop is not None:
+        d.write(dm.ORDER_CTRL, drop)
+    if dload is not None:
+        d.write(dm.DLOAD, dload)
+    d.write(dm.CTRL, 0)
+    d.write(dm.DELAY, delay)
+    d.write(dm.STATUS, 0x1F8)
+    d.write(dm.CTRL, 1)
+    d.write(dm.RETRAIN, 1)
+    base = (d.now or 0) + 100
+    for m in range(count):
+        if between is not None:
+            between(d, m, base + d.period * m - 1)
+        d.tx(base + d.period * m, fx.pack(x[m], 12), train=(m == train_at))
+        d.rx(base + d.period * m + 2, fx.pack(y[m], 14))
+    return d.read(dm.STATUS)
+
+
+def test_orders_register_rules():
+    d = dm.Dsic(24)
+    ec = 40 + 3 + dm.WINDOW + dm.WAIT
+    seen = {}
+
+    # transmit sample ec - 3 starts estimate ec, whose edge commits
+    def watch(model, m, cycle):
+        if m in (ec - 3, ec - 2):
+            seen[m] = model.read(dm.ORDERS, cycle=cycle)
+
+    # first commit with dropping, read just before and after the commit
+    status = level_run(d, -30, 5, drop=1, between=watch)
+    assert status & 1 << dm.ST_DONE
+    mask = d.solver["orders"]
+    assert mask and seen == {ec - 3: 0, ec - 2: mask} and d.read(dm.ORDERS) == mask
+
+    # a retrain that fails with PIVOT leaves ORDERS
+    status = level_run(d, -30, 6, drop=0)
+    assert status >> 9 & 3 == dm.PIVOT and d.read(dm.ORDERS) == mask
+
+    # DROP_EN latched at the complete window, cleared before the commit
+    def clear(model, m, cycle):
+        if m == 40 + 3 + dm.WINDOW + 100:
+            model.write(dm.ORDER_CTRL, 0, cycle=cycle)
+
+    status = level_run(d, -36, 7, drop=1, between=clear)
+    assert status & 1 << dm.ST_DONE and d.solver["drop"] == 1
+    assert d.read(dm.ORDERS) == 0xFFFF and d.read(dm.ORDER_CTRL) == 0
+
+    # linear column pivot with dropping on: PIVOT, nothing changes
+    transform = [d.read(a) for a in (dm.T21, dm.T31, dm.T32)]
+    status = level_run(d, None, 0, drop=1)
+    assert status >> 9 & 3 == dm.PIVOT and d.solver["fail"] == ("gram", 0)
+    assert d.read(dm.ORDERS) == 0xFFFF and [d.read(a) for a in (dm.T21, dm.T31, dm.T32)] == transform
+    status = level_run(d, None, 0, dload=1)
+    assert status & 1 << dm.ST_DONE and d.read(dm.ORDERS) == d.solver["orders"] != 0
+
+    # full set at a high level, with dropping off: ORDERS back to 0
+    status = level_run(d, -12, 8, drop=0, dload=0)
+    assert status & 1 << dm.ST_DONE and d.read(dm.ORDERS) == 0
+
+    # resets: the register-port reset keeps both, the core reset clears both
+    level_run(d, -36, 9, drop=1)
+    assert d.read(dm.ORDERS) == 0xFFFF and d.read(dm.ORDER_CTRL) == 1
+    d.reset_reg()
+    assert d.read(dm.ORDERS) == 0xFFFF and d.read(dm.ORDER_CTRL) == 1
+    d.write(dm.ORDERS, 0)
+    d.write(0x1E, 1)
+    assert d.read(dm.ORDERS) == 0xFFFF and d.read(0x1E) == 0 and d.read(0x1F) == 0
+    d.reset_core(cycle=d.now + 10)
+    assert d.read(dm.ORDERS) == 0 and d.read(dm.ORDER_CTRL) == 0
+
+
+def test_release_rule_with_dropping_off():
+    for dbfs, seed in ((-12, 3), (-24, 4), (-30, 5)):
+        result = window_solve(dbfs, seed, 0)
+        psi = [fx.raw_basis(v) for v in channel(259, 3, seed, tx_dbfs=dbfs)[0][:256]]
+        t, factor3, fail3 = fx.transform(fx.order_covariance(psi))
+        assert result["t"] == t and result["L3"] == factor3
+        if fail3 is None:
+            factor, fail = fx.cholesky(result["g"])
+            assert result["L"] == factor and result["orders"] == 0
+            if fail is None:
+                assert result["w"] == fx.substitution(factor, result["c"])[1]
+        assert (result["fail"] is None) == (dbfs == -12)
+
+
+# ---------------------------------------------------------------------------
 # Runner
 # ---------------------------------------------------------------------------
 
