diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -36,6 +36,10 @@
 
 SOLVER_DIGITS = 189
 
+# Release 1.0 stopped a pass only on a pivot below 64, so a solver that kept that test differs
+# from the model on pivots from 64 up to PIVOT_MIN.
+BAND_LOW = 64
+
 
 def solver_line(A, b, p_in):
     p_out, singular = model.solve(A, b, p_in)
@@ -84,7 +88,9 @@
 
 
 def set_pivot(generator, j, target):
-    """A small matrix (n = 0) whose pivot j comes out exactly at target."""
+    """A small matrix (n = 0) whose pivot j comes out exactly at target. Under the test of
+    PIVOT_MIN and under that of BAND_LOW, the factorization stops on pivot j where target lies
+    below the minimum and runs to the end otherwise."""
     while True:
         pivots = [generator.randint(1 << 16, 1 << 20) for _ in range(4)]
         pivots[j] = target
@@ -100,7 +106,8 @@
         a, _, n = model.normalize(A, [0] * 4)
         E, _, _, _, failed = model.factor(a)
         expected = j if target < model.PIVOT_MIN else None
-        if n == 0 and E[j, j] == target and failed == expected:
+        released = j if target < BAND_LOW else None
+        if n == 0 and E[j, j] == target and failed == expected and model.factor(a, BAND_LOW)[4] == released:
             return A
 
 
@@ -150,9 +157,9 @@
         A[(0, 4, 7, 9)[index % 4]] = -generator.randint(1, 1 << 30)
         vectors.append((A, [generator.randint(-(1 << 39), (1 << 39) - 1) for _ in range(4)], random_p(generator)))
 
-    # pivot exactly below and at the threshold, each column
+    # pivot exactly below and at the threshold, and at the release 1.0 threshold, each column
     for j in range(4):
-        for target in (model.PIVOT_MIN - 1, model.PIVOT_MIN, model.PIVOT_MIN + 1):
+        for target in (model.PIVOT_MIN - 1, model.PIVOT_MIN, model.PIVOT_MIN + 1, BAND_LOW - 1, BAND_LOW):
             vectors.append((set_pivot(generator, j, target),
                             [generator.randint(-1 << 20, 1 << 20) for _ in range(4)], random_p(generator, 1 << 20)))
 
@@ -180,7 +187,8 @@
         elif index < 28:
             A, b, _ = pass_sums(generator, geometry, tukey, 8)
         else:
-            # L saturates on column 0 while every pivot stays valid
+            # L saturates on column 0. With pivot 0 at PIVOT_MIN or above, L10 can only
+            # saturate where pivot 1 comes out at or below 0, so these passes stop there.
             A = [0] * 10
             A[0] = model.PIVOT_MIN + generator.randrange(16)
             A[1] = generator.choice((-1, 1)) * (A[0] * 128 + generator.randint(8, 400))
@@ -308,6 +316,7 @@
         self.outputs = []
         self.next_id = (seed & 0xFF) << 8
         self.next_config = 0xC000 | (seed & 0xFF) << 4
+        self.summary = []
 
     def add(self, words):
         self.packets.append(words)
@@ -535,6 +544,150 @@
     return case
 
 
+# PIVOT BAND
+
+ABOVE_MARGIN = 16
+BAND_COPIES = 4
+SPREAD_LAYER = 7
+SPREAD_RADIUS = 400
+
+
+def first_stop(history):
+    """The first pass of a fit that stops, as (pass, column, pivot, through), or None, and the
+    smallest pivot of the passes before it. through tells whether the test of BAND_LOW would have
+    run that pass to the end."""
+    smallest = None
+    for t, passed in enumerate(history):
+        a, _, _ = model.normalize(passed["sums"].A, passed["sums"].b)
+        E, _, _, _, failed = model.factor(a)
+        if failed is not None:
+            return (t, failed, E[failed, failed], model.factor(a, BAND_LOW)[4] is None), smallest
+        low = min(E[j, j] for j in range(4))
+        smallest = low if smallest is None else min(smallest, low)
+    return None, smallest
+
+
+def pivot_kind(history):
+    """("band", t) where pass t is the first to stop and the test of BAND_LOW would have run it to
+    the end, ("above", None) where no pass stops and some pivot lies within ABOVE_MARGIN of
+    PIVOT_MIN, else None."""
+    stop, smallest = first_stop(history)
+    if stop is not None:
+        return ("band", stop[0]) if stop[3] else None
+    if smallest < model.PIVOT_MIN + ABOVE_MARGIN:
+        return ("above", None)
+    return None
+
+
+def pair_tracks(generator, geometry):
+    """Three to six hits on one layer and two on another, the last hit's r-phi measurement moved
+    by 4 to 24, one candidate for each move.
+
+    The moved hit pulls the pair off the track, and the pass whose Tukey constant first drops
+    both leaves the one layer's small spread of radii to fix the curvature."""
+    layer, other = generator.sample(range(model.LAYERS), 2)
+    modules = [layer * model.MODULES_PER_LAYER + module
+               for module in generator.sample(range(model.MODULES_PER_LAYER), generator.randint(3, 6))]
+    modules += [other * model.MODULES_PER_LAYER + module
+                for module in generator.sample(range(model.MODULES_PER_LAYER), 2)]
+    truth = model.random_truth(generator)
+    hits = model.track_hits(generator, truth, modules, geometry)
+    start = model.first_fit(generator, truth)
+    sign = generator.choice((-1, 1))
+    module, m_phi, m_z = hits[-1]
+    return [(start, hits[:-1] + [(module, model.sat(m_phi + sign * offset, 16), m_z)]) for offset in range(4, 25)]
+
+
+def spread_geometry(generator):
+    """The standard geometry with the radii of one stereo layer spread over SPREAD_RADIUS either
+    side of the layer's radius, so that a track on that layer alone only just fixes its curvature."""
+    geometry = dict(STANDARD_GEOMETRY)
+    for index in range(model.MODULES_PER_LAYER):
+        module = SPREAD_LAYER * model.MODULES_PER_LAYER + index
+        _, q, s_phi, s_z = geometry[module]
+        radius = model.layer_radius(SPREAD_LAYER) + generator.randint(-SPREAD_RADIUS, SPREAD_RADIUS)
+        geometry[module] = (radius, q, s_phi, s_z)
+    return geometry
+
+
+def spread_tracks(generator, geometry):
+    """A track of two to eight hits on the spread layer alone."""
+    first = SPREAD_LAYER * model.MODULES_PER_LAYER
+    modules = sorted(generator.sample(range(first, first + model.MODULES_PER_LAYER), generator.randint(2, 8)))
+    truth = model.random_truth(generator)
+    return [(model.first_fit(generator, truth), model.track_hits(generator, truth, modules, geometry))]
+
+
+def band_search(generator, geometry, build, wanted, attempts):
+    """Candidates from build, the first of each batch whose kind is still wanted. wanted maps a
+    kind to a count. Returns {kind: [(start, hits, pivot)]}, the pivot being the stopping one of a
+    band candidate and the smallest one of an above candidate."""
+    found = {kind: [] for kind in wanted}
+    for _ in range(attempts):
+        if all(len(found[kind]) >= count for kind, count in wanted.items()):
+            break
+        for start, hits in build(generator, geometry):
+            history = model.fit(start, model.expand_hits(hits, geometry), STANDARD_WEIGHTS)["passes"]
+            kind = pivot_kind(history)
+            if kind in found and len(found[kind]) < wanted[kind]:
+                stop, smallest = first_stop(history)
+                found[kind].append((start, hits, smallest if stop is None else stop[2]))
+                break
+    for kind, count in wanted.items():
+        assert len(found[kind]) == count, (kind, len(found[kind]), count)
+    return found
+
+
+def case_pivot_band():
+    """Candidates whose first stopping pivot lies from BAND_LOW up to PIVOT_MIN, in each of the four
+    passes, and candidates whose smallest pivot lies just above PIVOT_MIN, between normal ones."""
+    case = Case("pivot_band", 24)
+    generator = case.generator
+    configure_standard(case)
+    pair_wanted = {("band", 1): 2, ("band", 2): 2, ("band", 3): 3, ("above", None): 3}
+    pair_found = band_search(generator, STANDARD_GEOMETRY, pair_tracks, pair_wanted, 2000)
+    geometry = spread_geometry(generator)
+    spread_wanted = {("band", 0): 3, ("band", 3): 1, ("above", None): 1}
+    spread_found = band_search(generator, geometry, spread_tracks, spread_wanted, 2000)
+
+    # flags 1 to 4 name the pass that stops, 8 a candidate that runs through
+    def add_found(found, kind):
+        flags = 8 if kind[0] == "above" else kind[1] + 1
+        for start, hits, _ in found[kind]:
+            for _ in range(BAND_COPIES):
+                case.add(model.candidate_packet(case.candidate_id(), start, hits, flags=flags))
+
+    def add_normal(count):
+        for _ in range(count):
+            start, hits = track(case, generator.randint(3, 8))
+            case.add(model.candidate_packet(case.candidate_id(), start, hits))
+
+    add_normal(2)
+    for kind in pair_wanted:
+        add_found(pair_found, kind)
+        add_normal(1)
+
+    first = SPREAD_LAYER * model.MODULES_PER_LAYER
+    case.add(model.geometry_packet(geometry, first, model.MODULES_PER_LAYER, case.config_id()))
+    for kind in spread_wanted:
+        add_found(spread_found, kind)
+    case.add(model.geometry_packet(STANDARD_GEOMETRY, first, model.MODULES_PER_LAYER, case.config_id()))
+    add_normal(2)
+    assert case.model.geometry == standard_model().geometry
+
+    for name, found in (("standard tables", pair_found), ("spread layer", spread_found)):
+        for kind, entries in found.items():
+            where = "run through, smallest pivots" if kind[0] == "above" else \
+                "stop in pass {} on pivots".format(kind[1] + 1)
+            case.summary.append("{}: {} {} {}".format(
+                name, len(entries), where, ", ".join(str(pivot) for _, _, pivot in entries)))
+    band = [kind[1] + 1 for found in (pair_found, spread_found) for kind, entries in found.items()
+            for _ in entries if kind[0] == "band"]
+    case.summary.append("{} candidates in the band, by pass {}, each sent {} times".format(
+        len(band), ", ".join("{}: {}".format(t, band.count(t)) for t in range(1, model.PASSES + 1)), BAND_COPIES))
+    return case
+
+
 def lane_order_counts():
     return [(8, 0, 1, 6)[(index // 4) % 4] for index in range(32)]
 
@@ -553,6 +706,7 @@
         case_reset_b(),
         case_unconfigured(),
         case_reset_min(),
+        case_pivot_band(),
     ]
 
 
@@ -569,6 +723,8 @@
         inputs, outputs = case.write(folder)
         masked = sum(1 for _, mask in case.outputs if mask != model.MASK128)
         print("{}: {} input words, {} outputs, {} masked".format(case.name, inputs, outputs, masked))
+        for line in case.summary:
+            print("  " + line)
     return 0
 
 
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -249,7 +249,7 @@
             finally:
                 sys.stdout = stdout
         names = sorted(os.listdir(first))
-        expect(len(names) == 24, "{} generated files".format(len(names)))
+        expect(len(names) == 26, "{} generated files".format(len(names)))
         for name in names:
             expect(filecmp.cmp(os.path.join(first, name), os.path.join(second, name), shallow=False),
                    "{} differs between two runs".format(name))
@@ -259,7 +259,7 @@
     # every case replayed from its files
     state = None
     for name in ("random", "workload", "backpressure", "lane_order", "framing", "stream", "config",
-                 "reset_a", "reset_b", "unconfigured", "reset_min"):
+                 "reset_a", "reset_b", "unconfigured", "reset_min", "pivot_band"):
         inputs = read_hex(os.path.join(folder, name + ".in.hex"))
         expected = [(word & model.MASK128, word >> 128)
                     for word in read_hex(os.path.join(folder, name + ".exp.hex"))]
diff -ruN a/model/trf_model.py b/model/trf_model.py
--- a/model/trf_model.py
+++ b/model/trf_model.py
@@ -7,7 +7,7 @@
 GEOMETRY_WORDS = 512
 WEIGHT_WORDS = 256
 STEPS = 64
-PIVOT_MIN = 64
+PIVOT_MIN = 256
 
 MASK40 = (1 << 40) - 1
 MASK64 = (1 << 64) - 1
@@ -132,9 +132,10 @@
     return a, c, n
 
 
-def factor(a):
+def factor(a, minimum=PIVOT_MIN):
     """LDL^T of the normalized matrix. Returns (E, L, R, e, failed), where
-    failed is the index of the first pivot below PIVOT_MIN, or None."""
+    failed is the index of the first pivot below minimum (PIVOT_MIN unless
+    given), or None."""
     E = {}
     L = {}
     R = [0] * 4
@@ -146,7 +147,7 @@
                 acc -= (L[i, k] * E[j, k]) >> 16
             E[i, j] = sat(acc, 24)
         pivot = E[j, j]
-        if pivot < PIVOT_MIN:
+        if pivot < minimum:
             return E, L, R, e, j
         e[j] = bitlen(pivot) - 1
         R[j] = (1 << 44) // (pivot << (22 - e[j]))
diff -ruN a/rtl/trf_reciprocal.sv b/rtl/trf_reciprocal.sv
--- a/rtl/trf_reciprocal.sv
+++ b/rtl/trf_reciprocal.sv
@@ -5,7 +5,7 @@
   input  logic        rst_n,
   input  logic        start,          // divisor valid, normalized in this cycle
   input  logic        cancel,
-  input  logic [22:0] divisor,        // pivot, at least 64
+  input  logic [22:0] divisor,        // pivot, at least 256
   output logic        last,           // quotient_next holds the result in this cycle
   output logic [23:0] quotient_next,
   output logic [23:0] reciprocal,
diff -ruN a/rtl/trf_solver.sv b/rtl/trf_solver.sv
--- a/rtl/trf_solver.sv
+++ b/rtl/trf_solver.sv
@@ -174,7 +174,7 @@
   );
 
   // STEP COUNTER
-  assign singular = pivot_ready && (pivot < 24'sd64);
+  assign singular = pivot_ready && (pivot < 24'sd256);
   assign finish = running && (step == LAST_STEP);
 
   always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -21,8 +21,8 @@
 ============================================= =============== ==========================================
 Plusargs                                      Case            What it adds
 ============================================= =============== ==========================================
-``+test=random``                              random          gaps in ``cand_valid`` and ``fit_ready``
-                                                              stalls, 30% of cycles, and stall bursts
+``+test=random``                              random,         gaps in ``cand_valid`` and ``fit_ready``
+                                              pivot_band      stalls, 30% of cycles, and stall bursts
 ``+test=workload``                            workload        no gaps or stalls; prints the figures below
 ``+test=backpressure``                        backpressure    once the echoes are out, a reset of 3
                                                               cycles after the first 3 words of the
@@ -47,7 +47,8 @@
 ``+test=unconfigured``                        unconfigured    20% gaps and stalls; the start-up reset
                                                               with ``test_mode`` at 1 until four cycles
                                                               after ``rst_n`` rises
-``+test=random +seed=2``                      random          another stimulus with the same settings
+``+test=random +seed=2``                      random,         another stimulus with the same settings
+                                              pivot_band
 ``+test=reset_points``                        reset_points    20% gaps and stalls; 17 resets at the
                                                               points of the case's schedule, described
                                                               below
@@ -56,6 +57,9 @@
 Where a run names several cases without a reset, each follows once the one
 before it has drained, with the tables that it leaves in place.
 
+``+test=pivot_band`` runs the pivot_band case alone, with 20% gaps and
+stalls, outside the list above.
+
 Other plusargs: ``+seed=N`` (default 1), ``+stall_percent=N`` and
 ``+gap_percent=N`` (``fit_ready`` stalls and ``cand_valid`` gaps in percent of
 cycles), ``+cases=DIR`` (default ``tests/cases``) and ``+period_ns=T``, which
diff -ruN a/tb/trf_tb.sv b/tb/trf_tb.sv
--- a/tb/trf_tb.sv
+++ b/tb/trf_tb.sv
@@ -800,7 +800,11 @@
         stash_case();
         load_case("random");
       end
-      "random": load_case("random");
+      "random": begin
+        load_case("pivot_band");
+        stash_case();
+        load_case("random");
+      end
       "workload": load_case("workload");
       "backpressure": load_case("backpressure");
       "lane_order": begin
@@ -816,6 +820,7 @@
         load_case("config");
       end
       "unconfigured": load_case("unconfigured");
+      "pivot_band": load_case("pivot_band");
       "reset_points": begin
         load_case("reset_points");
         load_resets("reset_points");
@@ -853,7 +858,7 @@
         run_lane_choice();
         run_latency();
       end
-      "config": begin
+      "config", "random": begin
         run_to_end();
         run_next_case();
       end
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -67,6 +67,14 @@
                                     all dropped are checked in full
 ``reset_min``    16         0       the run after a minimum-length reset from a random
                                     state
+``pivot_band``   68         5       candidates whose first pass to stop does so on a
+                                    pivot from 64 to 255, which the test of release 1.0
+                                    (``D[j] < 64``) passed: 11 of them, stopping in
+                                    passes 1 to 4 (3, 2, 2 and 4 candidates), and 4 whose
+                                    smallest pivot lies from 256 to 271, each sent four
+                                    times, between 8 normal candidates; modules 112 to
+                                    127 moved to radii up to 400 either side of their
+                                    layer's for 5 of them, then restored
 ``reset_points`` 66         18      a run cut by 17 resets, nine of them inside a
                                     candidate of 8 hits and six inside a configuration
                                     window, each followed by a reload of that table;
@@ -127,11 +135,15 @@
 (Tukey and Huber tables, every pass), 32 passes of candidates with random
 full-range hits and parameters, 32 ill-conditioned passes (hits crowded on
 one or two layers), 24 singular ones (zero matrix, a single hit, z rows
-only, a negative diagonal term), 12 with pivot 0, 1, 2 or 3 at exactly 63,
-64 and 65 after normalization, 32 saturating ones (diagonal terms near
-2^39, full-scale right-hand sides, parameters at the 24-bit rails, column 0
-of L at its rail), and 28 random positive definite matrices. 73 of the 256
-are singular.
+only, a negative diagonal term), 20 with pivot 0, 1, 2 or 3 at exactly 255,
+256 and 257 and at 63 and 64 (the threshold of release 1.0) after
+normalization, 32 saturating ones (diagonal terms near 2^39, full-scale
+right-hand sides, parameters at the 24-bit rails, column 0 of L at its
+rail), and 20 random positive definite matrices. 87 of the 256 are
+singular. A pivot 0 of 256 or more lets column 0 of L saturate only where
+pivot 1 comes out at or below 0, so the four vectors with L at its rail
+stop on pivot 1. The vectors with a pivot of exactly 255 or 64 stop there,
+and under the test of release 1.0 they run to the end.
 
 ``residual.hex`` holds 256 vectors of the residual of one measurement
 (subsection "Residual"). Each line is 316 bits (79 hex digits).
