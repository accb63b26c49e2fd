diff -ru a/model/psu_arith.py b/model/psu_arith.py
--- a/model/psu_arith.py
+++ b/model/psu_arith.py
@@ -17,6 +17,7 @@
 ENERGY_BITS = 48
 ONE_Q15 = 32767
 ONE_Q17 = 1 << 17
+RANK_CAP_BITS = 2
 
 
 def signed(value, bits):
@@ -298,7 +299,12 @@
     return capacity, energy
 
 
-def select(groups, sigma2):
+# Code 0 of a rank cap leaves every rank open
+def rank_limit(rank_cap):
+    return rank_cap if rank_cap else PORTS
+
+
+def select(groups, sigma2, rank_cap=0):
     sigma2 = effective_noise(sigma2)
     capacity_sum = [0] * PORTS
     energy = [[0] * PORTS for _ in range(PORTS)]
@@ -316,8 +322,9 @@
         assert 0 <= value < (1 << 24), value
         capacity.append(value)
 
+    # Choose within the cap, the lower rank on a tie
     rank = 1
-    for n in range(2, PORTS + 1):
+    for n in range(2, rank_limit(rank_cap) + 1):
         if capacity[n - 1] > capacity[rank - 1]:
             rank = n
 
@@ -329,7 +336,7 @@
 
 # Whole sounding
 
-def sounding(channels, anchors, identity, sigma2, aligned=True):
+def sounding(channels, anchors, identity, sigma2, aligned=True, rank_cap=0):
     groups = []
     for g in range(GROUPS):
         B = group_basis(anchors, g, identity)
@@ -338,7 +345,7 @@
         groups.append((sh, r, Q))
 
     # The selector takes the lane's own Q, and only the write-back is aligned
-    rank, mask, capacity = select(groups, sigma2)
+    rank, mask, capacity = select(groups, sigma2, rank_cap)
     new_anchors = write_back([Q for _, _, Q in groups], aligned)
     return {"rank": rank, "mask": mask, "capacity": capacity, "groups": groups, "anchors": new_anchors}
 
diff -ru a/model/psu_model.py b/model/psu_model.py
--- a/model/psu_model.py
+++ b/model/psu_model.py
@@ -6,10 +6,13 @@
 CONFIGURATION = 1
 RESET = "reset"
 RESET_NOISE_VARIANCE = 0x0001_0000
+RESET_RANK_CAP = 0
+RANK_CAP_LOW_BIT = 33
 
 
-def configuration_beat(sigma2, basis_reset=False):
-    return (sigma2 & 0xFFFF_FFFF) | int(basis_reset) << 32
+def configuration_beat(sigma2, basis_reset=False, rank_cap=0):
+    rank_cap &= (1 << arith.RANK_CAP_BITS) - 1
+    return (sigma2 & 0xFFFF_FFFF) | int(basis_reset) << 32 | rank_cap << RANK_CAP_LOW_BIT
 
 
 def tuser_of(kind, ue):
@@ -22,8 +25,8 @@
     return SOUNDING, ue, [(word, n == length - 1) for n, word in enumerate(beats)]
 
 
-def configuration_packet(ue, sigma2, basis_reset=False, extra_beats=0):
-    beats = [(configuration_beat(sigma2, basis_reset), extra_beats == 0)]
+def configuration_packet(ue, sigma2, basis_reset=False, extra_beats=0, rank_cap=0):
+    beats = [(configuration_beat(sigma2, basis_reset, rank_cap), extra_beats == 0)]
     beats += [(0, n == extra_beats - 1) for n in range(extra_beats)]
     return CONFIGURATION, ue, beats
 
@@ -43,6 +46,7 @@
     # drain before it asserts rst_n
     def reset(self):
         self.noise_variance = [RESET_NOISE_VARIANCE] * arith.UES
+        self.rank_cap = [RESET_RANK_CAP] * arith.UES
         self.valid = [False] * arith.UES
         self.anchors = [None] * arith.UES
         self.state = "idle"
@@ -82,6 +86,7 @@
 
     def configure(self, tdata):
         self.noise_variance[self.ue] = tdata & 0xFFFF_FFFF
+        self.rank_cap[self.ue] = tdata >> RANK_CAP_LOW_BIT & ((1 << arith.RANK_CAP_BITS) - 1)
         if tdata >> 32 & 1:
             self.valid[self.ue] = False
 
@@ -95,12 +100,13 @@
     def complete(self):
         ue = self.ue
         sigma2 = self.noise_variance[ue]
+        rank_cap = self.rank_cap[ue]
         identity = not self.valid[ue]
         self.valid[ue] = True
 
         channels = arith.beats_channels(self.beats)
         self.beats = []
-        result = arith.sounding(channels, self.anchors[ue], identity, sigma2, self.aligned)
+        result = arith.sounding(channels, self.anchors[ue], identity, sigma2, self.aligned, rank_cap)
         self.anchors[ue] = result["anchors"]
         self.results.append(result)
         self.records.append(arith.record_beats(ue, result["rank"], result["mask"], False, identity, result["capacity"]))
