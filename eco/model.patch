diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -106,3 +106,13 @@
 
 A round in manual mode uses the manual value, and the automatic rule for the next round starts
 from that value. EXPONENT<s> reads the manual value from the first round that uses it.
+
+Round peak (ECO 1)
+------------------
+
+In the ECO 1 build, PEAK<s> (0x050 + 4s) reads the peak of the sector's last round, the same peak
+that the exponent rule uses, with bit 16 set when that round had a saturation event. It is kept in
+manual and automatic mode, reads 0 after ``reset()`` until a round has run, and a write to it is
+refused like a write to EXPONENT<s>. Because the model runs whole rounds, a read between two calls
+of ``run_round`` returns the round just run, which is the value the block holds from the start of
+that round's readout.
diff -ruN a/model/topsail_ulc_model.py b/model/topsail_ulc_model.py
--- a/model/topsail_ulc_model.py
+++ b/model/topsail_ulc_model.py
@@ -271,6 +271,8 @@
     def __init__(self):
         self.exponent = 0
         self.saturation_count = 0
+        self.last_peak = 0
+        self.last_saturated = False
 
     def next_exponent(self, exponent, peak, saturated):
         if saturated or peak >= PEAK_RISE:
@@ -306,8 +308,14 @@
                 peak = max(peak, abs(written[0]), abs(written[1]))
 
         self.exponent = self.next_exponent(exponent, peak, saturations > 0)
+        self.last_peak = peak
+        self.last_saturated = saturations > 0
         return SectorRound(exponent, sums, peak, saturations)
 
+    def peak_word(self):
+        """PEAK<s> of the ECO 1 build: the last round's peak, bit 16 its saturation."""
+        return self.last_peak | int(self.last_saturated) << 16
+
 
 # registers
 
@@ -434,6 +442,8 @@
             sector = (address - 0x048) // 4
             manual = registers.manual_exponent(sector)
             return self.sectors[sector].exponent if manual is None else manual, True
+        if 0x050 <= address < 0x058:
+            return self.sectors[(address - 0x050) // 4].peak_word(), True
         if 0x100 <= address < 0x120:
             return mask_word(registers.force_on, (address - 0x100) // 8, (address >> 2) & 1), True
         if 0x180 <= address < 0x1A0:
