diff -ruN a/tb/barberry_tb.sv b/tb/barberry_tb.sv
--- a/tb/barberry_tb.sv
+++ b/tb/barberry_tb.sv
@@ -108,6 +108,7 @@
   longint      case_lead;
   int          case_serial;
   bit          interleave_channels;
+  logic [31:0] ctrl_format;
   longint      event_cycle [$];
   int          event_frame [$];
 
@@ -326,6 +327,9 @@
     if (spi_cs_n !== 1'b1)
       fail("chip reset started inside an SPI frame");
     rst_n = 1'b0;
+    u_dac.format_before = 1'b0;
+    u_dac.format_after = 1'b0;
+    u_dac.idle_from = -1;
 
     // a random start models the asynchronous clear only at a clock edge,
     // and the monitor samples on that same edge, so judge from the second
@@ -339,6 +343,28 @@
     u_source.pointer_count = 0;
   endtask
 
+  // The write is applied at the third or fourth core_clk edge after its 40th
+  // spi_sclk edge and the pins follow one edge later, so the sample launched
+  // at the fourth edge may show either format. A write that clears TX_EN
+  // leaves the idle code from the seventh edge.
+  task automatic ctrl_write(input logic [31:0] data, input string what);
+    longint launched;
+    fork
+      reg_write(CTRL, data);
+      begin
+        wait (spi_cs_n === 1'b0);
+        repeat (40) @(posedge spi_sclk);
+        launched = u_dac.samples;
+        u_dac.format_before = u_dac.format_after;
+        u_dac.format_after = data[1];
+        u_dac.format_from = launched + 4;
+        if (!data[0] && (u_dac.idle_from < 0 || u_dac.idle_from > launched + 7))
+          u_dac.idle_from = launched + 7;
+      end
+    join
+    reg_expect(CTRL, '1, data & 32'h3, what);
+  endtask
+
   task automatic jtag_expect_idcode(input string what);
     logic [63:0] dout;
     u_jtag.dr_scan(32, 64'h0, dout);
@@ -573,7 +599,7 @@
     reg_expect(TX_MODE, '1, mode, "configuration");
     reg_expect(BB_PERIOD, '1, 32'(period), "configuration");
     reg_expect(NCO_FREQ, '1, nco, "configuration");
-    reg_write(CTRL, 32'h1);
+    reg_write(CTRL, 32'h1 | ctrl_format);
   endtask
 
   task automatic drive_pulse(input longint target, input int length);
@@ -1007,10 +1033,12 @@
       reg_expect(unknown[i], '1, 32'h0, "unknown address");
 
     // access types
-    reg_write(CTRL, 32'hFFFF_FFFF);
-    reg_expect(CTRL, '1, 32'h1, "CTRL all ones");
-    reg_write(CTRL, 32'h0);
-    reg_expect(CTRL, '1, 32'h0, "CTRL zero");
+    u_dac.expect_zero = 1'b0;
+    u_dac.idle_from = u_dac.samples;
+    ctrl_write(32'hFFFF_FFFF, "CTRL all ones");
+    ctrl_write(32'h0, "CTRL zero");
+    u_dac.idle_from = -1;
+    u_dac.expect_zero = 1'b1;
     reg_write(TX_MODE, 32'hFFFF_FFFF);
     reg_expect(TX_MODE, '1, 32'h1FF, "TX_MODE all ones");
     reg_write(TX_MODE, 32'h0);
@@ -1708,6 +1736,152 @@
       fail("bist: DAC output during the run");
   endtask
 
+  // OFFSET_BINARY (CTRL bit 1) in both formats, with the pins during each
+  // reset and a BIST run while it is set
+  task automatic test_format();
+    logic [15:0] status;
+    longint started;
+    longint pulse;
+    longint delay;
+    int seen;
+    watchdog = cycle + 1_000_000;
+    u_jtag.trst();
+
+    // read back, and the idle code of each format with the timer idle
+    chip_reset();
+    u_dac.expect_zero = 1'b0;
+    u_dac.idle_from = u_dac.samples;
+    wait_cycles(3);
+    reg_expect(CTRL, '1, 32'h0, "format: CTRL in the first frame after rst_n");
+    ctrl_write(32'h2, "format: OFFSET_BINARY alone");
+    wait_cycles(100);
+    ctrl_write(32'h5, "format: CTRL bit 2");
+    wait_cycles(100);
+    ctrl_write(32'hFFFF_FFFF, "format: CTRL all ones");
+    wait_cycles(100);
+    ctrl_write(32'h0, "format: CTRL zero");
+    wait_cycles(100);
+
+    // offset binary written ahead of TX_EN: the model's samples with bit 15
+    // inverted, at the model's cycles
+    if (!load_case("resets") || !case_is(32'h066, 32))
+      return;
+    delay = 2 * 1280 * longint'(case_period) + case_period + 3;
+    ctrl_write(32'h2, "format: OFFSET_BINARY ahead of TX_EN");
+    ctrl_format = 32'h2;
+    start_case(1'b0, 2, 1'b1);
+    ctrl_format = 32'h0;
+    wait_until(origin + case_first - 100);
+    u_dac.idle_from = -1;
+
+    // changes both ways in mid-signal, at 16 phases of the SPI frame against core_clk
+    wait_until(origin + case_first + case_window + 100);
+    u_dac.format_early = 0;
+    u_dac.format_late = 0;
+    for (int step = 0; step < 32; step++) begin
+      @(negedge core_clk);
+      repeat (step / 2)
+        #(CORE_PERIOD / 16.0);
+      ctrl_write(step % 2 == 0 ? 32'h1 : 32'h3, $sformatf("format: change in mid-signal at phase %0d/16", step / 2));
+    end
+    finish_case(sticky_of_case());
+    $display("format: of 32 changes in mid-signal, %0d in the sample launched at the fourth core_clk edge after the 40th spi_sclk edge, %0d at the fifth",
+             u_dac.format_early, u_dac.format_late);
+    if (u_dac.format_early + u_dac.format_late != 32)
+      fail("format: a change in mid-signal was not seen");
+
+    // realignment in mid-signal: the idle code of the format in force until the new frame
+    case_serial++;
+    pulse = cycle + 50;
+    drive_pulse(pulse, 2);
+    wait_until(pulse + 16);
+    u_dac.idle_from = u_dac.samples;
+    wait_cycles(500);
+
+    // the other resets alone, each followed at once by an access
+    u_source.stream_reset(4);
+    reg_expect(CTRL, '1, 32'h3, "format: CTRL after strm_rst_n alone");
+    u_jtag.trst();
+    jtag_expect_idcode("format: TAP after jtag_trst_n alone");
+    reg_expect(CTRL, '1, 32'h3, "format: CTRL after jtag_trst_n alone");
+    u_spi.write_cut(CTRL, 32'h0, 39);
+    ctrl_write(32'h1, "format: two's complement in a realignment, in the frame after a cut one");
+    wait_cycles(1000);
+    ctrl_write(32'h3, "format: offset binary in a realignment");
+
+    wait_until(pulse + delay - 1);
+    u_dac.idle_from = -1;
+    wait_until(pulse + delay + 13);
+    seen = 0;
+    repeat (200) begin
+      @(negedge core_clk);
+      if (u_dac.sample_value != 0)
+        seen++;
+    end
+    if (seen == 0)
+      fail("format: no sample of the new frame within 200 cycles after D + 13 from the realigning pulse");
+
+    // TX_EN cleared in mid-signal
+    ctrl_write(32'h2, "format: TX_EN cleared in offset binary");
+    wait_cycles(200);
+
+    // BIST: 0x0000 through the run, and the written format's idle code after it
+    u_dac.idle_from = -1;
+    started = cycle;
+    bist_start(1'b0, 0);
+    bist_hold_from = started + 200;
+    bist_hold_until = started + 102000;
+    wait_cycles(40);
+    u_dac.expect_zero = 1'b1;
+    ctrl_write(32'h1, "format: two's complement written during BIST");
+    ctrl_write(32'h3, "format: offset binary written during BIST");
+    wait_until(started + 102000);
+    u_dac.expect_zero = 1'b0;
+    bist_wait(started, status);
+    if (status !== 16'h0001)
+      fail($sformatf("format: BIST_STATUS 0x%04h after a run, expected 0x0001", status));
+    wait_cycles(20);
+    u_dac.idle_from = u_dac.samples;
+    wait_cycles(500);
+
+    // rst_n alone: 0x0000 during it, then CTRL 0 and the two's complement idle code
+    u_source.enable = 1'b0;
+    chip_reset();
+    u_dac.expect_zero = 1'b0;
+    u_dac.idle_from = u_dac.samples;
+    wait_cycles(3);
+    reg_expect(CTRL, '1, 32'h0, "format: CTRL in the first frame after rst_n with OFFSET_BINARY set");
+    wait_cycles(200);
+    ctrl_write(32'h2, "format: OFFSET_BINARY after rst_n");
+    wait_cycles(200);
+  endtask
+
+  task automatic run_test(input string name);
+    case (name)
+      "workload": test_workload();
+      "stress":   test_stress();
+      "frames":   test_frames();
+      "sync":     test_sync();
+      "resets":   test_resets();
+      "spi":      test_spi();
+      "jtag":     test_jtag();
+      "bist":     test_bist();
+      "shift":    test_shift();
+      "capture":  test_capture();
+      "bist_peak": test_bist_peak();
+      "underrun_wrap": test_underrun_wrap();
+      "shift_groups": test_shift_groups();
+      "format":   test_format();
+      default:
+        if (name.substr(0, 7) == "configs_")
+          test_configs(name.substr(8, name.len() - 1).atoi());
+        else if (name.substr(0, 6) == "config_")
+          run_config(name);
+        else
+          fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   task automatic finish_run();
     finished = 1'b1;
     errors += u_spi.errors + u_jtag.errors + u_source.errors + u_dac.errors;
@@ -1721,6 +1895,7 @@
 
   initial begin
     realtime requested;
+    int from;
     cycle = 0;
     origin = 0;
     origin_valid = 1'b0;
@@ -1751,6 +1926,7 @@
     case_lead = 0;
     case_serial = 0;
     interleave_channels = 1'b0;
+    ctrl_format = 32'h0;
     test_mode = 1'b0;
     scan_enable = 1'b0;
     scan_data = 8'h0;
@@ -1799,28 +1975,14 @@
     u_source.release_reset();
     u_spi.checking = 1'b1;
 
-    case (test)
-      "workload": test_workload();
-      "stress":   test_stress();
-      "frames":   test_frames();
-      "sync":     test_sync();
-      "resets":   test_resets();
-      "spi":      test_spi();
-      "jtag":     test_jtag();
-      "bist":     test_bist();
-      "shift":    test_shift();
-      "capture":  test_capture();
-      "bist_peak": test_bist_peak();
-      "underrun_wrap": test_underrun_wrap();
-      "shift_groups": test_shift_groups();
-      default:
-        if (test.substr(0, 7) == "configs_")
-          test_configs(test.substr(8, test.len() - 1).atoi());
-        else if (test.substr(0, 6) == "config_")
-          run_config(test);
-        else
-          fail($sformatf("unknown test %s", test));
-    endcase
+    // a list such as +test=jtag,format runs one test after another
+    from = 0;
+    for (int i = 0; i <= test.len(); i++) begin
+      if (i == test.len() || test[i] == ",") begin
+        run_test(test.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
     finish_run();
   end
 
diff -ruN a/tb/dac_monitor.sv b/tb/dac_monitor.sv
--- a/tb/dac_monitor.sv
+++ b/tb/dac_monitor.sv
@@ -33,6 +33,18 @@
   int          errors;
   int          reports;
 
+  // Bit 15 of the pins is inverted in offset binary. The sample at
+  // format_from may show either format, and the one nearer the last sample
+  // is taken, so that the model's checks see two's complement throughout.
+  bit          format_before;
+  bit          format_after;
+  longint      format_from;
+  int          format_early;
+  int          format_late;
+  logic [15:0] sample_value;
+  logic [15:0] last_value;
+  longint      idle_from;
+
   function automatic logic [31:0] crc_byte(logic [31:0] value, logic [7:0] data);
     return crc_table[(value[7:0] ^ data)] ^ (value >> 8);
   endfunction
@@ -75,8 +87,39 @@
     check_period = 1'b0;
     errors = 0;
     reports = 0;
+    format_before = 1'b0;
+    format_after = 1'b0;
+    format_from = 0;
+    format_early = 0;
+    format_late = 0;
+    sample_value = '0;
+    last_value = '0;
+    idle_from = -1;
   end
 
+  function automatic int distance(input logic [15:0] a, input logic [15:0] b);
+    int difference;
+    difference = int'($signed(a)) - int'($signed(b));
+    return difference < 0 ? -difference : difference;
+  endfunction
+
+  function automatic logic [15:0] decode();
+    logic [15:0] early;
+    logic [15:0] late;
+    if (samples < format_from)
+      return dac_data ^ {format_before, 15'd0};
+    if (samples > format_from || format_before == format_after)
+      return dac_data ^ {format_after, 15'd0};
+    early = dac_data ^ {format_after, 15'd0};
+    late = dac_data ^ {format_before, 15'd0};
+    if (distance(early, last_value) <= distance(late, last_value)) begin
+      format_early++;
+      return early;
+    end
+    format_late++;
+    return late;
+  endfunction
+
   always @(posedge dac_clk) begin
     longint t;
     longint offset;
@@ -87,6 +130,10 @@
 
     if ($isunknown(dac_data))
       report("dac_data unknown");
+    sample_value = decode();
+    last_value = sample_value;
+    if (idle_from >= 0 && samples >= idle_from && sample_value != 0)
+      report($sformatf("dac_data 0x%04h where the idle code 0x%04h is due", dac_data, dac_data ^ sample_value));
     if (dac_data != 0) begin
       nonzero_samples++;
       if (nonzero_from >= 0 && samples >= nonzero_from && nonzero_first < 0)
@@ -103,11 +150,11 @@
 
     if (origin_valid) begin
       t = samples - origin - 1;
-      if (t >= 0 && t < zero_until && dac_data != 0)
+      if (t >= 0 && t < zero_until && sample_value != 0)
         report($sformatf("DAC sample of cycle %0d is 0x%04h ahead of the model's first sample", t, dac_data));
       offset = t - exact_from;
-      if (offset >= 0 && offset < exact.size() && dac_data !== exact[offset]) begin
-        report($sformatf("DAC sample of cycle %0d is %0d, the model gives %0d", t, $signed(dac_data), $signed(exact[offset])));
+      if (offset >= 0 && offset < exact.size() && sample_value !== exact[offset]) begin
+        report($sformatf("DAC sample of cycle %0d is %0d (pins 0x%04h), the model gives %0d", t, $signed(sample_value), dac_data, $signed(exact[offset])));
         exact_failed++;
       end
       if (window_index < window_crc.size()) begin
@@ -115,7 +162,7 @@
         if (offset == 0)
           crc = '1;
         if (offset >= 0 && offset < window_length) begin
-          crc = crc_byte(crc_byte(crc, dac_data[7:0]), dac_data[15:8]);
+          crc = crc_byte(crc_byte(crc, sample_value[7:0]), sample_value[15:8]);
           if (offset == window_length - 1) begin
             if (~crc == window_crc[window_index]) begin
               windows_passed++;
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -100,7 +100,7 @@
       "+test=frames",
       "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
       "+test=spi",
-      "+test=jtag",
+      "+test=jtag,format",
       "+test=bist",
       "+test=sync",
       "+test=shift",
