--- a/model/rx_pair.py
+++ b/model/rx_pair.py
@@ -10,6 +10,10 @@
 WINDOW_SHORTEST = 8
 WINDOW_LONGEST = 16
 MSE_LIMIT = 0xFFFF
+LOCK_BLOCK = 1024
+LOCK_SIGNAL_LEVEL = 128
+LOCK_SIGNAL_SYMBOLS = 256
+RESTART_HOLD_BLOCKS = 32
 
 
 class PairRegisters:
@@ -220,6 +224,38 @@
             self.count = 0
 
 
+class LockCheck:
+    """False-lock check over blocks of ready symbols, and the restart hold after it."""
+
+    def __init__(self):
+        self.count = 0
+        self.repeating = True
+        self.signal = 0
+        self.hold_blocks = 0
+
+    def holding(self):
+        return self.hold_blocks > 0
+
+    def symbol(self, repeat, early, enabled):
+        """Counts one ready symbol; True when the FFE and DFE restart at its update."""
+        self.repeating = self.repeating and repeat
+        if abs(early) >= LOCK_SIGNAL_LEVEL:
+            self.signal += 1
+        self.count += 1
+        if self.count < LOCK_BLOCK:
+            return False
+        restart = False
+        if self.hold_blocks:
+            self.hold_blocks -= 1
+        elif enabled and self.repeating and self.signal >= LOCK_SIGNAL_SYMBOLS:
+            restart = True
+            self.hold_blocks = RESTART_HOLD_BLOCKS
+        self.count = 0
+        self.repeating = True
+        self.signal = 0
+        return restart
+
+
 class PairControl:
     def __init__(self, registers):
         self.registers = registers
@@ -284,6 +320,7 @@
         self.finals = list(zeros)
         self.outputs = (0, 0, 0, 0, 0)
         self.quality = SignalQuality()
+        self.lock = LockCheck()
         self.quality_write = None
         self.square_added = None
 
@@ -400,7 +437,11 @@
         error = self.errors[slot]
         gradient = error << 4
         scale = self.scale
-        if control.enabled(0):
+        held = self.lock.holding()
+        repeat = self.decisions[slot] == self.decisions[(symbol - 2) % HISTORY]
+        early = self.samples[(2 * symbol) % (2 * HISTORY)]
+        restart = self.lock.symbol(repeat, early, control.enabled(0) and control.enabled(4))
+        if control.enabled(0) and not held:
             self.ffe.update(self.window(symbol), scale(gradient, control.shift(0)), control.held(symbol))
         if control.enabled(1):
             self.echo.update(EchoCanceller.addresses(self.own_history[slot]), error, control.shift(1))
@@ -409,5 +450,10 @@
             self.next.update(histories, scale(gradient, control.shift(2)))
         if control.enabled(3) and self.far_valid[slot]:
             self.far_echo.update(self.far_history[slot], scale(gradient, control.shift_far_echo()))
-        if control.enabled(4):
+        if control.enabled(4) and not held:
             self.dfe.update(self.decisions, symbol, scale(gradient, control.shift(3)))
+
+        # the reset taps replace this symbol's FFE and DFE updates
+        if restart:
+            self.ffe = self.ffe_class(self.taps, self.main)
+            self.dfe.coefficients = {lag: 0 for lag in DfeViterbi.LAGS}
