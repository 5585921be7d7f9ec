diff -ruN a/tests/units/spi_regs/tb_spi_regs.sv b/tests/units/spi_regs/tb_spi_regs.sv
--- a/tests/units/spi_regs/tb_spi_regs.sv
+++ b/tests/units/spi_regs/tb_spi_regs.sv
@@ -21,6 +21,7 @@
   logic        st_aligned = 1'b0;
   logic        tx_active = 1'b0;
   logic        cfg_tx_en;
+  logic        cfg_offset_binary;
   logic        cfg_mode_b;
   logic [2:0]  cfg_occ;
   logic [1:0]  cfg_msc_qam;
@@ -52,6 +53,7 @@
     .st_aligned       (st_aligned),
     .tx_active        (tx_active),
     .cfg_tx_en        (cfg_tx_en),
+    .cfg_offset_binary(cfg_offset_binary),
     .cfg_mode_b       (cfg_mode_b),
     .cfg_occ          (cfg_occ),
     .cfg_msc_qam      (cfg_msc_qam),
@@ -218,6 +220,16 @@
     cfg_last = {cfg_prot, cfg_sdc_qam, cfg_msc_qam, cfg_occ, cfg_mode_b};
   end
 
+  // edges at which cfg_tx_en or cfg_offset_binary change
+  logic [1:0] ctrl_last = 2'b00;
+  logic       watch_ctrl = 1'b0;
+  int         ctrl_changes = 0;
+
+  always @(negedge clk) begin
+    if (watch_ctrl && {cfg_offset_binary, cfg_tx_en} !== ctrl_last) ctrl_changes++;
+    ctrl_last = {cfg_offset_binary, cfg_tx_en};
+  end
+
   int restart_pulses = 0;
   always @(posedge clk) begin
     if (cfg_restart === 1'b1) restart_pulses++;
@@ -234,7 +246,8 @@
     spi_cs_n = 1'b1;
     #100.0;
     check(spi_miso === 1'b0, "miso low in reset");
-    check(cfg_tx_en === 1'b0 && cfg_bb_period === 11'd1800 && cfg_nco_freq === 32'd0, "cfg reset values");
+    check(cfg_tx_en === 1'b0 && cfg_offset_binary === 1'b0 && cfg_bb_period === 11'd1800 && cfg_nco_freq === 32'd0,
+          "cfg reset values");
     check(cfg_mode_b === 1'b0 && cfg_occ === 3'd3 && cfg_msc_qam === 2'd2 && cfg_sdc_qam === 1'b1 && cfg_prot === 2'd0,
           "active TX_MODE reset value");
     check(irq === 1'b0 && cfg_restart === 1'b0, "irq and restart low in reset");
@@ -261,8 +274,8 @@
 
     // writable fields
     spi_write(7'h01, 32'hffff_ffff);
-    expect_read(7'h01, 32'h1, "CTRL mask");
-    check(cfg_tx_en === 1'b1, "cfg_tx_en");
+    expect_read(7'h01, 32'h3, "CTRL mask");
+    check(cfg_tx_en === 1'b1 && cfg_offset_binary === 1'b1, "cfg_tx_en and cfg_offset_binary");
     spi_write(7'h02, 32'hffff_ffff);
     expect_read(7'h02, 32'h1ff, "TX_MODE mask");
     spi_write(7'h08, 32'hffff_ffff);
@@ -278,9 +291,23 @@
     spi_write(7'h09, 32'h1234_5678);
     spi_write(7'h7f, 32'h1234_5678);
     expect_read(7'h04, 32'hdead_beef, "unknown writes ignored, NCO_FREQ");
-    expect_read(7'h01, 32'h1, "unknown writes ignored, CTRL");
+    expect_read(7'h01, 32'h3, "unknown writes ignored, CTRL");
     expect_read(7'h03, 32'h020, "unknown writes ignored, BB_PERIOD");
 
+    // OFFSET_BINARY on its own bit, applied in the cycle that applies TX_EN
+    spi_write(7'h01, 32'h2);
+    expect_read(7'h01, 32'h2, "CTRL OFFSET_BINARY alone");
+    check(cfg_tx_en === 1'b0 && cfg_offset_binary === 1'b1, "OFFSET_BINARY alone on cfg_offset_binary");
+    spi_write(7'h01, 32'h5);
+    expect_read(7'h01, 32'h1, "CTRL bit 2 ignored");
+    check(cfg_tx_en === 1'b1 && cfg_offset_binary === 1'b0, "CTRL bit 2 leaves cfg_offset_binary low");
+    ctrl_changes = 0;
+    watch_ctrl = 1'b1;
+    spi_write(7'h01, 32'h2);
+    watch_ctrl = 1'b0;
+    check(ctrl_changes == 1, $sformatf("TX_EN and OFFSET_BINARY change at one edge (%0d edges saw a change)", ctrl_changes));
+    spi_write(7'h01, 32'h3);
+
     // back to back reads at 10 MHz over every phase of core_clk
     errors = 0;
     for (int i = 0; i < 64; i++) begin
@@ -456,7 +483,8 @@
     end
     rst_n = 1'b0;
     #60.0;
-    check(cfg_nco_freq === 32'd0 && cfg_tx_en === 1'b0 && spi_miso === 1'b0, "rst_n mid-frame clears registers");
+    check(cfg_nco_freq === 32'd0 && cfg_tx_en === 1'b0 && cfg_offset_binary === 1'b0 && spi_miso === 1'b0,
+          "rst_n mid-frame clears registers");
     spi_cs_n = 1'b1;
     #(4 * CORE_PERIOD);
     rst_n = 1'b1;
diff -ruN a/tests/units/upconv/tb_upconv.sv b/tests/units/upconv/tb_upconv.sv
--- a/tests/units/upconv/tb_upconv.sv
+++ b/tests/units/upconv/tb_upconv.sv
@@ -6,6 +6,7 @@
     logic        rst_n = 1'b0;
     logic        realign = 1'b0;
     logic        tx_active = 1'b0;
+    logic        offset_binary = 1'b0;
     logic        hb_valid = 1'b0;
     logic [15:0] hb_re = '0;
     logic [15:0] hb_im = '0;
@@ -22,6 +23,7 @@
         .rst_q_n      (rst_n),
         .realign      (realign),
         .tx_active    (tx_active),
+        .offset_binary(offset_binary),
         .cfg_bb_period(cfg_bb_period),
         .cfg_nco_freq (cfg_nco_freq),
         .hb_valid     (hb_valid),
@@ -32,7 +34,7 @@
 
     always #5 clk = ~clk;
 
-    // stimulus lines: cycle reset realign tx_active hb_valid hb_re hb_im bb_period nco_freq
+    // stimulus lines: cycle reset realign tx_active hb_valid hb_re hb_im bb_period nco_freq offset_binary
     // a listed cycle sets every field; an unlisted one drops reset, realign and hb_valid
     initial begin
         string stim_name;
@@ -44,6 +46,7 @@
         int    f_reset, f_realign, f_tx, f_valid, f_period;
         int    f_re, f_im;
         int    f_freq;
+        int    f_offset;
         int    count;
 
         if (!$value$plusargs("stim=%s", stim_name)) $fatal(1, "no +stim");
@@ -55,9 +58,9 @@
         repeat (3) @(negedge clk);
         rst_n = 1'b1;
 
-        count = $fscanf(stim, "%d %d %d %d %d %h %h %d %h\n", next_cycle, f_reset, f_realign, f_tx, f_valid,
-                        f_re, f_im, f_period, f_freq);
-        if (count != 9) next_cycle = -1;
+        count = $fscanf(stim, "%d %d %d %d %d %h %h %d %h %d\n", next_cycle, f_reset, f_realign, f_tx, f_valid,
+                        f_re, f_im, f_period, f_freq, f_offset);
+        if (count != 10) next_cycle = -1;
         for (int t = 0; t < cycles; t++) begin
             $fwrite(out, "%h\n", dac_data);
             realign = 1'b0;
@@ -72,9 +75,10 @@
                 hb_im = f_im[15:0];
                 cfg_bb_period = f_period[10:0];
                 cfg_nco_freq = f_freq;
-                count = $fscanf(stim, "%d %d %d %d %d %h %h %d %h\n", next_cycle, f_reset, f_realign, f_tx, f_valid,
-                                f_re, f_im, f_period, f_freq);
-                if (count != 9) next_cycle = -1;
+                offset_binary = f_offset[0];
+                count = $fscanf(stim, "%d %d %d %d %d %h %h %d %h %d\n", next_cycle, f_reset, f_realign, f_tx, f_valid,
+                                f_re, f_im, f_period, f_freq, f_offset);
+                if (count != 10) next_cycle = -1;
             end
             @(negedge clk);
         end
diff -ruN a/tests/units/upconv/test_upconv.py b/tests/units/upconv/test_upconv.py
--- a/tests/units/upconv/test_upconv.py
+++ b/tests/units/upconv/test_upconv.py
@@ -34,6 +34,7 @@
         self.hb_im = np.zeros(cycles, dtype=np.int64)
         self.bb_period = np.full(cycles, period, dtype=np.int64)
         self.nco_freq = np.full(cycles, freq, dtype=np.int64)
+        self.offset_binary = np.zeros(cycles, dtype=np.uint8)
         self.tx_active[START:] = 1
         self.realign[START] = 1
 
@@ -64,22 +65,22 @@
 
     def write(self, path):
         fields = (self.reset, self.realign, self.tx_active, self.hb_valid, self.hb_re, self.hb_im,
-                  self.bb_period, self.nco_freq)
+                  self.bb_period, self.nco_freq, self.offset_binary)
         listed = (self.reset | self.realign | self.hb_valid).astype(bool)
         listed[0] = True
-        for level in (self.tx_active, self.bb_period, self.nco_freq):
+        for level in (self.tx_active, self.bb_period, self.nco_freq, self.offset_binary):
             listed[1:] |= level[1:] != level[:-1]
         listed[1:] |= self.reset[:-1].astype(bool)
         with open(path, "w") as handle:
             for t in np.flatnonzero(listed):
                 row = [int(f[t]) for f in fields]
                 handle.write(f"{t} {row[0]} {row[1]} {row[2]} {row[3]} {row[4] & 0xFFFF:04x} "
-                             f"{row[5] & 0xFFFF:04x} {row[6]} {row[7] & 0xFFFFFFFF:08x}\n")
+                             f"{row[5] & 0xFFFF:04x} {row[6]} {row[7] & 0xFFFFFFFF:08x} {row[8]}\n")
 
     def model(self, order, start=0):
         s = slice(start, None)
         return upconv.run(self.hb_valid[s], self.hb_re[s], self.hb_im[s], self.realign[s], self.tx_active[s],
-                          self.bb_period[s], self.nco_freq[s], order, self.reset[s])
+                          self.bb_period[s], self.nco_freq[s], order, self.reset[s], self.offset_binary[s])
 
 
 def build(order):
@@ -162,6 +163,28 @@
         s.hb_valid[7000:7004] = 0
         rows.append(("reset mid-signal", s, None))
 
+        # OFFSET_BINARY set before the start, changed in mid-signal, in the
+        # idle and realignment zeros and across a reset
+        s = Stimulus(20000, 32, any_freq, rng)
+        s.random_data()
+        s.strobes(START + 2, 32)
+        s.offset_binary[:3000] = 1
+        s.offset_binary[4001:9200] = 1
+        s.offset_binary[9300:] = 1
+        s.tx_active[9000:9500] = 0
+        s.realign[9500] = 1
+        s.hb_valid[9000:] = 0
+        s.strobes(9503, 32)
+        s.realign[13000] = 1
+        s.hb_valid[13000:] = 0
+        s.strobes(13003, 32)
+        s.reset[16000:16004] = 1
+        s.hb_valid[16000:16004] = 0
+        reference = Stimulus(20000, 32, any_freq, rng)
+        reference.__dict__.update({k: v.copy() for k, v in s.__dict__.items() if isinstance(v, np.ndarray)})
+        reference.offset_binary[:] = 0
+        rows.append(("offset binary", s, format_check(reference, order)))
+
     for period, cycles, at in ((32, 20000, 6000), (1800, 100000, 50000)):
         for shift in (-1, 1):
             label = "early" if shift < 0 else "late"
@@ -221,6 +244,22 @@
     return check
 
 
+def format_check(reference, order):
+    """Every word equals the two's complement one with bit 15 inverted where the
+    bit was set in the cycle before, zeros included; 0 during reset."""
+    def check(stimulus, rtl):
+        expected = reference.model(order).copy()
+        invert = np.zeros(len(expected), dtype=bool)
+        invert[1:] = stimulus.offset_binary[:-1].astype(bool) & ~stimulus.reset[:-1].astype(bool)
+        expected[invert] ^= -32768
+        wrong = np.flatnonzero(rtl != expected)
+        idle = int(np.sum(invert & (rtl == -32768)))
+        print(f"     {int(invert.sum())} words in offset binary, {idle} of them mid-scale (0x8000), "
+              f"{len(wrong)} differ from two's complement with bit 15 inverted")
+        return len(wrong) == 0 and idle > 0
+    return check
+
+
 def latency_check(steps, order):
     def check(stimulus, rtl):
         found = []
