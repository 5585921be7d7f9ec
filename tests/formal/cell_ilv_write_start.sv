module cell_ilv_write_start (
  input logic clk,
  input logic reset_n,
  input logic hold
);

  logic       started = 1'b0;
  logic       rst_n;
  logic       mux_strobe;
  logic [1:0] ready_wait;
  logic       msc_ready;
  logic       write_start;
  logic       a_valid;
  logic [1:0] b_valid;

  always @(posedge clk)
    started <= 1'b1;

  assign rst_n = reset_n && started;

  // strobe handshake of frame_bld, as in cell_ilv_miter
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mux_strobe <= 1'b0;
      ready_wait <= 2'd0;
    end else begin
      mux_strobe <= 1'b0;
      if (hold && ready_wait == 2'd0) begin
        mux_strobe <= 1'b1;
        ready_wait <= 2'd1;
      end else if (ready_wait == 2'd1 || ready_wait == 2'd2) begin
        ready_wait <= ready_wait + 2'd1;
      end else if (ready_wait == 2'd3 && msc_ready) begin
        ready_wait <= 2'd0;
      end
    end
  end

  cell_ilv u_ilv (
    .clk         (clk),
    .rst_n       (rst_n),
    .mux_strobe  (mux_strobe),
    .msc_ready   (msc_ready),
    .write_start (write_start),
    .a_valid     (a_valid),
    .b_valid     (b_valid)
  );

  // The mutant keeps {b_valid[0], a_valid} in b_valid where write_start
  // clears it, so it acts only if this fails.
  always @* begin
    if (started && rst_n && write_start)
      assert (!a_valid && !b_valid[0]);
  end

endmodule
