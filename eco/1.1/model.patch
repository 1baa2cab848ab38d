--- a/model/rlt_model.py
+++ b/model/rlt_model.py
@@ -37,6 +37,7 @@
 REG_IRQ_STATUS     = 0x04
 REG_IRQ_ENABLE     = 0x05
 REG_IRQ_ACK        = 0x06
+REG_IRQ_CORRECTED  = 0x07
 REG_MIN_SWEEPS     = 0x10
 REG_MAX_ITER       = 0x11
 REG_CONV_THRESHOLD = 0x12
@@ -382,11 +383,14 @@
         self.injection_channel = None
         self.partner_errors = 0
         self.fit_log = []
+        self.corrected_acked = 0
 
     def ring_reset(self):
         self.registers = {address: reset for address, (_, reset) in WRITABLE.items()}
         self.commit_pending = False
         self.command_in_flight = False
+        self.corrected_enable = 0
+        self.corrected_acked = 0
 
     # -------------------------------------------------------------------------
     # Ring
@@ -397,6 +401,11 @@
             return self._command(data)
         if address == REG_IRQ_ACK:
             return "OK"
+        if address == REG_IRQ_CORRECTED:
+            self.corrected_enable = (data >> 1) & 1
+            if (data >> 2) & 1:
+                self.corrected_acked = self.counter(ERR_CORRECTED)
+            return "OK"
         if address not in WRITABLE:
             return "BAD_ADDRESS"
         if is_configuration(address) and self.commit_pending:
@@ -412,6 +421,9 @@
             return self.counter(address - REG_COUNTER)
         if address == REG_ID:
             return 0x524C5401
+        if address == REG_IRQ_CORRECTED:
+            pending = self.counter(ERR_CORRECTED) != self.corrected_acked
+            return self.corrected_enable << 1 | pending
         raise ValueError("register 0x%02X is not modelled for reads" % address)
 
     def _command(self, data):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -12,7 +12,7 @@
 sys.path.insert(0, HERE)
 import rlt_model as rlt
 
-CASES = os.path.join(os.path.dirname(HERE), "tests", "cases")
+CASES = os.environ.get("RLT_CASES", os.path.join(os.path.dirname(HERE), "tests", "cases"))
 DEFAULT_MEANS = [(4 + 8 * k) * 1024 for k in range(rlt.COMPONENTS)]
 DEFAULT_NOMINAL = [(8 + 8 * k) * 4 for k in range(rlt.VALLEYS)]
 
@@ -324,6 +324,72 @@
         self.assertEqual(rlt.decode_entry(model.table[0])["damaged"], 0)
 
 
+class CorrectedInterrupt(unittest.TestCase):
+
+    def correct(self, model, step):
+        # The bin word takes one flipped bit, which the update of its step
+        # corrects and counts.
+        model.slots[0].words[step] ^= 1 << 5
+        self.assertEqual(model.sample(0, step, 0, 100 * step), "accepted")
+
+    def test_pending_enable_acknowledge(self):
+        model = committed_model()
+        model.sample(0, 0, 0, 0)
+        self.assertEqual(model.ring_read(rlt.REG_IRQ_CORRECTED), 0)
+        self.correct(model, 1)
+        self.assertEqual(model.ring_read(rlt.REG_IRQ_CORRECTED), 0b01)
+        self.assertEqual(model.ring_write(rlt.REG_IRQ_CORRECTED, 0b010), "OK")
+        self.assertEqual(model.ring_read(rlt.REG_IRQ_CORRECTED), 0b11)
+        self.assertEqual(model.ring_write(rlt.REG_IRQ_CORRECTED, 0b110), "OK")
+        self.assertEqual(model.ring_read(rlt.REG_IRQ_CORRECTED), 0b10)
+        self.correct(model, 2)
+        self.assertEqual(model.ring_read(rlt.REG_IRQ_CORRECTED), 0b11)
+
+        # other bits ignored, bit 1 cleared, no acknowledge
+        self.assertEqual(model.ring_write(rlt.REG_IRQ_CORRECTED, 0xFFFFFFF9), "OK")
+        self.assertEqual(model.ring_read(rlt.REG_IRQ_CORRECTED), 0b01)
+        self.assertEqual(model.counter(rlt.ERR_CORRECTED), 2)
+        self.assertEqual(model.ring_write(0x08, 0b110), "BAD_ADDRESS")
+
+    def test_ring_reset(self):
+        model = committed_model()
+        model.sample(0, 0, 0, 0)
+        self.correct(model, 1)
+        model.ring_write(rlt.REG_IRQ_CORRECTED, 0b110)
+        self.assertEqual(model.ring_read(rlt.REG_IRQ_CORRECTED), 0b10)
+        model.ring_reset()
+        self.assertEqual(model.ring_read(rlt.REG_IRQ_CORRECTED), 0b01)
+
+    def test_core_reset(self):
+        model = committed_model()
+        model.sample(0, 0, 0, 0)
+        self.correct(model, 1)
+        model.ring_write(rlt.REG_IRQ_CORRECTED, 0b110)
+        model.core_reset()
+        self.assertEqual(model.counter(rlt.ERR_CORRECTED), 0)
+        self.assertEqual(model.ring_read(rlt.REG_IRQ_CORRECTED), 0b10)
+
+    def test_saturation(self):
+        model = committed_model()
+        model.sample(0, 0, 0, 0)
+        model.counters[rlt.ERR_CORRECTED] = rlt.COUNTER_MAX - 1
+        self.correct(model, 1)
+        self.assertEqual(model.ring_read(rlt.REG_IRQ_CORRECTED), 0b01)
+        model.ring_write(rlt.REG_IRQ_CORRECTED, 0b110)
+        self.correct(model, 2)
+        self.assertEqual(model.counter(rlt.ERR_CORRECTED), rlt.COUNTER_MAX)
+        self.assertEqual(model.ring_read(rlt.REG_IRQ_CORRECTED), 0b10)
+
+        # seen again only after a core reset
+        model.core_reset()
+        model.ring_write(rlt.REG_COMMAND, rlt.COMMAND_COMMIT)
+        model.commit_wait()
+        model.sample(0, 0, 0, 0)
+        model.sample(0, 0, 0, 0)
+        self.correct(model, 1)
+        self.assertEqual(model.ring_read(rlt.REG_IRQ_CORRECTED), 0b11)
+
+
 class CaseFiles(unittest.TestCase):
 
     NAMES = ["workload", "iteration_a", "iteration_b", "interleave", "refill", "order",
