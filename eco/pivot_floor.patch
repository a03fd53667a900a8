diff --git a/model/accuracy.py b/model/accuracy.py
index d118db4..2282ffa 100644
--- a/model/accuracy.py
+++ b/model/accuracy.py
@@ -52,6 +52,33 @@ CLASSES = [
     ("correlated layers (0.9999), SNR 40 to 60 dB", dict(spread_db=0, correlation=0.9999, snr=(40, 60), reference="strongest")),
 ]
 
+# Classes of the pivot floor study, run with the floor of release 1.2 and the current one
+FLOOR_CLASSES = [
+    ("36 dB apart, sigma^2 10 to 30 dB below weakest", dict(spread_db=36, correlation=0, snr=(10, 30), reference="weakest")),
+    ("40 dB apart, sigma^2 10 to 30 dB below weakest", dict(spread_db=40, correlation=0, snr=(10, 30), reference="weakest")),
+    ("44 dB apart, sigma^2 10 to 30 dB below weakest", dict(spread_db=44, correlation=0, snr=(10, 30), reference="weakest")),
+    ("40 dB apart, sigma^2 = 0", dict(spread_db=40, correlation=0, snr=None, reference="strongest")),
+    ("40 dB apart, correlated (0.9), sigma^2 20 dB below weakest", dict(spread_db=40, correlation=0.9, snr=(20, 20), reference="weakest")),
+    ("correlated layers (0.999), sigma^2 = 0", dict(spread_db=0, correlation=0.999, snr=None, reference="strongest")),
+    ("correlated layers (0.999), SNR 30 to 50 dB", dict(spread_db=0, correlation=0.999, snr=(30, 50), reference="strongest")),
+    ("correlated layers (0.9999), SNR 40 to 60 dB", dict(spread_db=0, correlation=0.9999, snr=(40, 60), reference="strongest")),
+]
+
+
+def single_paths(amplitudes):
+    """Orthogonal layers, each one path of the given amplitude on its own port."""
+    H = [[(0, 0)] * model.PORTS for _ in range(model.LAYERS)]
+    for i, amplitude in enumerate(amplitudes):
+        H[i][i] = (amplitude, 0)
+    return H
+
+
+# Fixed cases: four orthogonal paths with the weakest 40.8 dB down, and equal layers
+FLOOR_CASES = [
+    ("paths 32767, 30000, 28000, 300, sigma^2 = 0", single_paths([32767, 30000, 28000, 300]), 0),
+    ("every value 12000, sigma^2 = 4096", [[(12000, 12000)] * model.PORTS for _ in range(model.LAYERS)], 4096),
+]
+
 
 # REFERENCE AND COMPARISON
 
@@ -78,6 +105,18 @@ def worst_column(error, reference):
     return max(np.linalg.norm(error[:, l]) / np.linalg.norm(reference[:, l]) for l in range(model.LAYERS))
 
 
+def errors(Hq, sigma2, phases, result):
+    """Relative errors of the hand-off, the raw weights, the outputs and the worst output column."""
+    W = rzf(Hq, sigma2)
+    G = np.array([[complex(*v) for v in row] for row in model.full_matrix(result["mant"])])
+    H = to_array(Hq) / 32768.0
+    handed = relative(H.conj().T @ np.linalg.inv(G * 2.0 ** (result["E0"] - result["s"])) - W, W)
+    raw = to_array(result["raw"]) * 2.0 ** (result["Einv"] - 15)
+    out = np.array(model.output_values(result))
+    target = W * rotation(phases)
+    return handed, relative(raw - W, W), relative(out - target, target), worst_column(out - target, target)
+
+
 def run_class(rng, settings, count):
     handed, before, after, column, failures = [], [], [], [], 0
     for _ in range(count):
@@ -89,36 +128,99 @@ def run_class(rng, settings, count):
         if result["err"]:
             failures += 1
             continue
-        W = rzf(Hq, sigma2)
-        G = np.array([[complex(*v) for v in row] for row in model.full_matrix(result["mant"])])
-        H = to_array(Hq) / 32768.0
-        handed.append(relative(H.conj().T @ np.linalg.inv(G * 2.0 ** (result["E0"] - result["s"])) - W, W))
-        raw = to_array(result["raw"]) * 2.0 ** (result["Einv"] - 15)
-        out = np.array(model.output_values(result))
-        target = W * rotation(phases)
-        before.append(relative(raw - W, W))
-        after.append(relative(out - target, target))
-        column.append(worst_column(out - target, target))
+        figures = errors(Hq, sigma2, phases, result)
+        handed.append(figures[0])
+        before.append(figures[1])
+        after.append(figures[2])
+        column.append(figures[3])
     return handed, before, after, column, failures
 
 
+# PIVOT FLOOR STUDY
+
+def floor_subbands(rng, settings, count):
+    for _ in range(count):
+        snr = settings["snr"]
+        snr_db = None if snr is None else rng.uniform(*snr)
+        Hq, sigma2 = draw(rng, settings["spread_db"], settings["correlation"], snr_db, settings["reference"])
+        phases = [int(p) for p in rng.integers(0, 4096, model.POINTS)]
+        yield Hq, sigma2, phases
+
+
+def floor_row(title, subbands, narrow):
+    """Fails under each floor, and output errors of the subbands that both pass and of those the new floor adds."""
+    runs, old_fail, new_fail, after, kept, added = 0, 0, 0, [], [], []
+    for Hq, sigma2, phases in subbands:
+        runs += 1
+        model.PIVOT_FLOOR_NARROW = None
+        old = model.subband(Hq, sigma2, phases)
+        model.PIVOT_FLOOR_NARROW = narrow
+        new = model.subband(Hq, sigma2, phases)
+        old_fail += old["err"]
+        new_fail += new["err"]
+        if new["err"]:
+            continue
+        if not old["err"] and old["words"] != new["words"]:
+            raise AssertionError(f"{title}: a subband that both floors pass differs")
+        error = errors(Hq, sigma2, phases, new)[2]
+        after.append(error)
+        (added if old["err"] else kept).append(error)
+    cells = [title, str(runs), str(old_fail), str(new_fail)]
+    cells += [f"{np.median(after):.2e}"] if after else ["-"]
+    cells += [f"{max(kept):.2e}"] if kept else ["-"]
+    cells += [f"{max(added):.2e}"] if added else ["-"]
+    return cells
+
+
+def weak_path_family(rng, overlap):
+    """Three strong single paths and a weak fourth layer, alone or partly on the third layer's port."""
+    strong_sets = [[32767, 30000, 28000], [32767, 20000, 18000]]
+    strong_sets += [[int(a) for a in rng.integers(12000, 32768, 3)] for _ in range(10)]
+    for strong in strong_sets:
+        if overlap:
+            for shared in range(0, 700, 35):
+                for weak in range(80, 600, 12):
+                    H = single_paths(strong + [weak])
+                    H[3][2] = (shared, 0)
+                    yield H, 0, [0, 0, 0]
+        else:
+            for weak in range(60, 700, 3):
+                yield single_paths(strong + [weak]), 0, [0, 0, 0]
+
+
+def floor_study(rng, count, narrow):
+    header = ("Class", "Runs", "Fail 1.2", "Fail 1.3", "Out median", "Worst, both pass", "Worst, added")
+    rows = []
+    for title, Hq, sigma2 in FLOOR_CASES:
+        rows.append(floor_row(title, [(Hq, sigma2, [0, 0, 0])], narrow))
+    rows.append(floor_row("single weak path 60 to 697, 12 strong sets", weak_path_family(rng, False), narrow))
+    rows.append(floor_row("weak layer partly on the third layer's port", weak_path_family(rng, True), narrow))
+    for title, settings in FLOOR_CLASSES:
+        rows.append(floor_row(title, floor_subbands(rng, settings, count), narrow))
+    return header, rows
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--count", type=int, default=1000, help="subbands per class")
     parser.add_argument("--seed", type=int, default=1)
+    parser.add_argument("--floor", action="store_true", help="compare the pivot floors of release 1.2 and 1.3")
     args = parser.parse_args()
     rng = np.random.default_rng(args.seed)
     start = time.time()
 
-    header = ("Class", "Runs", "Fail", "G worst", "Raw median", "Raw worst", "Out median", "Out worst", "Column worst")
-    rows = []
-    for title, settings in CLASSES:
-        handed, before, after, column, failures = run_class(rng, settings, args.count)
-        if before:
-            rows.append((title, str(args.count), str(failures), f"{max(handed):.2e}", f"{np.median(before):.2e}", f"{max(before):.2e}",
-                         f"{np.median(after):.2e}", f"{max(after):.2e}", f"{max(column):.2e}"))
-        else:
-            rows.append((title, str(args.count), str(failures)) + ("-",) * 6)
+    if args.floor:
+        header, rows = floor_study(rng, args.count, model.PIVOT_FLOOR_NARROW)
+    else:
+        header = ("Class", "Runs", "Fail", "G worst", "Raw median", "Raw worst", "Out median", "Out worst", "Column worst")
+        rows = []
+        for title, settings in CLASSES:
+            handed, before, after, column, failures = run_class(rng, settings, args.count)
+            if before:
+                rows.append((title, str(args.count), str(failures), f"{max(handed):.2e}", f"{np.median(before):.2e}", f"{max(before):.2e}",
+                             f"{np.median(after):.2e}", f"{max(after):.2e}", f"{max(column):.2e}"))
+            else:
+                rows.append((title, str(args.count), str(failures)) + ("-",) * 6)
 
     widths = [max(len(row[n]) for row in rows + [header]) for n in range(len(header))]
     rule = "  ".join("=" * w for w in widths)
diff --git a/model/gen_cases.py b/model/gen_cases.py
index d3a91db..fdca1c2 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -356,9 +356,46 @@ def corner_records():
     if not covered.issuperset(range(18)):
         raise RuntimeError(f"row bit lengths {sorted(set(range(18)) - covered)} not reached")
 
+    # pivot floor by bits lost
+    def weakest_pivot(fail, bits, margin, pivots=4):
+        def check(r):
+            k = r["trace"][-1]["k"]
+            return (r["err"] == fail and len(r["trace"]) == pivots
+                    and (model.pos(r["mant"][k][0]), r["trace"][-1]["margin"]) == (bits, margin))
+        return check
+
+    add("orthogonal paths 32767, 30000, 28000 and 300, sigma2 0, last pivot of 4 bits, 4 at the hand-off",
+        single_paths([32767, 30000, 28000, 300]), 0, [0, 1024, 2048], weakest_pivot(False, 4, 4))
+    add("orthogonal paths, weakest 231, 3 bits at the hand-off rounded up to 4, fails on the floor of 5",
+        single_paths([32767, 30000, 28000, 231]), 0, [3072, 4095, 1], weakest_pivot(True, 3, 4))
+    H = single_paths([32767, 30000, 28000, 300])
+    H[3][2] = (400, 0)
+    add("weakest layer 400 on the third layer's port, 5 bits at the hand-off, last pivot of 4 bits",
+        H, 0, [1024, 2048, 3072], weakest_pivot(False, 5, 4))
+    H[3][2] = (425, 0)
+    add("weakest layer 425 on the third layer's port, 6 bits at the hand-off, last pivot of 4 bits, fails",
+        H, 0, [1024, 2048, 3072], weakest_pivot(True, 6, 4))
+    add("orthogonal paths 32767, 300, 280 and 250, three pivots of 4 bits",
+        single_paths([32767, 300, 280, 250]), 0, [2047, 2049, 3071],
+        lambda r: not r["err"] and [t["margin"] for t in r["trace"]] == [17, 4, 4, 4])
+    add("orthogonal paths 32767, 140, 130 and 120, fails at the second pivot",
+        single_paths([32767, 140, 130, 120]), 0, [0, 0, 0], weakest_pivot(True, 2, 2, pivots=2))
+    add("orthogonal paths 32767, 30000, 140 and 130, fails at the third pivot",
+        single_paths([32767, 30000, 140, 130]), 0, [0, 0, 0], weakest_pivot(True, 2, 2, pivots=3))
+    add("orthogonal paths 32767, 250, 240 and 230, fails at the third pivot with 3 bits",
+        single_paths([32767, 250, 240, 230]), 0, [1024, 0, 2048], weakest_pivot(True, 3, 3, pivots=3))
+
     return cases
 
 
+def single_paths(amplitudes):
+    """Orthogonal layers, layer i a single real path on port i."""
+    H = [[(0, 0)] * 24 for _ in range(4)]
+    for i, amplitude in enumerate(amplitudes):
+        H[i][i] = (amplitude, 0)
+    return H
+
+
 def main():
     os.makedirs(CASES, exist_ok=True)
     write("random.hex", random_records())
diff --git a/model/nannygai_model.py b/model/nannygai_model.py
index d1e0e90..97e191f 100644
--- a/model/nannygai_model.py
+++ b/model/nannygai_model.py
@@ -18,8 +18,13 @@ ROT_BITS = 38
 OUT_BITS = 16
 OUT_EXP_BITS = 8
 
-# Bits that a pivot must keep above the LSB of the hand-off
+# Pivot floor, in bits above the hand-off LSB. A diagonal that held 4 or 5 bits at the
+# hand-off has the lower floor PIVOT_FLOOR_NARROW, so its pivot passes at 4 bits when it
+# has lost at most one bit to cancellation. Every other diagonal keeps PIVOT_FLOOR.
+# PIVOT_FLOOR_NARROW = None gives release 1.2, which fails every pivot below PIVOT_FLOOR.
 PIVOT_FLOOR = 5
+PIVOT_FLOOR_NARROW = 4
+NARROW_BITS = (4, 5)
 
 CORDIC_GAIN = 159188
 CORDIC_ALPHA = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
@@ -179,10 +184,12 @@ def gj_invert(mant10, E0, s=0):
     pre-scale plus every rebalancing shift t. On a failure inv10 is all
     zero and Einv is 0; the hardware's values are then don't-care because
     the weights are forced to zero. A pivot fails when it is not positive
-    or keeps fewer than PIVOT_FLOOR bits above the hand-off LSB, measured
-    in units of G x 2^s0 with s0 the pre-scale. trace has one dict per pivot
-    that was attempted: pivot index k, pivot d, that margin in bits, n, q,
-    the shift t, the new exponent E, the mantissas D and A after
+    or keeps fewer bits above the hand-off LSB than its diagonal's floor:
+    PIVOT_FLOOR_NARROW when the diagonal held NARROW_BITS at the hand-off,
+    else PIVOT_FLOOR. Bits are counted in units of G x 2^s0 with s0 the
+    pre-scale, where the diagonal held pos(D) bits at the hand-off. trace has one dict per pivot that was
+    attempted: pivot index k, pivot d, that margin in bits, the bits lost,
+    n, q, the shift t, the new exponent E, the mantissas D and A after
     renormalization and the count of components that saturated there.
     """
     for e, v in enumerate(mant10):
@@ -192,6 +199,7 @@ def gj_invert(mant10, E0, s=0):
     A = {ENTRIES[e]: mant10[e] for e in range(LAYERS, 10)}
     E = E0
     s0 = s
+    handoff_bits = [pos(max(D[i], 0)) for i in range(LAYERS)]
     swept = [False] * LAYERS
     trace = []
 
@@ -203,8 +211,9 @@ def gj_invert(mant10, E0, s=0):
                 k = i
         d = D[k]
         margin = pos(d) + E - E0 - (s - s0) if d > 0 else None
-        if d <= 0 or margin < PIVOT_FLOOR:
-            trace.append({"step": step, "k": k, "d": d, "margin": margin, "fail": True})
+        lost = handoff_bits[k] - margin if d > 0 else None
+        if d <= 0 or margin < floor_of(handoff_bits[k]):
+            trace.append({"step": step, "k": k, "d": d, "margin": margin, "lost": lost, "fail": True})
             return [(0, 0)] * 10, 0, True, trace
 
         # reciprocal
@@ -266,7 +275,7 @@ def gj_invert(mant10, E0, s=0):
             D[i] = renormalize(value, grid)
         for pair, (value, grid) in new_A.items():
             A[pair] = (renormalize(value[0], grid), renormalize(value[1], grid))
-        trace.append({"step": step, "k": k, "d": d, "margin": margin, "n": n, "q": q, "E": E, "t": t,
+        trace.append({"step": step, "k": k, "d": d, "margin": margin, "lost": lost, "n": n, "q": q, "E": E, "t": t,
                       "D": list(D), "A": dict(A), "saturated": saturated, "fail": False})
 
     # unload
@@ -282,6 +291,12 @@ def gj_invert(mant10, E0, s=0):
     return inv, Einv, False, trace
 
 
+def floor_of(handoff_bits):
+    if PIVOT_FLOOR_NARROW is not None and handoff_bits in NARROW_BITS:
+        return PIVOT_FLOOR_NARROW
+    return PIVOT_FLOOR
+
+
 def rebalance(new_D, new_A, swept):
     """Rescale the sweep state as if G had been multiplied by 2^t, and return t.
 
@@ -596,8 +611,16 @@ def selftest():
     inv, Einv, fail, trace = gj_invert(mant, -16, 3)
     expect("pivot of 16 LSBs", (fail, trace[3]["margin"], trace[3]["d"]), (False, PIVOT_FLOOR, 1 << 16))
     expect("pivot of 16 LSBs, inverse", inv[3][0] * 2.0 ** Einv, 2.0 ** 15)
+    # One of 15 lost nothing since the hand-off, so it passes too, where the floor of release 1.2 failed it.
     mant[3] = (15, 0)
-    expect("pivot of 15 LSBs fails", gj_invert(mant, -16, 3)[2], True)
+    inv, Einv, fail, trace = gj_invert(mant, -16, 3)
+    expect("pivot of 15 LSBs", (fail, trace[3]["margin"], trace[3]["lost"]), (False, 4, 0))
+    expect("pivot of 15 LSBs, inverse", round(inv[3][0] * 2.0 ** Einv * 15), 2 ** 19)
+
+    # Two layers 4 LSBs apart cancel to a pivot of 2 bits, which has lost 15 bits and fails.
+    mant = [(1 << 16, 0), ((1 << 16) + 4, 0), (3 << 14, 0), (3 << 14, 0), ((1 << 16) + 1, 0)] + [(0, 0)] * 5
+    inv, Einv, fail, trace = gj_invert(mant, -16, 3)
+    expect("cancelled pivot", (fail, trace[-1]["margin"], trace[-1]["lost"]), (True, 2, 15))
 
     # one strong port per layer
     H = [[(0, 0)] * PORTS for _ in range(LAYERS)]
diff --git a/rtl/ngi_gj.v b/rtl/ngi_gj.v
index b9dd7dd..5d9cd8a 100644
--- a/rtl/ngi_gj.v
+++ b/rtl/ngi_gj.v
@@ -119,8 +119,9 @@ module ngi_gj (
   // PIVOT SEARCH
   // All six comparisons run side by side. A diagonal wins when it beats every other
   // unswept diagonal, a tie going to the lower index. The floor mask holds the bits
-  // that keep a pivot above the pivot floor, so a diagonal with none of them fails.
-  logic [16:0] floor_mask;
+  // that keep a pivot above its floor, so a diagonal with none of them fails.
+  logic [17:0] floor_mask;
+  logic [16:0] diagonal_mask [0:3];
   logic [3:0]  pivot_hot;
   logic [3:0]  pivot_bad;
   logic [1:0]  pivot_next;
@@ -136,10 +137,27 @@ module ngi_gj (
         else if (j > k)
           pivot_hot[k] = pivot_hot[k] && (swept_q[j] || $signed(diagonal_q[k]) >= $signed(diagonal_q[j]));
       end
-      pivot_bad[k] = diagonal_q[k][17] || (diagonal_q[k][16:0] & floor_mask) == 17'b0;
+      pivot_bad[k] = diagonal_q[k][17] || (diagonal_q[k][16:0] & diagonal_mask[k]) == 17'b0;
     end
   end
 
+  // DIAGONAL FLOORS
+  // A diagonal that held 4 or 5 bits at the hand-off has a floor of 4 bits, so its pivot passes at
+  // 4 bits once it has lost at most one bit to cancellation. Every other diagonal keeps 5 bits.
+  logic [3:0] handoff_narrow_q;   // 4 or 5 bits at the hand-off
+
+  always_ff @(posedge unit_clk) begin
+    if (load) begin
+      for (int k = 0; k < 4; k++)
+        handoff_narrow_q[k] <= gjin_data[36*k+5 +: 12] == 12'b0 && gjin_data[36*k+3 +: 2] != 2'b0;
+    end
+  end
+
+  always_comb begin
+    for (int k = 0; k < 4; k++)
+      diagonal_mask[k] = handoff_narrow_q[k] ? floor_mask[17:1] : floor_mask[16:0];
+  end
+
   assign pivot_next = {pivot_hot[3] | pivot_hot[2], pivot_hot[3] | pivot_hot[1]};
   assign pivot_value = ({18{pivot_hot[0]}} & diagonal_q[0])
                        | ({18{pivot_hot[1]}} & diagonal_q[1])
diff --git a/rtl/ngi_gj_exponent.v b/rtl/ngi_gj_exponent.v
index 28073c2..36a5c82 100644
--- a/rtl/ngi_gj_exponent.v
+++ b/rtl/ngi_gj_exponent.v
@@ -32,7 +32,7 @@ module ngi_gj_exponent (
   output logic [11:0]  exponent,
   output logic [11:0]  scale,
   output logic [23:0]  amount,         // shift + 17 for each renormalization unit, clamped to 0..56
-  output logic [16:0]  floor_mask      // pivot bits that keep a pivot above the pivot floor
+  output logic [17:0]  floor_mask      // pivot bits that keep a pivot above a floor of 5, one bit wider for the floor of 4
 );
 
   // Tops are counted from the grid E + n - 16 of the eliminated entries. There an
@@ -312,19 +312,20 @@ module ngi_gj_exponent (
   assign pivot_amount_next = clamp(swept_level_q + pivot_offset_q);
 
   // PIVOT FLOOR
-  // margin_q is E - E0 - (s - s0), so a pivot d passes when pos(d) + margin_q >= 5.
+  // margin_q is E - E0 - (s - s0), so a pivot d passes a floor of 5 when pos(d) + margin_q >= 5.
   // The renormalization adds T + n - 33 to E and t to s, and T - t is open_level.
-  // Bit b of the mask is set when a pivot whose top bit is b passes.
+  // Bit b of the mask is set when a pivot whose top bit is b passes a floor of 5. Bit 17 serves
+  // the floor of 4, which reads the mask one bit up.
   logic signed [11:0] margin_q;
   logic signed [11:0] margin_base_q;
   logic signed [11:0] margin_next;
-  logic [16:0]        floor_mask_q;
-  logic [16:0]        floor_mask_next;
+  logic [17:0]        floor_mask_q;
+  logic [17:0]        floor_mask_next;
 
   assign margin_next = margin_base_q + open_level_q;
 
   always_comb begin
-    for (int b = 0; b < 17; b++)
+    for (int b = 0; b < 18; b++)
       floor_mask_next[b] = margin_next >= 12'sd4 - 12'(b);
   end
 
@@ -336,7 +337,7 @@ module ngi_gj_exponent (
       exponent_q <= exponent_in;
       scale_q <= {{4{scale_in[7]}}, scale_in};
       margin_q <= 12'sd0;
-      floor_mask_q <= 17'h1fff0;
+      floor_mask_q <= 18'h3fff0;
     end else begin
       if (update)
         exponent_q <= total_q + $signed({7'b0, pivot_shift}) - 12'sd33;
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index e96011d..66d9832 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -11,15 +11,18 @@ File               Records  Contents
 ``random.hex``     64       random channels with per-layer gains within 4 dB,
                             sigma^2 mostly 5 to 30 dB below the mean diagonal,
                             random phases and clusters
-``corners.hex``    58       layer powers 18, 24 and 30 dB apart, full-scale and
+``corners.hex``    66       layer powers 18, 24 and 30 dB apart, full-scale and
                             -32768 channels, pivot ties, zero and LSB-sized
                             channels, rank-deficient channels that fail at the
                             second and fourth pivot, the largest sigma^2, phase
                             steps, saturation in the inverter, its unload
-                            and the output rounding, and (records 41 to 57)
+                            and the output rounding, (records 41 to 57)
                             pivot rows whose row normalization entries R,
                             ORed over their magnitudes, have every bit length
-                            from 0 to 17
+                            from 0 to 17, and (records 58 to 65) weak layers
+                            on both sides of the pivot floor of 4 bits for
+                            diagonals of 4 or 5 bits at the hand-off, at the
+                            second, third and fourth pivot
 =================  =======  ===================================================
 
 Each file is readable by ``$readmemh``. Every line holds one 64-bit word in
diff --git a/tests/cases/corners.hex b/tests/cases/corners.hex
index cdadac9..0d71487 100644
--- a/tests/cases/corners.hex
+++ b/tests/cases/corners.hex
@@ -7481,3 +7481,1035 @@ f9e821960f4bfb74
 0000000000000000
 0000000000000000
 0000000000000000
+// record 58: orthogonal paths 32767, 30000, 28000 and 300, sigma2 0, last pivot of 4 bits, 4 at the hand-off
+0000000000000000
+00001a0800400000
+0000000000007fff
+0000000000000000
+0000753000000000
+0000000000000000
+0000000000000000
+0000000000006d60
+0000000000000000
+0000012c00000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000100
+0000000000000000
+0000012500000000
+0000000000000000
+0000000000000000
+000000000000012d
+0000000000000000
+ffff63ff00000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000007
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+// record 59: orthogonal paths, weakest 231, 3 bits at the hand-off rounded up to 4, fails on the floor of 5
+0000000000000000
+00001b0001fffc00
+0000000000007fff
+0000000000000000
+0000753000000000
+0000000000000000
+0000000000000000
+0000000000006d60
+0000000000000000
+000000e700000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000001000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+// record 60: weakest layer 400 on the third layer's port, 5 bits at the hand-off, last pivot of 4 bits
+0000000000000000
+00001c0c00800400
+0000000000007fff
+0000000000000000
+0000753000000000
+0000000000000000
+0000000000000000
+0000019000006d60
+0000000000000000
+0000012c00000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000001000000
+0000000000000000
+0125000000000000
+0000000000000000
+0000000000000000
+0001000001280000
+0000000000000000
+604a0001fea00000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000007
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+// record 61: weakest layer 425 on the third layer's port, 6 bits at the hand-off, last pivot of 4 bits, fails
+0000000000000000
+00001d0c00800400
+0000000000007fff
+0000000000000000
+0000753000000000
+0000000000000000
+0000000000000000
+000001a900006d60
+0000000000000000
+0000012c00000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000001000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+// record 62: orthogonal paths 32767, 300, 280 and 250, three pivots of 4 bits
+0000000000000000
+00001e0bff8017ff
+0000000000007fff
+0000000000000000
+0000012c00000000
+0000000000000000
+0000000000000000
+0000000000000118
+0000000000000000
+000000fa00000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+000000000000ff00
+0000000000000000
+002b92e900000000
+0000000000000000
+0000000000000000
+00000000002c9001
+0000000000000000
+0031830100000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000007
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+// record 63: orthogonal paths 32767, 140, 130 and 120, fails at the second pivot
+0000000000000000
+00001f0000000000
+0000000000007fff
+0000000000000000
+0000008c00000000
+0000000000000000
+0000000000000000
+0000000000000082
+0000000000000000
+0000007800000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000001000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+// record 64: orthogonal paths 32767, 30000, 140 and 130, fails at the third pivot
+0000000000000000
+0000000000000000
+0000000000007fff
+0000000000000000
+0000753000000000
+0000000000000000
+0000000000000000
+000000000000008c
+0000000000000000
+0000008200000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000001000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+// record 65: orthogonal paths 32767, 250, 240 and 230, fails at the third pivot with 3 bits
+0000000000000000
+0000010800000400
+0000000000007fff
+0000000000000000
+000000fa00000000
+0000000000000000
+0000000000000000
+00000000000000f0
+0000000000000000
+000000e600000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000001000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
