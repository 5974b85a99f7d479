--- a/model/cep_model.py
+++ b/model/cep_model.py
@@ -24,7 +24,7 @@
 
 # Block code and revision of the ID register
 BLOCK_CODE = 0x434550
-REVISION = 0x02
+REVISION = 0x03
 ID_VALUE = BLOCK_CODE << 8 | REVISION
 
 # Control and status bits
@@ -32,7 +32,7 @@
 BIST_START = 1 << 1
 COUNTER_CLEAR = 1 << 2
 BUSY = 1 << 0
-CLEARING = 1 << 1
+STALLED = 1 << 1
 BIST_RUN = 1 << 2
 BIST_DONE = 1 << 3
 BIST_PASS = 1 << 4
@@ -185,6 +185,7 @@
         self.unwrapped_now = 0
         self.may_hold = False
         self.bist_done = False
+        self.stalled = False
         self.clear_rows()
 
     def clear_rows(self):
@@ -241,6 +242,7 @@
             self.enable = enable
             if value & COUNTER_CLEAR:
                 self.counters = Counters()
+                self.stalled = False
             if value & BIST_START:
                 self.run_bist()
             return OKAY
@@ -283,6 +285,8 @@
 
     def status(self, busy=False):
         value = BUSY if busy else 0
+        if self.stalled:
+            value |= STALLED
         if self.bist_done:
             value |= BIST_DONE | BIST_PASS
         if self.time_valid:
@@ -292,6 +296,15 @@
     def now_range(self):
         return (self.now + self.tick_low) & MASK32, (self.now + self.tick_high) & MASK32
 
+    def refuse(self):
+        """Note a beat that the port refused.
+
+        Only a refusal with matching enabled sets STALLED. A case that can't tell whether a beat
+        was refused sets stalled to None, and STATUS then reads as if the flag were clear.
+        """
+        if self.enable:
+            self.stalled = True
+
     def run_bist(self):
         self.clear_rows()
         self.bist_done = True
--- a/model/test_cep_model.py
+++ b/model/test_cep_model.py
@@ -249,7 +249,31 @@
 
     def test_id(self):
         model = m.Engine()
-        self.assertEqual(model.read(m.ID), (0x43455002, 0x43455002, m.OKAY))
+        self.assertEqual(model.read(m.ID), (0x43455003, 0x43455003, m.OKAY))
+
+    def test_stalled_needs_enable(self):
+        model = m.Engine()
+        model.refuse()
+        self.assertEqual(model.read(m.STATUS)[0], 0)
+        model.write(m.CTRL, m.ENABLE)
+        model.refuse()
+        self.assertEqual(model.read(m.STATUS)[0], m.STALLED)
+
+    def test_stalled_clears(self):
+        model = engine()
+        model.refuse()
+        model.write(m.CTRL, m.ENABLE | m.COUNTER_CLEAR)
+        self.assertEqual(model.read(m.STATUS)[0], 0)
+        model.refuse()
+        model.core_reset()
+        self.assertEqual(model.read(m.STATUS)[0], 0)
+
+    def test_stalled_kept_by_config_reset(self):
+        model = engine()
+        model.refuse()
+        model.config_reset()
+        self.assertEqual(model.read(m.STATUS)[0], m.STALLED)
+        self.assertEqual(model.read(m.CTRL)[0], 0)
 
     def test_unmapped(self):
         model = m.Engine()
