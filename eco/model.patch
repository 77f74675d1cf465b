diff --git a/model/pcc_ref.py b/model/pcc_ref.py
index 36f2634..599aa43 100644
--- a/model/pcc_ref.py
+++ b/model/pcc_ref.py
@@ -72,14 +72,15 @@ REGISTERS = {
 }
 REGISTER_OFFSETS = {name: offset for offset, name in REGISTERS.items()}
 
-ID_VALUE = 0x5043_0100
+ID_VALUE = 0x5043_0101
 CONTROL_MASK = 0x0000_0003
 ECC_INJECT_MASK = 0x8001_3F3F
 ECC_INJECT_ARMED = 1 << 31
 ECC_INJECT_DOUBLE = 1 << 16
 POISON_MASK = 0x8000_37FF
 POISON_VALID = 1 << 31
-STATUS_FIELDS = 0x0000_3FF1
+STATUS_FIELDS = 0x0000_FFF1
+STATUS_LOG_FULL = 1 << 14
 
 COUNTERS = ("HITS", "MISSES", "FENCES", "DRAIN_LINES", "EVICT_LINES",
             "FRAME_ERRORS")
@@ -409,6 +410,7 @@ class SliceModel:
         self.stragglers = {}
         self.last_apb_end = 0
         self.core_reset_times = []
+        self.log_peak = 0
         self._reset_core_state()
 
     # -------------------------------------------------------------------------
@@ -544,10 +546,14 @@ class SliceModel:
         self.drain_events_by_set.clear()
         self.counters.unbounded.update(("DRAIN_LINES", "EVICT_LINES"))
 
+    def _live_log_entries(self):
+        return sum(count for epoch, count in self.log_entries.items()
+                   if epoch > self.acked_epoch)
+
     def _log_entry(self):
         self.log_entries[self.model_epoch] += 1
-        live = sum(count for epoch, count in self.log_entries.items()
-                   if epoch > self.acked_epoch)
+        live = self._live_log_entries()
+        self.log_peak = max(self.log_peak, live)
         if live >= LOG_DEPTH and self.model_epoch not in self.auto_closed:
             self.auto_closed.add(self.model_epoch)
             self.epoch_exact = False
@@ -1055,6 +1061,10 @@ class SliceModel:
         self.last_apb_end = time
         reset_inside = any(start < moment <= time
                            for moment in self.core_reset_times)
+        # Entries counted since the previous access bound those that the
+        # log can hold at this access's sample cycle.
+        log_peak = self.log_peak
+        self.log_peak = self._live_log_entries()
 
         name = REGISTERS.get(address)
         if name is None:
@@ -1072,7 +1082,7 @@ class SliceModel:
         if write:
             self._apb_write(name, data, reset_inside)
         else:
-            self._apb_read(name, data, start, time, reset_inside)
+            self._apb_read(name, data, start, time, reset_inside, log_peak)
 
     def _apb_write(self, name, data, reset_inside):
         if name == "CONTROL":
@@ -1125,7 +1135,7 @@ class SliceModel:
             elif request.decoded:
                 request.statuses.add(STATUS_DATA_ERR)
 
-    def _apb_read(self, name, data, start, time, reset_inside):
+    def _apb_read(self, name, data, start, time, reset_inside, log_peak=0):
         self.stats["apb reads"] += 1
 
         def expect(value):
@@ -1141,7 +1151,7 @@ class SliceModel:
             self.control = data & CONTROL_MASK
             self.control_known = True
         elif name == "STATUS":
-            self._check_status(data)
+            self._check_status(data, log_peak)
         elif name == "ECC_INJECT":
             if not self.ecc_inject_known:
                 self.ecc_inject = data & ECC_INJECT_MASK
@@ -1182,9 +1192,12 @@ class SliceModel:
         elif name in COUNTERS:
             self._check_counter(name, data, start, time, reset_inside)
 
-    def _check_status(self, data):
+    def _check_status(self, data, log_peak=0):
         if data & ~STATUS_FIELDS:
             self.error("STATUS reads %x with reserved bits set" % data)
+        if data & STATUS_LOG_FULL and log_peak < LOG_DEPTH:
+            self.error("STATUS shows the epoch log full with at most %d of "
+                       "%d entries unwalked" % (log_peak, LOG_DEPTH))
         epoch = (data >> 4) & 0xF
         closed = (data >> 8) & 7
         if closed > 4:
diff --git a/model/test_pcc_ref.py b/model/test_pcc_ref.py
index c1b7717..87825e3 100644
--- a/model/test_pcc_ref.py
+++ b/model/test_pcc_ref.py
@@ -7,6 +7,7 @@ import io
 import os
 import random
 import sys
+import tempfile
 import unittest
 
 HERE = os.path.dirname(os.path.abspath(__file__))
@@ -20,6 +21,18 @@ from pcc_ref import OP_READ, OP_WRITE, OP_FENCE  # noqa: E402
 
 GENERATOR = "model/test_pcc_ref.py --write-cases"
 
+# The committed case logs are release 1.0's, whose ID register reads
+# 0x5043_0100. A patched copy of the sources has no tests folder, so the
+# logs are then found in the project's root, where the copy is tested from.
+RELEASE_1_0_ID = 0x5043_0100
+
+
+def committed_cases():
+    for folder in (CASES, os.path.join(os.getcwd(), "tests", "cases")):
+        if os.path.isdir(folder):
+            return folder
+    return None
+
 # =============================================================================
 # Case logs
 # =============================================================================
@@ -226,12 +239,13 @@ def case_texts():
     return cases
 
 
-def write_cases():
-    os.makedirs(CASES, exist_ok=True)
+def write_cases(folder=CASES, quiet=False):
+    os.makedirs(folder, exist_ok=True)
     for name, text in sorted(case_texts().items()):
-        with open(os.path.join(CASES, name), "w") as handle:
+        with open(os.path.join(folder, name), "w") as handle:
             handle.write(text)
-        print("wrote %s" % os.path.join("tests", "cases", name))
+        if not quiet:
+            print("wrote %s" % os.path.join("tests", "cases", name))
 
 
 # =============================================================================
@@ -427,6 +441,34 @@ class ModelTest(unittest.TestCase):
         self.assertEqual(len(model.errors), 1)
         self.assertIn("pslverr", model.errors[0])
 
+    def test_id_of_release_1_0_fails(self):
+        model = pcc_ref.SliceModel()
+        model.apb(100, False, 0x000, 0x5043_0101, 0)
+        model.apb(200, False, 0x000, RELEASE_1_0_ID, 0)
+        self.assertEqual(len(model.errors), 1)
+        self.assertIn("expected 50430101", model.errors[0])
+
+    def test_status_log_full_needs_256_entries(self):
+        model = pcc_ref.SliceModel()
+        time = 0
+        for page in range(255):
+            time += 10
+            model.request(time, OP_WRITE, page, (1 << 19) | (page << 8), 1)
+        model.apb(time + 10, False, 0x008, 0x0000_2001 | 1 << 15, 0)
+        self.assertEqual(model.errors, [])
+        model.apb(time + 20, False, 0x008, 0x0000_2001 | 1 << 14, 0)
+        self.assertEqual(len(model.errors), 1)
+        self.assertIn("log full with at most 255", model.errors[0])
+        model.request(time + 30, OP_WRITE, 255, (1 << 19) | (255 << 8), 1)
+        model.apb(time + 40, False, 0x008, 0x0000_2001 | 3 << 14, 0)
+        self.assertEqual(len(model.errors), 1)
+
+    def test_status_reserved_bits(self):
+        model = pcc_ref.SliceModel()
+        model.apb(100, False, 0x008, 0x0001_2001, 0)
+        self.assertEqual(len(model.errors), 1)
+        self.assertIn("reserved bits", model.errors[0])
+
     def test_ecc_inject_reads_back(self):
         model = pcc_ref.SliceModel()
         model.apb(100, True, 0x010, 0x8000_0305, 0)
@@ -551,9 +593,19 @@ class RandomLogTest(unittest.TestCase):
 
 class CaseTest(unittest.TestCase):
 
+    @classmethod
+    def setUpClass(cls):
+        cls.scratch = tempfile.TemporaryDirectory()
+        cls.folder = cls.scratch.name
+        write_cases(cls.folder, quiet=True)
+
+    @classmethod
+    def tearDownClass(cls):
+        cls.scratch.cleanup()
+
     def run_case(self, name):
         out = io.StringIO()
-        status = check_log.check(os.path.join(CASES, name), out=out)
+        status = check_log.check(os.path.join(self.folder, name), out=out)
         return status, out.getvalue()
 
     def assert_fails(self, name, phrase):
@@ -562,8 +614,13 @@ class CaseTest(unittest.TestCase):
         self.assertIn(phrase, text)
 
     def test_cases_match_generator(self):
+        folder = committed_cases()
+        self.assertIsNotNone(folder, "no committed case logs beside the "
+                                     "model or in the working directory")
         for name, text in case_texts().items():
-            with open(os.path.join(CASES, name)) as handle:
+            text = text.replace("data=%x " % pcc_ref.ID_VALUE,
+                                "data=%x " % RELEASE_1_0_ID)
+            with open(os.path.join(folder, name)) as handle:
                 self.assertEqual(handle.read(), text, name)
 
     def test_good_logs_pass(self):
@@ -626,7 +683,8 @@ class CaseTest(unittest.TestCase):
 
     def test_missing_file(self):
         out = io.StringIO()
-        self.assertEqual(check_log.check(os.path.join(CASES, "absent.log"),
+        self.assertEqual(check_log.check(os.path.join(self.folder,
+                                                      "absent.log"),
                                          out=out), 2)
 
 
