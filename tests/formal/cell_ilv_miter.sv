module cell_ilv_miter (
  input logic clk,
  input logic reset_n,
  input logic hold
);

  logic       started = 1'b0;
  logic       rst_n;
  logic       mux_strobe;
  logic [1:0] ready_wait;
  logic       msc_ready;
  logic       trigger;

  always @(posedge clk)
    started <= 1'b1;

  assign rst_n = reset_n && started;

  // strobe handshake of frame_bld
  // A strobe leaves the frame builder only while ready_wait is 0, and
  // ready_wait returns to 0 only once msc_ready is seen three cycles or more
  // after the strobe, so no strobe reaches the interleaver during a frame write.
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

  // every other input, the read data of both macros included, is free and
  // shared by the two copies
  miter u_miter (
    .in_clk         (clk),
    .in_rst_n       (rst_n),
    .in_mux_strobe  (mux_strobe),
    .gold_msc_ready (msc_ready),
    .trigger        (trigger)
  );

  always @* begin
    if (started)
      assert (!trigger);
  end

endmodule
