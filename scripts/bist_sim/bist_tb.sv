`timescale 1ns/10ps

module bist_tb;

  localparam real CORE_PERIOD = 11.574;
  localparam real STRM_PERIOD = 40.0;
  localparam real JTAG_PERIOD = 100.0;
  localparam logic [31:0] IDCODE_VALUE = 32'h1B4E_0001;
  localparam longint RUN_CYCLES = 102_400;
  localparam longint RUN_LIMIT = 140_000;

  logic        core_clk = 1'b0;
  logic        strm_clk = 1'b0;
  logic        rst_n;
  wire         strm_ready;
  wire         spi_miso;
  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_trst_n;
  wire         jtag_tdo;
  wire         irq;
  wire  [15:0] dac_data;
  wire         dac_clk;

  // function mode, stream and SPI idle
  barberry_exc dut (
    .core_clk    (core_clk),
    .test_mode   (1'b0),
    .strm_clk    (strm_clk),
    .strm_rst_n  (rst_n),
    .strm_valid  (1'b0),
    .strm_ready  (strm_ready),
    .strm_sof    (1'b0),
    .strm_chan   (2'b00),
    .strm_data   (8'h00),
    .rst_n       (rst_n),
    .frame_sync  (1'b0),
    .spi_sclk    (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n),
    .irq         (irq),
    .dac_data    (dac_data),
    .dac_clk     (dac_clk)
  );

  // the fault that run.sh writes for the macro under test
  bist_fault u_fault ();

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(STRM_PERIOD / 2) strm_clk = !strm_clk;

  longint cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  string  names [0:7] = '{"u_fifo_mem", "u_enc_mem0", "u_enc_mem1", "u_ci_mem0", "u_ci_mem1",
                          "u_fft_mem0", "u_fft_mem1", "u_fft_mem2"};
  integer passed = 0;
  integer failed = 0;
  integer dac_active = 0;

  // TX_EN stays 0 and the data path is held in reset, so the DAC stays at 0
  always @(posedge core_clk) begin
    if (rst_n && dac_data !== 16'h0) begin
      dac_active = dac_active + 1;
    end
  end

  task automatic judge(input bit good, input string message);
    if (good) begin
      passed = passed + 1;
      $display("ok    %s", message);
    end else begin
      failed = failed + 1;
      $display("FAIL  %s", message);
    end
  endtask

  // one tck cycle at 10 MHz, tms and tdi set while tck is low and tdo sampled before it rises
  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(JTAG_PERIOD / 2);
    tdo = jtag_tdo;
    jtag_tck = 1'b1;
    #(JTAG_PERIOD / 2);
    jtag_tck = 1'b0;
  endtask

  // from Run-Test/Idle through Shift to Run-Test/Idle, bit 0 first
  task automatic scan(input bit ir, input integer length, input logic [63:0] din, output logic [63:0] dout);
    logic tdo;
    dout = '0;
    tck_cycle(1'b1, 1'b0, tdo);
    if (ir) begin
      tck_cycle(1'b1, 1'b0, tdo);
    end
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, din[i], tdo);
      dout[i] = tdo;
    end
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
  endtask

  task automatic status_read(output logic [15:0] status);
    logic [63:0] dout;
    scan(1'b1, 4, 64'h9, dout);
    scan(1'b0, 16, 64'h0, dout);
    status = dout[15:0];
  endtask

  initial begin
    integer faulty;
    logic        tdo;
    logic [63:0] dout;
    logic [15:0] status;
    logic [15:0] expected;
    longint started;

    faulty = -1;
    void'($value$plusargs("faulty=%d", faulty));

    // resets at their minimum length, then Run-Test/Idle; they start unknown
    // and fall at 1 ns, so that the asynchronous clears see an edge
    #1;
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    repeat (4) @(posedge strm_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    repeat (20) @(negedge core_clk);
    tck_cycle(1'b0, 1'b0, tdo);

    scan(1'b0, 32, 64'h0, dout);
    judge(dout[31:0] === IDCODE_VALUE, $sformatf("IDCODE reads 0x%08h after jtag_trst_n", dout[31:0]));

    // RUN = 1, CHECK = 0
    scan(1'b1, 4, 64'h8, dout);
    judge(dout[3:0] === 4'b0001, $sformatf("instruction register captures %b", dout[3:0]));
    scan(1'b0, 8, 64'h01, dout);
    started = cycle;
    status_read(status);
    judge(status[1:0] === 2'b10, $sformatf("BIST_STATUS 0x%04h %0d cycles after the request, BUSY expected", status, cycle - started));

    while (cycle < started + RUN_CYCLES) begin
      @(negedge core_clk);
    end
    status_read(status);
    while (status[0] !== 1'b1 && cycle < started + RUN_LIMIT) begin
      repeat (2000) @(negedge core_clk);
      status_read(status);
    end

    expected = 16'h0001;
    if (faulty >= 0) begin
      expected[2 + faulty] = 1'b1;
    end
    judge(status[1:0] === 2'b01, $sformatf("BIST_STATUS 0x%04h, DONE by %0d cycles after the request", status, cycle - started));
    for (int macro = 0; macro < 8; macro++) begin
      string message;
      message = $sformatf("%-10s FAIL bit %b, expected %b", names[macro], status[2 + macro], expected[2 + macro]);
      if (macro == faulty) begin
        message = {message, " (A_DOUT bit 5 held low)"};
      end
      judge(status[2 + macro] === expected[2 + macro], message);
    end
    judge(status[15:10] === 6'h0, $sformatf("BIST_STATUS bits 15:10 read %b", status[15:10]));
    judge(dac_active == 0, $sformatf("dac_data away from 0 in %0d cycles", dac_active));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
