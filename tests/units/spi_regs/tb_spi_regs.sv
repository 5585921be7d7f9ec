`timescale 1ns/1ps

module tb_spi_regs;

  localparam real CORE_PERIOD = 11.574;
  localparam real SCLK_PERIOD = 100.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'bx;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        sf_start;
  logic        st_underrun;
  logic        st_late_frame;
  logic        st_sync_lost;
  logic        st_sf_mismatch;
  logic        st_fifo_overflow;
  logic [10:0] st_fifo_level = 11'd0;
  logic        st_aligned = 1'b0;
  logic        tx_active = 1'b0;
  logic        cfg_tx_en;
  logic        cfg_offset_binary;
  logic        cfg_mode_b;
  logic [2:0]  cfg_occ;
  logic [1:0]  cfg_msc_qam;
  logic        cfg_sdc_qam;
  logic [1:0]  cfg_prot;
  logic [10:0] cfg_bb_period;
  logic [31:0] cfg_nco_freq;
  logic        cfg_restart;
  logic        irq;

  int passed = 0;
  int failed = 0;

  spi_regs u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .spi_sclk         (spi_sclk),
    .spi_cs_n         (spi_cs_n),
    .spi_mosi         (spi_mosi),
    .spi_miso         (spi_miso),
    .sf_start         (sf_start),
    .st_underrun      (st_underrun),
    .st_late_frame    (st_late_frame),
    .st_sync_lost     (st_sync_lost),
    .st_sf_mismatch   (st_sf_mismatch),
    .st_fifo_overflow (st_fifo_overflow),
    .st_fifo_level    (st_fifo_level),
    .st_aligned       (st_aligned),
    .tx_active        (tx_active),
    .cfg_tx_en        (cfg_tx_en),
    .cfg_offset_binary(cfg_offset_binary),
    .cfg_mode_b       (cfg_mode_b),
    .cfg_occ          (cfg_occ),
    .cfg_msc_qam      (cfg_msc_qam),
    .cfg_sdc_qam      (cfg_sdc_qam),
    .cfg_prot         (cfg_prot),
    .cfg_bb_period    (cfg_bb_period),
    .cfg_nco_freq     (cfg_nco_freq),
    .cfg_restart      (cfg_restart),
    .irq              (irq)
  );

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s at %0t", what, $time);
    end
  endtask

  // spi master, mode 0, msb first
  int miso_errors = 0;

  task automatic spi_frame(input int bits, input logic [47:0] data_out, output logic [47:0] data_in,
                           input int quiet_bits);
    data_in = '0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < bits; i++) begin
      spi_mosi = data_out[47 - i];
      #(SCLK_PERIOD / 2.0);
      spi_sclk = 1'b1;
      data_in = {data_in[46:0], spi_miso};
      if (i < quiet_bits && spi_miso !== 1'b0) begin
        miso_errors++;
        $display("miso high at bit %0d of %0d", i, bits);
      end
      #(SCLK_PERIOD / 2.0);
      spi_sclk = 1'b0;
    end
    #(SCLK_PERIOD / 2.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SCLK_PERIOD / 2.0);
    if (spi_miso !== 1'b0) miso_errors++;
    #(SCLK_PERIOD / 2.0);
  endtask

  task automatic spi_write(input logic [6:0] addr, input logic [31:0] data);
    logic [47:0] unused;
    spi_frame(40, {1'b0, addr, data, 8'd0}, unused, 40);
  endtask

  task automatic spi_read(input logic [6:0] addr, output logic [31:0] data);
    logic [47:0] captured;
    spi_frame(48, {1'b1, addr, 40'd0}, captured, 16);
    data = captured[31:0];
  endtask

  task automatic expect_read(input logic [6:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    spi_read(addr, data);
    check(data === value, $sformatf("%s: read 0x%02h = 0x%08h, expected 0x%08h", what, addr, data, value));
  endtask

  // set that meets a STATUS_CLR write in the same cycle
  logic collide_late = 1'b0;
  logic late_collision = 1'b0;

  always @(negedge clk) begin
    late_collision = collide_late && u_dut.write_status_clr;
  end

  // sf_start that meets a TX_MODE write in the same cycle
  logic collide_sf = 1'b0;
  logic sf_collision = 1'b0;

  always @(negedge clk) begin
    sf_collision = collide_sf && u_dut.write_tx_mode;
  end

  // underrun in the cycle after an UNDERRUN write
  logic follow_write = 1'b0;
  logic write_seen = 1'b0;
  logic follow_pulse = 1'b0;

  always @(negedge clk) begin
    follow_pulse = follow_write && write_seen;
    write_seen = u_dut.write_underrun;
  end

  // status pulses, one core cycle
  logic [5:0] pulse_bits = 6'd0;

  assign {st_fifo_overflow, st_sf_mismatch, st_underrun, st_late_frame, st_sync_lost, sf_start} =
    pulse_bits | {2'd0, follow_pulse, late_collision, 1'b0, sf_collision};

  task automatic pulse(input int index);
    @(negedge clk);
    pulse_bits[index] = 1'b1;
    @(negedge clk);
    pulse_bits[index] = 1'b0;
  endtask

  // active TX_MODE against its rule in every cycle: the written value at
  // once while tx_active is low, else the value written before an sf_start
  logic [8:0] written_before = 9'h066;
  logic       idle_before = 1'b1;
  logic       sf_before = 1'b0;
  logic [8:0] active_ref = 9'h066;
  int         active_errors = 0;
  int         active_loads = 0;

  function automatic logic [8:0] folded(input logic [8:0] mode);
    logic [2:0] occ;
    logic [1:0] qam;
    logic [1:0] prot;
    occ = (mode[3:1] > 3'd5) ? 3'd5 : mode[3:1];
    qam = (mode[5:4] == 2'd3) ? 2'd2 : mode[5:4];
    prot = (mode[5] == 1'b0 && mode[8]) ? 2'd1 : mode[8:7];
    return {prot, mode[6], qam, occ, mode[0]};
  endfunction

  always @(negedge clk) begin
    logic [8:0] previous;
    if (rst_n === 1'b1) begin
      previous = active_ref;
      if (idle_before) begin
        active_ref = u_dut.tx_mode_written;
      end else if (sf_before) begin
        active_ref = written_before;
      end
      if (active_ref != previous) active_loads++;
      if ({cfg_prot, cfg_sdc_qam, cfg_msc_qam, cfg_occ, cfg_mode_b} !== folded(active_ref)) begin
        if (active_errors < 5) begin
          $display("active TX_MODE %03h, expected %03h at %0t",
                   {cfg_prot, cfg_sdc_qam, cfg_msc_qam, cfg_occ, cfg_mode_b}, folded(active_ref), $time);
        end
        active_errors++;
      end
    end else begin
      active_ref = 9'h066;
    end
  end

  // inputs just ahead of each edge
  always @(posedge clk) begin
    written_before = u_dut.tx_mode_written;
    idle_before = !tx_active;
    sf_before = sf_start;
  end

  // cycle in which the written register last changed
  logic [8:0] written_last = 9'h066;
  time        written_change = 0;
  time        active_change = 0;
  logic [8:0] cfg_last = 9'h0;

  always @(negedge clk) begin
    if (u_dut.tx_mode_written !== written_last) written_change = $time;
    if ({cfg_prot, cfg_sdc_qam, cfg_msc_qam, cfg_occ, cfg_mode_b} !== cfg_last) active_change = $time;
    written_last = u_dut.tx_mode_written;
    cfg_last = {cfg_prot, cfg_sdc_qam, cfg_msc_qam, cfg_occ, cfg_mode_b};
  end

  // edges at which cfg_tx_en or cfg_offset_binary change
  logic [1:0] ctrl_last = 2'b00;
  logic       watch_ctrl = 1'b0;
  int         ctrl_changes = 0;

  always @(negedge clk) begin
    if (watch_ctrl && {cfg_offset_binary, cfg_tx_en} !== ctrl_last) ctrl_changes++;
    ctrl_last = {cfg_offset_binary, cfg_tx_en};
  end

  int restart_pulses = 0;
  always @(posedge clk) begin
    if (cfg_restart === 1'b1) restart_pulses++;
  end

  initial begin
    logic [31:0] data;
    logic [31:0] value;
    logic [47:0] unused;
    int errors;

    #1.0;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    #100.0;
    check(spi_miso === 1'b0, "miso low in reset");
    check(cfg_tx_en === 1'b0 && cfg_offset_binary === 1'b0 && cfg_bb_period === 11'd1800 && cfg_nco_freq === 32'd0,
          "cfg reset values");
    check(cfg_mode_b === 1'b0 && cfg_occ === 3'd3 && cfg_msc_qam === 2'd2 && cfg_sdc_qam === 1'b1 && cfg_prot === 2'd0,
          "active TX_MODE reset value");
    check(irq === 1'b0 && cfg_restart === 1'b0, "irq and restart low in reset");
    @(posedge clk);
    #1.0;
    rst_n = 1'b1;

    // a write in the first frame after rst_n
    spi_write(7'h04, 32'hdead_beef);
    check(cfg_nco_freq === 32'hdead_beef, "first frame after rst_n writes NCO_FREQ");
    expect_read(7'h04, 32'hdead_beef, "first read after rst_n");

    // reset values and unknown addresses
    expect_read(7'h00, 32'h4245_5801, "CHIP_ID");
    expect_read(7'h01, 32'h0, "CTRL reset");
    expect_read(7'h02, 32'h66, "TX_MODE reset");
    expect_read(7'h03, 32'd1800, "BB_PERIOD reset");
    expect_read(7'h05, 32'h0, "UNDERRUN reset");
    expect_read(7'h06, 32'h0, "STATUS reset");
    expect_read(7'h07, 32'h0, "STATUS_CLR reads 0");
    expect_read(7'h08, 32'h0, "IRQ_EN reset");
    expect_read(7'h09, 32'h0, "unknown 0x09");
    expect_read(7'h7f, 32'h0, "unknown 0x7f");

    // writable fields
    spi_write(7'h01, 32'hffff_ffff);
    expect_read(7'h01, 32'h3, "CTRL mask");
    check(cfg_tx_en === 1'b1 && cfg_offset_binary === 1'b1, "cfg_tx_en and cfg_offset_binary");
    spi_write(7'h02, 32'hffff_ffff);
    expect_read(7'h02, 32'h1ff, "TX_MODE mask");
    spi_write(7'h08, 32'hffff_ffff);
    expect_read(7'h08, 32'h3e, "IRQ_EN mask");
    spi_write(7'h08, 32'h0);
    check(restart_pulses == 0, "no restart before BB_PERIOD write");
    spi_write(7'h03, 32'hffff_f020);
    expect_read(7'h03, 32'h7ff & 32'hffff_f020, "BB_PERIOD mask");
    check(cfg_bb_period === 11'h020, "cfg_bb_period");
    check(restart_pulses == 1, "one cfg_restart pulse per BB_PERIOD write");
    spi_write(7'h00, 32'h1234_5678);
    expect_read(7'h00, 32'h4245_5801, "CHIP_ID not writable");
    spi_write(7'h09, 32'h1234_5678);
    spi_write(7'h7f, 32'h1234_5678);
    expect_read(7'h04, 32'hdead_beef, "unknown writes ignored, NCO_FREQ");
    expect_read(7'h01, 32'h3, "unknown writes ignored, CTRL");
    expect_read(7'h03, 32'h020, "unknown writes ignored, BB_PERIOD");

    // OFFSET_BINARY on its own bit, applied in the cycle that applies TX_EN
    spi_write(7'h01, 32'h2);
    expect_read(7'h01, 32'h2, "CTRL OFFSET_BINARY alone");
    check(cfg_tx_en === 1'b0 && cfg_offset_binary === 1'b1, "OFFSET_BINARY alone on cfg_offset_binary");
    spi_write(7'h01, 32'h5);
    expect_read(7'h01, 32'h1, "CTRL bit 2 ignored");
    check(cfg_tx_en === 1'b1 && cfg_offset_binary === 1'b0, "CTRL bit 2 leaves cfg_offset_binary low");
    ctrl_changes = 0;
    watch_ctrl = 1'b1;
    spi_write(7'h01, 32'h2);
    watch_ctrl = 1'b0;
    check(ctrl_changes == 1, $sformatf("TX_EN and OFFSET_BINARY change at one edge (%0d edges saw a change)", ctrl_changes));
    spi_write(7'h01, 32'h3);

    // back to back reads at 10 MHz over every phase of core_clk
    errors = 0;
    for (int i = 0; i < 64; i++) begin
      value = $urandom;
      #(CORE_PERIOD * i / 64.0);
      spi_write(7'h04, value);
      #(CORE_PERIOD * ((i * 7) % 64) / 64.0);
      spi_read(7'h04, data);
      if (data !== value) errors++;
      #(CORE_PERIOD * ((i * 13) % 64) / 64.0);
      spi_read(7'h00, data);
      if (data !== 32'h4245_5801) errors++;
    end
    check(errors == 0, $sformatf("phase sweep, %0d errors in 128 reads", errors));
    check(cfg_nco_freq === value, "cfg_nco_freq follows the last write");

    // TX_MODE active at once while the timer is idle
    spi_write(7'h02, 32'h0000_0115);
    check(cfg_mode_b === 1'b1 && cfg_occ === 3'd2 && cfg_msc_qam === 2'd1 && cfg_sdc_qam === 1'b0 && cfg_prot === 2'd1,
          "idle: TX_MODE 0x115 active without sf_start");
    check(active_change == written_change && written_change != 0,
          "idle: the active copy changes in the cycle the register is written");
    spi_write(7'h02, 32'h0000_0066);
    check(active_change == written_change && cfg_occ === 3'd3 && cfg_msc_qam === 2'd2 && cfg_sdc_qam === 1'b1,
          "idle: second write active at once");

    // TX_MODE takes effect at sf_start while the timer runs
    @(negedge clk);
    tx_active = 1'b1;
    spi_write(7'h02, 32'h0000_01ff);
    check(cfg_occ === 3'd3 && cfg_msc_qam === 2'd2, "active TX_MODE waits for sf_start");
    pulse(0);
    #1.0;
    check(cfg_mode_b === 1'b1 && cfg_occ === 3'd5 && cfg_msc_qam === 2'd2 && cfg_sdc_qam === 1'b1 && cfg_prot === 2'd3,
          "TX_MODE 0x1ff after sf_start, reserved codes folded");
    spi_write(7'h02, {23'd0, 2'd3, 1'b0, 2'd1, 3'd6, 1'b0});
    pulse(0);
    #1.0;
    check(cfg_mode_b === 1'b0 && cfg_occ === 3'd5 && cfg_msc_qam === 2'd1 && cfg_sdc_qam === 1'b0 && cfg_prot === 2'd1,
          "16-QAM folds PROT 3 to 1, OCC 6 to 5");
    expect_read(7'h02, {23'd0, 2'd3, 1'b0, 2'd1, 3'd6, 1'b0}, "TX_MODE reads the written value");
    spi_write(7'h02, {23'd0, 2'd2, 1'b1, 2'd0, 3'd4, 1'b1});
    pulse(0);
    #1.0;
    check(cfg_mode_b === 1'b1 && cfg_occ === 3'd4 && cfg_msc_qam === 2'd0 && cfg_sdc_qam === 1'b1 && cfg_prot === 2'd1,
          "4-QAM folds PROT 2 to 1");

    // a write applied in the sf_start cycle waits for the next sf_start
    collide_sf = 1'b1;
    spi_write(7'h02, 32'h0000_0000);
    collide_sf = 1'b0;
    #1.0;
    check(cfg_mode_b === 1'b1 && cfg_occ === 3'd4 && cfg_msc_qam === 2'd0,
          "running: write in the sf_start cycle leaves the previous mode active");
    pulse(0);
    #1.0;
    check(cfg_mode_b === 1'b0 && cfg_occ === 3'd0 && cfg_msc_qam === 2'd0 && cfg_prot === 2'd0,
          "running: the colliding write takes effect at the next sf_start");

    // a write while running, then the timer stops: active from the first idle cycle
    spi_write(7'h02, 32'h0000_0066);
    repeat (20) @(negedge clk);
    check(cfg_occ === 3'd0 && cfg_msc_qam === 2'd0, "running: no change without sf_start");
    tx_active = 1'b0;
    @(negedge clk);
    check(cfg_occ === 3'd3 && cfg_msc_qam === 2'd2 && cfg_sdc_qam === 1'b1,
          "stop: the active copy follows the register one cycle after tx_active falls");
    @(negedge clk);
    check(active_errors == 0 && active_loads == 8,
          $sformatf("active TX_MODE against its rule every cycle, %0d loads, %0d errors", active_loads, active_errors));

    // sticky status and irq
    st_aligned = 1'b1;
    st_fifo_level = 11'h5a5;
    expect_read(7'h06, {5'd0, 11'h5a5, 16'h0001}, "STATUS live fields");
    pulse(1);
    pulse(2);
    pulse(3);
    pulse(4);
    pulse(5);
    st_aligned = 1'b0;
    expect_read(7'h06, {5'd0, 11'h5a5, 16'h003e}, "STATUS sticky bits");
    check(irq === 1'b0, "irq low with IRQ_EN 0");
    spi_write(7'h08, 32'h0000_0004);
    repeat (2) @(posedge clk);
    #1.0;
    check(irq === 1'b1, "irq from LATE_FRAME");
    spi_write(7'h07, 32'h0000_0004);
    repeat (2) @(posedge clk);
    #1.0;
    check(irq === 1'b0, "irq falls after STATUS_CLR");
    expect_read(7'h06, {5'd0, 11'h5a5, 16'h003a}, "STATUS_CLR clears one bit");
    spi_write(7'h07, 32'hffff_ffff);
    expect_read(7'h06, {5'd0, 11'h5a5, 16'h0000}, "STATUS_CLR clears all");
    collide_late = 1'b1;
    spi_write(7'h07, 32'h0000_0004);
    collide_late = 1'b0;
    expect_read(7'h06, {5'd0, 11'h5a5, 16'h0004}, "set wins over clear in the same cycle");
    repeat (2) @(posedge clk);
    #1.0;
    check(irq === 1'b1, "irq again after set");
    spi_write(7'h07, 32'h0000_0004);
    spi_write(7'h08, 32'h0);

    // underrun counter
    spi_write(7'h05, 32'h0);
    repeat (5) begin
      pulse(3);
      @(negedge clk);
    end
    expect_read(7'h05, 32'd5, "UNDERRUN counts");
    spi_write(7'h05, 32'h1234);
    expect_read(7'h05, 32'd0, "UNDERRUN write clears");
    @(negedge clk);
    u_dut.underrun_high = 16'h0001;
    u_dut.underrun_low = 16'hfffe;
    repeat (2) @(negedge clk);
    repeat (2) begin
      pulse(3);
      @(negedge clk);
    end
    expect_read(7'h05, 32'h0002_0000, "UNDERRUN carry into the high half");
    @(negedge clk);
    u_dut.underrun_high = 16'hffff;
    u_dut.underrun_low = 16'hfffd;
    repeat (2) @(negedge clk);
    repeat (4) begin
      pulse(3);
      @(negedge clk);
    end
    expect_read(7'h05, 32'hffff_ffff, "UNDERRUN saturates");
    spi_write(7'h05, 32'h0);
    expect_read(7'h05, 32'h0, "UNDERRUN cleared after saturation");

    // an underrun in the cycle after a clearing write counts as one
    @(negedge clk);
    u_dut.underrun_high = 16'h0000;
    u_dut.underrun_low = 16'hffff;
    repeat (2) @(negedge clk);
    follow_write = 1'b1;
    spi_write(7'h05, 32'h0);
    follow_write = 1'b0;
    expect_read(7'h05, 32'd1, "UNDERRUN counts one underrun after clearing a full low half");
    @(negedge clk);
    u_dut.underrun_high = 16'hffff;
    u_dut.underrun_low = 16'hffff;
    repeat (2) @(negedge clk);
    follow_write = 1'b1;
    spi_write(7'h05, 32'h0);
    follow_write = 1'b0;
    expect_read(7'h05, 32'd1, "UNDERRUN counts one underrun after clearing a saturated count");
    spi_write(7'h05, 32'h0);

    // frames cut short have no effect
    spi_write(7'h04, 32'h0000_0001);
    spi_frame(20, {1'b0, 7'h04, 32'hffff_ffff, 8'd0}, unused, 20);
    spi_frame(39, {1'b0, 7'h04, 32'hffff_ffff, 8'd0}, unused, 39);
    spi_frame(7, {1'b0, 7'h04, 32'hffff_ffff, 8'd0}, unused, 7);
    spi_frame(12, {1'b1, 7'h04, 40'd0}, unused, 12);
    check(cfg_nco_freq === 32'h0000_0001, "cut write frames change nothing");
    expect_read(7'h04, 32'h0000_0001, "read after cut frames");
    spi_frame(30, {1'b1, 7'h00, 40'd0}, unused, 16);
    expect_read(7'h00, 32'h4245_5801, "read after a cut read frame");

    // rst_n in the middle of a frame, released with spi_cs_n high
    spi_cs_n = 1'b0;
    repeat (10) begin
      spi_mosi = $urandom;
      #(SCLK_PERIOD / 2.0);
      spi_sclk = 1'b1;
      #(SCLK_PERIOD / 2.0);
      spi_sclk = 1'b0;
    end
    rst_n = 1'b0;
    #60.0;
    check(cfg_nco_freq === 32'd0 && cfg_tx_en === 1'b0 && cfg_offset_binary === 1'b0 && spi_miso === 1'b0,
          "rst_n mid-frame clears registers");
    spi_cs_n = 1'b1;
    #(4 * CORE_PERIOD);
    rst_n = 1'b1;
    #(2 * CORE_PERIOD);
    spi_write(7'h01, 32'h1);
    check(cfg_tx_en === 1'b1, "write in the first frame after a mid-frame rst_n");
    expect_read(7'h04, 32'h0, "NCO_FREQ reset by rst_n");
    expect_read(7'h01, 32'h1, "CTRL after mid-frame rst_n");

    // Random state before a minimum-length rst_n, with spi_cs_n high
    // throughout: spi_cs_n makes no edge, so only rst_n can clear the shift
    // state, as in a simulation that starts from random register values.
    #(2 * SCLK_PERIOD);
    u_dut.bit_count = 6'd49;
    u_dut.is_read = 1'b1;
    u_dut.shift_out = 32'ha9aa_6e04;
    u_dut.rd_req = 1'b1;
    u_dut.wr_req = 1'b1;
    u_dut.req_addr = 7'h62;
    u_dut.wr_data = 32'h3553_0939;
    u_dut.u_ack_sync.meta = 1'b1;
    u_dut.u_ack_sync.sync = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    #(4 * CORE_PERIOD);
    rst_n = 1'b1;
    #(4 * CORE_PERIOD);
    expect_read(7'h00, 32'h4245_5801, "first read after rst_n from a random shift state");
    spi_write(7'h08, 32'h14);
    expect_read(7'h08, 32'h14, "write after rst_n from a random shift state");

    check(miso_errors == 0, $sformatf("miso low outside data, %0d errors", miso_errors));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
