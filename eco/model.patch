--- a/model/rast_model.py
+++ b/model/rast_model.py
@@ -392,18 +392,26 @@
 #  Output stream and counters
 # -----------------------------------------------------------------------------
 
+def drop_reason(beat):
+    return (beat >> 16) & 1
+
+
+# TRI_CULL is packed above the other four counters, so the low 128 bits
+# keep their layout.
 @dataclass
 class Counters:
     tri_in: int = 0
     tri_out: int = 0
     tri_drop: int = 0
     beat_out: int = 0
+    tri_cull: int = 0
 
     def pack(self):
         return (twos(self.tri_in, 32)
                 | twos(self.tri_out, 32) << 32
                 | twos(self.tri_drop, 32) << 64
-                | twos(self.beat_out, 32) << 96)
+                | twos(self.beat_out, 32) << 96
+                | twos(self.tri_cull, 32) << 128)
 
 
 def output_stream(results):
@@ -414,6 +422,7 @@
         for beat in result.beats:
             if beat_kind(beat) == BEAT_DROP:
                 counters.tri_drop += 1
+                counters.tri_cull += drop_reason(beat)
                 continue
             beats.append(beat)
             counters.beat_out += 1
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -223,6 +223,31 @@
     return triangles
 
 
+# Culled triangles of both facings among rejected ones. A run of cullable
+# triangles comes first, so drop beats follow each other round every lane.
+# Triangles with every w negated keep a det of either sign, so the cull mode
+# often matches a triangle that must still be rejected.
+def cull_mix(maker):
+    rng = maker.rng
+    kinds = ["front", "back"] * 8
+    rng.shuffle(kinds)
+    rest = ["front"] * 70 + ["back"] * 70 + ["reject"] * 20 + ["behind"] * 20
+    rng.shuffle(rest)
+    triangles = []
+    for kind in kinds + rest:
+        if kind == "reject":
+            triangles.append(dropped(maker))
+            continue
+        u, v = rng.uniform(64, 16320), rng.uniform(64, 16320)
+        front = kind == "front" if kind != "behind" else rng.random() < 0.5
+        triangle = small(maker, u, v, rng.randrange(3, 16), 6, front)
+        if kind == "behind":
+            words = tuple(bits ^ 0x80000000 for bits in triangle.words)
+            triangle = rm.Triangle(words, triangle.tag, triangle.reserved)
+        triangles.append(triangle)
+    return triangles
+
+
 SCISSOR_A = rm.Scissor(100, 2003, 1365, 2110)
 SCISSOR_B = rm.Scissor(1201, 2050, 1500, 2174)
 
@@ -631,14 +656,21 @@
     write_words(stem + ".cfg.hex", [config_word(scissor, cull)], 16)
     write_words(stem + ".tri.hex", [len(triangles)] + [t.pack() for t in triangles], 80)
     write_words(stem + ".out.hex", [len(beats)] + beats, 32)
-    write_words(stem + ".cnt.hex", [counters.pack()], 32)
+    write_words(stem + ".cnt.hex", [counters.pack()], 40)
+
+    # TRI_CULL from the drop beats' reason against the classes of setup
+    culled = sum(result.setup.kind == rm.KIND_CULLED for result in results)
+    rejected = sum(result.setup.kind == rm.KIND_REJECTED for result in results)
+    if counters.tri_cull != culled or counters.tri_drop - counters.tri_cull != rejected:
+        raise RuntimeError(f"{name}: TRI_CULL {counters.tri_cull} of TRI_DROP {counters.tri_drop}, "
+                           f"but {culled} culled and {rejected} rejected")
 
     walked = sum(result.setup.kind == rm.KIND_WALK for result in results)
     if walked >= 50 and len(edge_classes(results)) < 4:
         raise RuntimeError(f"{name}: edge classes {sorted(edge_classes(results))}")
     tiles = [len(result.tiles) for result in results]
-    print(f"{name:<13} triangles {len(triangles):5d}   beats {len(beats):6d}   "
-          f"drops {counters.tri_drop:4d}   tiles {sum(tiles):6d}   largest {max(tiles):5d}")
+    print(f"{name:<15} triangles {len(triangles):5d}   beats {len(beats):6d}   "
+          f"drops {counters.tri_drop:4d}   culls {counters.tri_cull:4d}   tiles {sum(tiles):6d}   largest {max(tiles):5d}")
     return results
 
 
@@ -658,6 +690,10 @@
     for name, cull in (("cull_front", 1), ("cull_back", 2), ("cull_both", 3), ("cull_none", 0)):
         results[name] = write_case(name, cull_triangles, rm.FULL_SCISSOR, cull)
 
+    mix_triangles = cull_mix(Maker(117, 0xD000))
+    for name, cull in (("cull_mix_front", 1), ("cull_mix_back", 2), ("cull_mix_both", 3)):
+        results[name] = write_case(name, mix_triangles, rm.FULL_SCISSOR, cull)
+
     scissor_triangles = scissor_set(Maker(107, 0x6000))
     results["scissor_a"] = write_case("scissor_a", scissor_triangles, SCISSOR_A, 0)
     results["scissor_b"] = write_case("scissor_b", scissor_triangles, SCISSOR_B, 1)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -211,6 +211,30 @@
       == (3, 2, 1, len(beats)))
 check("counter packing", counters.pack() == 3 | 2 << 32 | 1 << 64 | len(beats) << 96)
 
+# TRI_CULL counts culled drop beats of either facing. A rejected triangle
+# whose facing the cull mode matches stays rejected.
+front = pixel_triangle([(500.5, 500.5, 1.0), (520.5, 500.5, 1.0), (500.5, 540.5, 1.0)], 1)
+front_det = rm.setup(front, rm.FULL_SCISSOR, 0).det
+back = rm.Triangle((front.words[0:3] + front.words[6:9] + front.words[3:6]), 2)
+behind = rm.Triangle(tuple(bits ^ 0x80000000 for bits in front.words), 3)
+nan = rm.Triangle((0x7FC00000,) * 9, 4)
+check("facings of the cull triangles", front_det > 0 and rm.setup(back, rm.FULL_SCISSOR, 0).det < 0
+      and rm.setup(behind, rm.FULL_SCISSOR, 0).det < 0)
+mix = [front, back, behind, nan, front, back, back]
+for cull, culled, rejected in ((0, 0, 2), (rm.CULL_FRONT, 2, 2), (rm.CULL_BACK, 3, 2),
+                               (rm.CULL_FRONT | rm.CULL_BACK, 5, 2)):
+    results, beats, counters = rm.run_case(mix, cull=cull)
+    check(f"TRI_CULL with cull {cull}", counters.tri_cull == culled
+          and counters.tri_drop - counters.tri_cull == rejected
+          and sum(r.setup.kind == rm.KIND_CULLED for r in results) == culled,
+          f"TRI_CULL {counters.tri_cull} TRI_DROP {counters.tri_drop}")
+    check(f"TRI_CULL packing with cull {cull}",
+          counters.pack() >> 128 == culled
+          and counters.pack() & ((1 << 128) - 1) == (7 | (7 - counters.tri_drop) << 32
+                                                     | counters.tri_drop << 64 | len(beats) << 96))
+counters = rm.Counters(tri_cull=0x1_0000_0000)
+check("TRI_CULL packing wraps", counters.pack() == 0)
+
 
 # -----------------------------------------------------------------------------
 #  Pixel check
