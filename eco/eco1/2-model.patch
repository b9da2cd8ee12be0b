diff -ruN ma/model/pcc_model.py mb/model/pcc_model.py
--- ma/model/pcc_model.py	2026-12-24 22:30:48.356045668 +0000
+++ mb/model/pcc_model.py	2026-12-24 22:30:48.524287470 +0000
@@ -11,11 +11,15 @@
 DELAY_MIN = 131072
 DELAY_MAX = 201195520
 WARM_UP = 32
+VERSION_VALUE = 0x00000102
+CLIP = 4
+CODE_LIMITS = (2047, -2048)
 
 COS = [math.floor(511 * math.cos(2 * math.pi * i / 256) + 0.5) for i in range(256)]
 SIN = [math.floor(511 * math.sin(2 * math.pi * i / 256) + 0.5) for i in range(256)]
 
 ID = 0x0000
+VERSION = 0x0004
 COMMIT = 0x0008
 STATUS = 0x000C
 OWN_CODE = 0x0010
@@ -152,7 +156,7 @@
             self.restart |= data & 0x0FFF0FFF
             return True
         if address == STATUS:
-            self.status &= ~(data & 1)
+            self.status &= ~(data & (1 | CLIP))
             return True
         names = {OWN_CODE: "own_code", FAR_CODE: "far_code", LOOP_A: "loop_a", LOOP_B: "loop_b"}
         if address in names:
@@ -199,6 +203,8 @@
         """Perform one AHB word read, return the data or None for ERROR."""
         if address == ID:
             return 0x50434300 | self.fingers
+        if address == VERSION:
+            return VERSION_VALUE
         if address == STATUS:
             return self.status | 2
         names = {OWN_CODE: "own_code", FAR_CODE: "far_code", LOOP_A: "loop_a", LOOP_B: "loop_b"}
@@ -436,6 +442,11 @@
             res_q = sat(x_q - sum_q, 12)
             res.append((res_i, res_q))
 
+            # A residual at a code limit sets the clip flag after the
+            # sample's writes, so a clear in the same sample loses to it.
+            if res_i in CODE_LIMITS or res_q in CODE_LIMITS:
+                self.status |= CLIP
+
             # correlations
             for finger, co, si, e_i, e_q, p_i, p_q, l_i, l_q in live:
                 z_i = (res_i * co + res_q * si) >> 9
diff -ruN ma/model/test_model.py mb/model/test_model.py
--- ma/model/test_model.py	2026-12-24 22:30:48.356188114 +0000
+++ mb/model/test_model.py	2026-12-24 22:30:48.524471034 +0000
@@ -206,5 +206,28 @@
         self.assertEqual(model.tables[0][0][0], 5)
 
 
+    def test_version_register(self):
+        model = Pcc(8)
+        self.assertEqual(model.read(0x0004), 0x00000102)
+        self.assertFalse(model.write(0x0004, 0))
+        self.assertEqual(model.read(0x0004), 0x00000102)
+
+    def test_clip_flag(self):
+        model = Pcc(4)
+        mod = [(0, 0, 0)] * 6
+        fe = [(2046, -2047), (0, 0), (2047, 0), (0, 0), (0, -2048), (5, 5)]
+        res, _, outcomes = model.run(fe[:2], mod[:2], [])
+        self.assertEqual(model.read(0x000C) & 4, 0)
+        res, _, outcomes = model.run(fe[2:3], mod[2:3], [])
+        self.assertEqual(model.read(0x000C) & 4, 4)
+        self.assertTrue(model.write(0x000C, 4))
+        self.assertEqual(model.read(0x000C) & 4, 0)
+        res, _, outcomes = model.run(fe[4:5], mod[4:5], [(0, 0x000C, 4)])
+        self.assertEqual(outcomes, [True])
+        self.assertEqual(model.read(0x000C) & 4, 4, "a set in the sample of the clear wins")
+        model.write(0x000C, 1)
+        self.assertEqual(model.read(0x000C) & 4, 4, "writing RESYNC alone keeps CLIP")
+
+
 if __name__ == "__main__":
     unittest.main(verbosity=2)
