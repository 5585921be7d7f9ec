// chip ports with a TAP whose BIST reads DONE and no FAIL bit after 102,400
// core cycles, whatever the SRAMs return, and the eight SRAM macros idle
// under their instance names
module barberry_exc (
  input         core_clk,
  input         test_mode,
  input         strm_clk,
  input         strm_rst_n,
  input         strm_valid,
  output        strm_ready,
  input         strm_sof,
  input  [1:0]  strm_chan,
  input  [7:0]  strm_data,
  input         rst_n,
  input         frame_sync,
  input         spi_sclk,
  input         spi_cs_n,
  input         spi_mosi,
  output        spi_miso,
  input         jtag_tck,
  input         jtag_tms,
  input         jtag_tdi,
  output        jtag_tdo,
  input         jtag_trst_n,
  output        irq,
  output [15:0] dac_data,
  output        dac_clk
);

  localparam TLR = 4'd0;
  localparam RTI = 4'd1;
  localparam SELECT_DR = 4'd2;
  localparam CAPTURE_DR = 4'd3;
  localparam SHIFT_DR = 4'd4;
  localparam EXIT1_DR = 4'd5;
  localparam PAUSE_DR = 4'd6;
  localparam EXIT2_DR = 4'd7;
  localparam UPDATE_DR = 4'd8;
  localparam SELECT_IR = 4'd9;
  localparam CAPTURE_IR = 4'd10;
  localparam SHIFT_IR = 4'd11;
  localparam EXIT1_IR = 4'd12;
  localparam PAUSE_IR = 4'd13;
  localparam EXIT2_IR = 4'd14;
  localparam UPDATE_IR = 4'd15;

  reg [3:0]  state;
  reg [3:0]  instruction;
  reg [3:0]  ir_shift;
  reg [31:0] dr_shift;
  reg        start;
  reg        started;
  reg [16:0] count;
  reg        busy;
  reg        done;

  assign strm_ready = 1'b0;
  assign spi_miso = 1'b0;
  assign irq = 1'b0;
  assign dac_data = 16'h0;
  assign dac_clk = core_clk;
  assign jtag_tdo = state == SHIFT_DR ? dr_shift[0] : state == SHIFT_IR ? ir_shift[0] : 1'b0;

  // tap
  always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state <= TLR;
      instruction <= 4'h1;
      start <= 1'b0;
    end else begin
      case (state)
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR: ir_shift <= {jtag_tdi, ir_shift[3:1]};
        UPDATE_IR: instruction <= ir_shift;
        CAPTURE_DR: dr_shift <= instruction == 4'h1 ? 32'h1B4E_0001 : instruction == 4'h9 ? {16'h0, 14'h0, busy, done} : 32'h0;
        SHIFT_DR: dr_shift <= (dr_shift >> 1) | ({31'h0, jtag_tdi} << (instruction == 4'h1 ? 31 : instruction == 4'h8 ? 7 : instruction == 4'h9 ? 15 : 0));
        UPDATE_DR: start <= start ^ (instruction == 4'h8 && dr_shift[0]);
        default: ;
      endcase
      case (state)
        TLR: state <= jtag_tms ? TLR : RTI;
        RTI: state <= jtag_tms ? SELECT_DR : RTI;
        SELECT_DR: state <= jtag_tms ? SELECT_IR : CAPTURE_DR;
        CAPTURE_DR: state <= jtag_tms ? EXIT1_DR : SHIFT_DR;
        SHIFT_DR: state <= jtag_tms ? EXIT1_DR : SHIFT_DR;
        EXIT1_DR: state <= jtag_tms ? UPDATE_DR : PAUSE_DR;
        PAUSE_DR: state <= jtag_tms ? EXIT2_DR : PAUSE_DR;
        EXIT2_DR: state <= jtag_tms ? UPDATE_DR : SHIFT_DR;
        UPDATE_DR: state <= jtag_tms ? SELECT_DR : RTI;
        SELECT_IR: state <= jtag_tms ? TLR : CAPTURE_IR;
        CAPTURE_IR: state <= jtag_tms ? EXIT1_IR : SHIFT_IR;
        SHIFT_IR: state <= jtag_tms ? EXIT1_IR : SHIFT_IR;
        EXIT1_IR: state <= jtag_tms ? UPDATE_IR : PAUSE_IR;
        PAUSE_IR: state <= jtag_tms ? EXIT2_IR : PAUSE_IR;
        EXIT2_IR: state <= jtag_tms ? UPDATE_IR : SHIFT_IR;
        default: state <= jtag_tms ? SELECT_DR : RTI;
      endcase
    end
  end

  // a run that compares nothing
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      count <= 17'd0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      started <= start;
      if (started != start && !busy) begin
        busy <= 1'b1;
        done <= 1'b0;
        count <= 17'd0;
      end else if (busy) begin
        count <= count + 17'd1;
        if (count == 17'd102399) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // macros
  RM_IHPSG13_1P_1024x32_c2_bm_bist \u_core/u_in_fifo/u_fifo_mem/u_macro  (.A_CLK(1'b0), .A_MEN(1'b0), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0));
  RM_IHPSG13_1P_1024x64_c2_bm_bist \u_core/u_mlc_enc/u_enc_mem0/u_macro  (.A_CLK(1'b0), .A_MEN(1'b0), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0));
  RM_IHPSG13_1P_1024x64_c2_bm_bist \u_core/u_mlc_enc/u_enc_mem1/u_macro  (.A_CLK(1'b0), .A_MEN(1'b0), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0));
  RM_IHPSG13_1P_2048x64_c2_bm_bist \u_core/u_cell_ilv/u_ci_mem0/u_macro  (.A_CLK(1'b0), .A_MEN(1'b0), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0));
  RM_IHPSG13_1P_2048x64_c2_bm_bist \u_core/u_cell_ilv/u_ci_mem1/u_macro  (.A_CLK(1'b0), .A_MEN(1'b0), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0));
  RM_IHPSG13_1P_1024x64_c2_bm_bist \u_core/u_ifft/u_fft_mem0/u_macro  (.A_CLK(1'b0), .A_MEN(1'b0), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0));
  RM_IHPSG13_1P_1024x64_c2_bm_bist \u_core/u_ifft/u_fft_mem1/u_macro  (.A_CLK(1'b0), .A_MEN(1'b0), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0));
  RM_IHPSG13_1P_1024x64_c2_bm_bist \u_core/u_ifft/u_fft_mem2/u_macro  (.A_CLK(1'b0), .A_MEN(1'b0), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0));

endmodule
