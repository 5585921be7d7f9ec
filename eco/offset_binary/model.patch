diff -ruN a/model/barberry.py b/model/barberry.py
--- a/model/barberry.py
+++ b/model/barberry.py
@@ -274,8 +274,10 @@
     return valid, re, im
 
 
-def dac_samples(tx_mode, bb_period, nco_freq, pulses, end, late=None):
-    """DAC words of cycles 0 to end-1 as a numpy array of signed integers."""
+def dac_samples(tx_mode, bb_period, nco_freq, pulses, end, late=None, offset_binary=False):
+    """DAC words of cycles 0 to end-1 as a numpy array of signed integers.
+
+    offset_binary is CTRL bit 1 (OFFSET_BINARY), which inverts bit 15 of every word."""
     cfg = decode_tx_mode(tx_mode)
     timer = Timer(bb_period, pulses)
     periods = baseband(cfg, timer, end, late)
@@ -284,7 +286,11 @@
     hb_valid, hb_re, hb_im = hb_interp.run(bb, hb, ul_valid, ul_re, ul_im, realign, active)
     period = np.full(end, bb_period, dtype=np.int64)
     freq = np.full(end, nco_freq, dtype=np.uint64)
-    return upconv.run(hb_valid, hb_re, hb_im, realign, active, period, freq)
+    words = upconv.run(hb_valid, hb_re, hb_im, realign, active, period, freq, offset_binary=offset_binary)
+    if offset_binary:
+        # the timer was idle before cycle 0, so its word is the idle code as well
+        words[0] = -32768
+    return words
 
 
 def sync_to_upconv(bb_period):
diff -ruN a/model/gen_vectors.py b/model/gen_vectors.py
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -156,12 +156,13 @@
     timer = model.Timer(bb, run["pulses"])
     first = timer.starts[0][0] + model.first_cycle(bb)
     end = first + run["window"] * run["windows"]
-    dac = model.dac_samples(run["tx_mode"], bb, nco, run["pulses"], end, late)
+    offset_binary = run.get("offset_binary", False)
+    dac = model.dac_samples(run["tx_mode"], bb, nco, run["pulses"], end, late, offset_binary)
 
     samples = 512
     lead = dac[:first - LEAD_SAMPLES]
-    if lead.any():
-        raise SystemExit("%s: DAC not 0 before cycle %d" % (name, first))
+    if (lead != (-32768 if offset_binary else 0)).any():
+        raise SystemExit("%s: DAC not idle before cycle %d" % (name, first))
     crcs = [model.crc32_samples(dac[first + j * run["window"]:first + (j + 1) * run["window"]])
             for j in range(run["windows"])]
     window = dac[first - LEAD_SAMPLES:first - LEAD_SAMPLES + samples]
diff -ruN a/model/upconv.py b/model/upconv.py
--- a/model/upconv.py
+++ b/model/upconv.py
@@ -158,11 +158,15 @@
     return window
 
 
-def run(hb_valid, hb_re, hb_im, realign, tx_active, bb_period, nco_freq, order=CIC_ORDER, reset=None):
+def run(hb_valid, hb_re, hb_im, realign, tx_active, bb_period, nco_freq, order=CIC_ORDER, reset=None,
+        offset_binary=None):
     """Cycle model. Inputs are per-cycle arrays; returns dac_data per cycle (signed).
 
     reset[t] set means rst_n low through the edge that ends cycle t: it acts as a
     clear and also returns the decoded BB_PERIOD setting to its reset value.
+    offset_binary (CTRL bit 1, one value or per cycle) inverts bit 15 of the
+    word that the DAC register loads, the zeros of a clear included; the word
+    then reads as signed, so 0 becomes -32768. A reset still clears it to 0.
     """
     cycles = len(hb_valid)
     clear = np.asarray(realign, dtype=bool) | ~np.asarray(tx_active, dtype=bool)
@@ -199,6 +203,11 @@
     load_zero = last_clear >= last_arrive
     dac = np.zeros(cycles, dtype=np.int64)
     dac[1:] = np.where(load_zero[:-1], 0, value[:-1])
+    if offset_binary is not None:
+        invert = np.broadcast_to(np.asarray(offset_binary, dtype=bool), (cycles,))
+        dac[1:] = np.where(invert[:-1], dac[1:] ^ -32768, dac[1:])
+        if reset is not None:
+            dac[1:][np.asarray(reset[:-1], dtype=bool)] = 0
     return dac
 
 
