--- a/model/rlt_model.py
+++ b/model/rlt_model.py
@@ -51,6 +51,22 @@
 COMMAND_DISCARD = 2
 COMMAND_INJECT  = 3
 
+RESULT_NONE    = 0
+RESULT_DONE    = 1
+RESULT_REFUSED = 2
+
+# STATUS fields
+STATUS_CORE_READY      = 1 << 0
+STATUS_CONFIG_VALID    = 1 << 1
+STATUS_COMMIT_PENDING  = 1 << 2
+STATUS_COMMAND_PENDING = 1 << 3
+STATUS_RESULT_SHIFT    = 4
+
+# Phases of one status mirror transfer. In the first two the ring can still
+# take a copy of the holding register when a core reset begins.
+MIRROR_PHASES = ("requested", "seen", "acknowledged", "withdrawn", "waiting")
+MIRROR_COPY_PHASES = ("requested", "seen")
+
 # writable registers, with mask and reset value
 WRITABLE = {REG_IRQ_ENABLE: (0xF, 0),
             REG_MIN_SWEEPS: (0xF, 1),
@@ -92,6 +108,11 @@
 # these also move when a fit runs
 FIT_COUNTERS = {ERR_CORRECTED, ERR_UNCORRECTABLE, FITS_DONE, FITS_FAILED}
 
+# IRQ_STATUS bits 0 to 2 and the counters that they follow, bit 3 is a
+# refused command
+IRQ_COUNTERS = [DISCARD_BUSY, ERR_UNCORRECTABLE, FITS_FAILED]
+IRQ_REFUSED  = 3
+
 # =============================================================================
 # Tables
 # =============================================================================
@@ -365,14 +386,56 @@
 
     def __init__(self, strict=True):
         self.strict = strict
+        self.core_up = True
         self.ring_reset()
-        self.core_reset()
+        self._clear_core()
 
     # -------------------------------------------------------------------------
     # Resets
     # -------------------------------------------------------------------------
 
-    def core_reset(self):
+    def core_reset(self, phase="waiting", executed=None):
+        """A core reset and the initialization after it."""
+        trace = self.core_reset_begin(phase, executed)
+        self.core_reset_end()
+        return trace
+
+    def core_reset_begin(self, phase="waiting", executed=None):
+        """rst_n falls in the given phase of a status mirror transfer.
+
+        executed tells whether the core had finished a command whose result
+        the ring has not yet reported, which the ports cannot show. Returns
+        the levels that irq takes until the core is down. The holding
+        register keeps the values that it was loaded with before the reset,
+        so a copy taken in the first phases holds counts from before it.
+        """
+        if phase not in MIRROR_PHASES:
+            raise ValueError("no mirror phase %r" % phase)
+        trace = [self.irq]
+        if phase in MIRROR_COPY_PHASES:
+            trace.append(self.irq)
+
+        if (self.commit_pending or self.command_in_flight) and executed is None:
+            self._timing("command pending across a core reset")
+        self.rerun = None
+        if (self.commit_pending or self.command_in_flight) and executed is False:
+            self.rerun = self.command_word
+
+        self._clear_core()
+        self.core_up = False
+        self.irq_acked = [0] * len(IRQ_COUNTERS)
+        trace.append(self.irq)
+        return trace
+
+    def core_reset_end(self):
+        """The memory initialization ends, and a command that the core had
+        not finished runs on the cleared core."""
+        self.core_up = True
+        if self.rerun is not None:
+            self._execute(self.rerun)
+            self.rerun = None
+
+    def _clear_core(self):
         self.slots = [Slot() for _ in range(SLOTS)]
         self.channel_open = [False] * CHANNELS
         self.snapshot = None
@@ -391,6 +454,12 @@
         self.command_in_flight = False
         self.corrected_enable = 0
         self.corrected_acked = 0
+        self.irq_acked = [0] * len(IRQ_COUNTERS)
+        self.refused = False
+        self.last_result = RESULT_NONE
+        self.result = RESULT_NONE
+        self.command_word = None
+        self.rerun = None
 
     # -------------------------------------------------------------------------
     # Ring
@@ -398,13 +467,20 @@
 
     def ring_write(self, address, data):
         if address == REG_COMMAND:
+            if not self.core_up:
+                return "CORE_DOWN"
             return self._command(data)
         if address == REG_IRQ_ACK:
+            for bit, index in enumerate(IRQ_COUNTERS):
+                if (data >> bit) & 1:
+                    self.irq_acked[bit] = self._copy(index)
+            if (data >> IRQ_REFUSED) & 1:
+                self.refused = False
             return "OK"
         if address == REG_IRQ_CORRECTED:
             self.corrected_enable = (data >> 1) & 1
             if (data >> 2) & 1:
-                self.corrected_acked = self.counter(ERR_CORRECTED)
+                self.corrected_acked = self._copy(ERR_CORRECTED)
             return "OK"
         if address not in WRITABLE:
             return "BAD_ADDRESS"
@@ -415,21 +491,68 @@
         return "OK"
 
     def ring_read(self, address):
+        """The register value, or "CORE_DOWN" for a counter while the core
+        is in reset or initializing."""
         if address in WRITABLE:
             return self.registers[address]
         if REG_COUNTER <= address < REG_COUNTER + len(COUNTER_NAMES):
+            if not self.core_up:
+                return "CORE_DOWN"
             return self.counter(address - REG_COUNTER)
         if address == REG_ID:
             return 0x524C5401
         if address == REG_IRQ_CORRECTED:
-            pending = self.counter(ERR_CORRECTED) != self.corrected_acked
+            pending = self._copy(ERR_CORRECTED) != self.corrected_acked
             return self.corrected_enable << 1 | pending
+        if address == REG_STATUS:
+            return self.status()
+        if address == REG_IRQ_STATUS:
+            return self.irq_status()
         raise ValueError("register 0x%02X is not modelled for reads" % address)
 
+    def status(self):
+        value = self.last_result << STATUS_RESULT_SHIFT
+        if self.core_up:
+            value |= STATUS_CORE_READY
+            if self.snapshot is not None:
+                value |= STATUS_CONFIG_VALID
+        if self.commit_pending:
+            value |= STATUS_COMMIT_PENDING
+        if self.commit_pending or self.command_in_flight:
+            value |= STATUS_COMMAND_PENDING
+        return value
+
+    # The ring's copies of the counters read 0 while the core is down, and
+    # the acknowledged values are 0 then too.
+    def _copy(self, index):
+        return self.counter(index) if self.core_up else 0
+
+    def irq_status(self):
+        value = int(self.refused) << IRQ_REFUSED
+        for bit, index in enumerate(IRQ_COUNTERS):
+            if self._copy(index) != self.irq_acked[bit]:
+                value |= 1 << bit
+        return value
+
+    @property
+    def irq(self):
+        if self.irq_status() & self.registers[REG_IRQ_ENABLE]:
+            return True
+        return bool(self.corrected_enable) and self._copy(ERR_CORRECTED) != self.corrected_acked
+
     def _command(self, data):
         if self.commit_pending or self.command_in_flight:
             return "BUSY"
+        if data & 0xF not in (COMMAND_COMMIT, COMMAND_DISCARD, COMMAND_INJECT):
+            self.last_result = RESULT_DONE
+            return "OK"
+        self.command_word = data
+        self._execute(data)
+        return "OK"
+
+    def _execute(self, data):
         code = data & 0xF
+        self.result = RESULT_DONE
 
         if code == COMMAND_COMMIT:
             if self._fits_pending():
@@ -441,7 +564,8 @@
             slot = self.slots[(data >> 4) & 0x1F]
             if slot.state == BUSY or slot.clearing:
                 self._timing("discard of a busy slot")
-            if slot.state == FILLING:
+                self.result = RESULT_REFUSED
+            elif slot.state == FILLING:
                 self._clear(slot)
                 slot.clearing = True
                 self._count(SLOTS_DISCARDED)
@@ -457,13 +581,16 @@
             self.injection_channel = None
             self.command_in_flight = True
 
-        return "OK"
-
     def commit_wait(self):
+        if self.commit_pending:
+            self.last_result = self.result
         self.commit_pending = False
 
     def settle(self):
         """A long pause: commands are executed and queued clears written."""
+        if self.command_in_flight:
+            self.last_result = self.result
+            self.refused = self.refused or self.result == RESULT_REFUSED
         self.command_in_flight = False
         for slot in self.slots:
             slot.clearing = False
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -390,6 +390,135 @@
         self.assertEqual(model.ring_read(rlt.REG_IRQ_CORRECTED), 0b11)
 
 
+class MirrorAcrossCoreReset(unittest.TestCase):
+
+    CAUSES = {rlt.DISCARD_BUSY: 3, rlt.ERR_CORRECTED: 2, rlt.ERR_UNCORRECTABLE: 1,
+              rlt.FITS_FAILED: 4}
+
+    def armed_model(self, acknowledge=True):
+        model = committed_model()
+        for index, value in self.CAUSES.items():
+            model.counters[index] = value
+        model.ring_write(rlt.REG_IRQ_ENABLE, 0xF)
+        model.ring_write(rlt.REG_IRQ_CORRECTED, 0b010)
+        if acknowledge:
+            model.ring_write(rlt.REG_IRQ_ACK, 0xF)
+            model.ring_write(rlt.REG_IRQ_CORRECTED, 0b110)
+        return model
+
+    def assert_no_rise(self, levels):
+        for before, after in zip(levels, levels[1:]):
+            self.assertFalse(after and not before, levels)
+
+    def test_irq_never_rises(self):
+        for phase in rlt.MIRROR_PHASES:
+            with self.subTest(phase=phase):
+                model = self.armed_model()
+                self.assertFalse(model.irq)
+                levels = model.core_reset_begin(phase)
+                self.assertEqual(levels, [False] * len(levels))
+                self.assertEqual(model.ring_read(rlt.REG_IRQ_STATUS), 0)
+                self.assertEqual(model.ring_read(rlt.REG_IRQ_CORRECTED), 0b10)
+                model.core_reset_end()
+                self.assertFalse(model.irq)
+                for index in range(len(rlt.COUNTER_NAMES)):
+                    self.assertEqual(model.ring_read(rlt.REG_COUNTER + index), 0)
+
+    def test_pending_causes_fall(self):
+        for phase in rlt.MIRROR_PHASES:
+            with self.subTest(phase=phase):
+                model = self.armed_model(acknowledge=False)
+                self.assertTrue(model.irq)
+                self.assertEqual(model.ring_read(rlt.REG_IRQ_STATUS), 0b0111)
+                levels = model.core_reset(phase)
+                self.assert_no_rise(levels)
+                self.assertFalse(levels[-1])
+                self.assertFalse(model.irq)
+
+    def test_new_cause_after_reset(self):
+        model = self.armed_model()
+        model.core_reset("seen")
+        model.counters[rlt.FITS_FAILED] = 1
+        self.assertEqual(model.ring_read(rlt.REG_IRQ_STATUS), 0b0100)
+        self.assertTrue(model.irq)
+
+    def test_status_across_reset(self):
+        model = self.armed_model()
+        ready = rlt.STATUS_CORE_READY | rlt.STATUS_CONFIG_VALID
+        self.assertEqual(model.ring_read(rlt.REG_STATUS), ready | rlt.RESULT_DONE << 4)
+        model.core_reset_begin("acknowledged")
+        self.assertEqual(model.ring_read(rlt.REG_STATUS), rlt.RESULT_DONE << 4)
+        self.assertEqual(model.ring_read(rlt.REG_COUNTER + rlt.DISCARD_BUSY), "CORE_DOWN")
+        self.assertEqual(model.ring_write(rlt.REG_COMMAND, rlt.COMMAND_COMMIT), "CORE_DOWN")
+        self.assertEqual(model.ring_write(rlt.REG_MAX_ITER, 7), "OK")
+        model.core_reset_end()
+        self.assertEqual(model.ring_read(rlt.REG_STATUS),
+                         rlt.STATUS_CORE_READY | rlt.RESULT_DONE << 4)
+        self.assertEqual(model.sample(0, 0, 0, 10), "discard_reset")
+        self.assertEqual(model.sample(0, 0, 0, 10), "discard_config")
+        model.ring_write(rlt.REG_COMMAND, rlt.COMMAND_COMMIT)
+        model.commit_wait()
+        self.assertEqual(model.ring_read(rlt.REG_STATUS), ready | rlt.RESULT_DONE << 4)
+        self.assertEqual(model.config(rlt.REG_MAX_ITER), 7)
+
+    def test_pending_commit(self):
+        for executed, status in ((True, 0), (False, rlt.STATUS_CONFIG_VALID)):
+            with self.subTest(executed=executed):
+                model = rlt.RltModel()
+                model.ring_write(rlt.REG_COMMAND, rlt.COMMAND_COMMIT)
+                pending = rlt.STATUS_COMMIT_PENDING | rlt.STATUS_COMMAND_PENDING
+                self.assertEqual(model.ring_read(rlt.REG_STATUS) & ~rlt.STATUS_CONFIG_VALID,
+                                 rlt.STATUS_CORE_READY | pending)
+                model.core_reset("withdrawn", executed=executed)
+                model.commit_wait()
+                self.assertEqual(model.ring_read(rlt.REG_STATUS),
+                                 rlt.STATUS_CORE_READY | status | rlt.RESULT_DONE << 4)
+
+    def test_pending_discard_result(self):
+        # The discard before it is refused, so an old result would show.
+        for executed, result in ((True, rlt.RESULT_REFUSED), (False, rlt.RESULT_DONE)):
+            with self.subTest(executed=executed):
+                model = committed_model()
+                model.strict = False
+                for step in range(rlt.BINS):
+                    model.sample(4, step, 0, step)
+                model.ring_write(rlt.REG_COMMAND, rlt.COMMAND_DISCARD | 4 << 4)
+                model.settle()
+                self.assertEqual(model.ring_read(rlt.REG_STATUS) >> 4, rlt.RESULT_REFUSED)
+                model.ring_write(rlt.REG_IRQ_ACK, 0b1000)
+
+                model.ring_write(rlt.REG_COMMAND, rlt.COMMAND_DISCARD | 4 << 4)
+                model.core_reset("requested", executed=executed)
+                self.assertEqual(model.ring_read(rlt.REG_IRQ_STATUS), 0)
+                model.settle()
+                self.assertEqual(model.ring_read(rlt.REG_STATUS) >> 4, result)
+                refused = result == rlt.RESULT_REFUSED
+                self.assertEqual(model.ring_read(rlt.REG_IRQ_STATUS), refused << 3)
+
+        model = committed_model()
+        model.ring_write(rlt.REG_COMMAND, rlt.COMMAND_DISCARD | 4 << 4)
+        model.core_reset("seen", executed=True)
+        model.settle()
+        self.assertEqual(model.ring_read(rlt.REG_STATUS) >> 4, rlt.RESULT_DONE)
+
+    def test_pending_command_is_timing_dependent(self):
+        model = committed_model()
+        model.ring_write(rlt.REG_COMMAND, rlt.COMMAND_INJECT | 5 << 9)
+        with self.assertRaises(rlt.ScenarioError):
+            model.core_reset("waiting")
+        with self.assertRaises(ValueError):
+            committed_model().core_reset("idle")
+
+    def test_ring_reset(self):
+        model = self.armed_model()
+        model.ring_reset()
+        self.assertEqual(model.ring_read(rlt.REG_STATUS),
+                         rlt.STATUS_CORE_READY | rlt.STATUS_CONFIG_VALID)
+        self.assertEqual(model.ring_read(rlt.REG_IRQ_STATUS), 0b0111)
+        self.assertEqual(model.ring_read(rlt.REG_IRQ_ENABLE), 0)
+        self.assertFalse(model.irq)
+
+
 class CaseFiles(unittest.TestCase):
 
     NAMES = ["workload", "iteration_a", "iteration_b", "interleave", "refill", "order",
