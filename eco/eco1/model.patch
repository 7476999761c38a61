diff -ruN a/model/inr_model.py b/model/inr_model.py
--- a/model/inr_model.py	2026-12-27 20:05:43.100670393 +0000
+++ b/model/inr_model.py	2026-12-27 20:12:12.577118404 +0000
@@ -18,7 +18,9 @@
 QUEUED = 2
 DRAINING = 3
 
-ID_VALUE = 0x494E5201
+# ID of each revision (revision 2 adds TX_STALLS)
+ID_VALUES = {1: 0x494E5201, 2: 0x494E5202}
+ID_VALUE = ID_VALUES[2]
 
 ADDR_ID = 0x000
 ADDR_STATUS = 0x004
@@ -28,6 +30,7 @@
 ADDR_RULE_ERRS = 0x018
 ADDR_DRAINS = 0x01C
 ADDR_WAIT_CYCLES = 0x020
+ADDR_TX_STALLS = 0x024
 ADDR_WIN_PAGE = 0x030
 ADDR_CTX_TARGET = 0x100
 ADDR_CTX_STATUS = 0x140
@@ -40,6 +43,11 @@
     ADDR_DRAINS: "drains",
 }
 
+# how the transmit port takes beats
+TX_READY = "ready"
+TX_RANDOM = "random"
+TX_SCRIPTED = "scripted"
+
 
 def header(context: int, start_row: int, fmt: int, count: int) -> int:
     if not 0 <= context < CONTEXTS:
@@ -133,6 +141,12 @@
       state. Compare those after drain_until_idle().
     - STATUS reads None while a drain is pending, otherwise 0 (the sweep and
       restore take no time here). WAIT_CYCLES counts cycles, so it reads None.
+    - TX_STALLS (revision 2) counts cycles too, so it follows the transmit
+      mode. With tx_tready always high a beat adds nothing, and with a stall
+      script each beat adds the cycles that the script gave it, kept in
+      tx_stall_cycles beside tx_beats. Under random back-pressure the count
+      reads None until a write sets it to 0, and it reads None while a drain
+      is pending.
     - Header checks use the target at the header, and completion uses the
       target at the verdict.
     - A reset discards pending drains and the packet being received. A drain
@@ -142,13 +156,29 @@
       CTX_STATUS until it opens again or the core is reset.
     """
 
-    def __init__(self, lanes: int = 8):
+    def __init__(self, lanes: int = 8, revision: int = 2):
         if lanes not in (4, 8):
             raise ValueError("LANES must be 4 or 8")
+        if revision not in ID_VALUES:
+            raise ValueError("unknown revision")
         self.lanes = lanes
+        self.revision = revision
+        self.id_value = ID_VALUES[revision]
         self.tx_beats = []
+        self.tx_stall_cycles = []
+        self.transmit(TX_READY)
         self.reset()
 
+    def transmit(self, mode: str, script=None) -> None:
+        """Sets how the transmit port takes the beats of later drains. With TX_SCRIPTED, script() gives the
+        stall cycles of each beat in turn."""
+        if mode not in (TX_READY, TX_RANDOM, TX_SCRIPTED):
+            raise ValueError("unknown transmit mode")
+        if (mode == TX_SCRIPTED) != (script is not None):
+            raise ValueError("a stall script goes with TX_SCRIPTED only")
+        self.tx_mode = mode
+        self.tx_script = script
+
     def reset(self):
         self.buffer = [[0] * ELEMENTS for _ in range(ROWS)]
         self.contexts = [Context() for _ in range(CONTEXTS)]
@@ -159,6 +189,7 @@
         self.rule_errors = 0
         self.drains = 0
         self.window_page = 0
+        self.tx_stalls = 0
         self.packet = None
 
     # registers
@@ -169,13 +200,15 @@
             setattr(self, COUNTER_NAMES[addr], 0)
         elif addr == ADDR_WIN_PAGE:
             self.window_page = data & 0x3
+        elif addr == ADDR_TX_STALLS and self.revision >= 2:
+            self.tx_stalls = 0
         elif ADDR_CTX_TARGET <= addr < ADDR_CTX_TARGET + 4 * CONTEXTS:
             self.targets[(addr - ADDR_CTX_TARGET) >> 2] = data & 0xFF
 
     def read_reg(self, addr: int):
         addr &= 0xFFC
         if addr == ADDR_ID:
-            return ID_VALUE
+            return self.id_value
         if addr == ADDR_STATUS:
             return None if self.drain_queue else 0
         if addr == ADDR_PARAM:
@@ -184,6 +217,8 @@
             return getattr(self, COUNTER_NAMES[addr])
         if addr == ADDR_WAIT_CYCLES:
             return None
+        if addr == ADDR_TX_STALLS and self.revision >= 2:
+            return None if self.drain_queue else self.tx_stalls
         if addr == ADDR_WIN_PAGE:
             return self.window_page
         if ADDR_CTX_TARGET <= addr < ADDR_CTX_TARGET + 4 * CONTEXTS:
@@ -329,5 +364,14 @@
             self.buffer[row] = [0] * ELEMENTS
         for index, data in enumerate(beats):
             self.tx_beats.append((data, index == len(beats) - 1))
+            self._count_stalls()
         entry.state = IDLE
         self.drains = (self.drains + 1) & 0xFFFFFFFF
+
+    def _count_stalls(self):
+        cycles = self.tx_script() if self.tx_mode == TX_SCRIPTED else 0
+        self.tx_stall_cycles.append(cycles)
+        if self.tx_mode == TX_RANDOM:
+            self.tx_stalls = None
+        elif self.tx_stalls is not None:
+            self.tx_stalls = (self.tx_stalls + cycles) & 0xFFFFFFFF
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-27 20:05:43.100765590 +0000
+++ b/model/test_model.py	2026-12-27 20:07:58.389649362 +0000
@@ -8,7 +8,7 @@
 
 from fp import CANONICAL_NAN, bf16_round, bf16_widen, flush, fp32_add
 from inr_model import (
-    BF16, FP32, IDLE, OPEN, QUEUED, KEEP_ALL, Slice,
+    BF16, FP32, IDLE, OPEN, QUEUED, KEEP_ALL, TX_RANDOM, TX_READY, TX_SCRIPTED, Slice,
     bf16_beat, bf16_payload, fp32_beat, fp32_payload, header,
 )
 
@@ -529,8 +529,8 @@
 
 def test_registers():
     model = make_slice({})
-    assert model.read_reg(0x000) == 0x494E5201
-    assert model.read_reg(0x003) == 0x494E5201
+    assert model.read_reg(0x000) == 0x494E5202
+    assert model.read_reg(0x003) == 0x494E5202
     assert model.read_reg(0x008) == 8
     assert Slice(4).read_reg(0x008) == 4
     with pytest.raises(ValueError):
@@ -542,8 +542,9 @@
 
     model.write_reg(0x000, 5)
     model.write_reg(0x140, 0xFFFFFFFF)
-    model.write_reg(0x024, 1)
-    assert model.read_reg(0x000) == 0x494E5201 and model.read_reg(0x140) == 0
+    model.write_reg(0x028, 1)
+    assert model.read_reg(0x000) == 0x494E5202 and model.read_reg(0x140) == 0
+    assert model.read_reg(0x028) == 0
 
     model.write_reg(0x13E, 0x1FF)
     assert model.read_reg(0x13C) == 0xFF
@@ -557,6 +558,68 @@
     assert model.read_reg(0xFFF) == 0x0BADF00D
 
 
+def test_revision_1_registers():
+    model = Slice(8, revision=1)
+    assert model.read_reg(0x000) == 0x494E5201
+    model.transmit(TX_SCRIPTED, lambda: 3)
+    model.write_reg(0x100 + 4 * 2, 1)
+    send(model, header(2, 0, BF16, 1), bf16_payload([[0x3F80] * 8]))
+    model.drain_until_idle()
+    model.write_reg(0x024, 5)
+    assert model.read_reg(0x024) == 0
+    with pytest.raises(ValueError):
+        Slice(8, revision=3)
+
+
+def test_tx_stalls():
+    model = make_slice({0: 1, 1: 2})
+    assert model.read_reg(0x024) == 0
+
+    # tx_tready always high: no stall
+    send(model, header(0, 10, FP32, 1), fp32_payload([[ONE] * 8]))
+    model.drain_until_idle()
+    assert len(model.tx_beats) == 3 and model.read_reg(0x024) == 0
+
+    # scripted stalls add up over every beat, header included
+    script = iter([1, 0, 7, 2, 2, 5, 0, 3])
+    model.transmit(TX_SCRIPTED, lambda: next(script))
+    send(model, header(0, 10, FP32, 1), fp32_payload([[ONE] * 8]))
+    assert model.read_reg(0x024) is None
+    model.drain_until_idle()
+    assert model.read_reg(0x024) == 8
+    send(model, header(1, 20, BF16, 3), bf16_payload([[0x3F80] * 8] * 3))
+    send(model, header(1, 20, BF16, 3), bf16_payload([[0x3F80] * 8] * 3))
+    model.drain_until_idle()
+    assert model.read_reg(0x024) == 8 + 2 + 2 + 5 + 0
+    assert model.tx_stall_cycles == [0, 0, 0, 1, 0, 7, 2, 2, 5, 0]
+
+    # any write sets it to 0, and it wraps at 32 bits
+    model.write_reg(0x024, 0xFFFFFFFF)
+    assert model.read_reg(0x024) == 0
+    model.tx_stalls = 0xFFFFFFFE
+    model.transmit(TX_SCRIPTED, lambda: 1)
+    send(model, header(0, 10, FP32, 1), fp32_payload([[ONE] * 8]))
+    model.drain_until_idle()
+    assert model.read_reg(0x024) == 1
+
+    # random back-pressure leaves it unknown until a write; a reset clears it
+    model.transmit(TX_RANDOM)
+    send(model, header(0, 10, FP32, 1), fp32_payload([[ONE] * 8]))
+    model.drain_until_idle()
+    assert model.read_reg(0x024) is None
+    model.write_reg(0x024, 0)
+    assert model.read_reg(0x024) == 0
+    send(model, header(0, 10, FP32, 1), fp32_payload([[ONE] * 8]))
+    model.drain_until_idle()
+    model.reset()
+    assert model.read_reg(0x024) == 0
+    model.transmit(TX_READY)
+    with pytest.raises(ValueError):
+        model.transmit(TX_READY, lambda: 1)
+    with pytest.raises(ValueError):
+        model.transmit(TX_SCRIPTED)
+
+
 def test_counters():
     model = make_slice({0: 1, 1: 3})
     send(model, header(1, 0, FP32, 1), fp32_payload([[ONE] * 8]))
