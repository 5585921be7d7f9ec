// one flop drives the sixteen DAC pads while dac_clk leaves through eight
// delay cells, so the data changes at the pins ahead of dac_clk
module dac_late_clock (
  input         core_clk,
  input         data,
  output [15:0] dac_data,
  output        dac_clk
);

  wire [8:0] tap;
  wire       sample;

  assign tap[0] = core_clk;
  sg13g2_dlygate4sd3_1 u_delay0 (.X(tap[1]), .A(tap[0]));
  sg13g2_dlygate4sd3_1 u_delay1 (.X(tap[2]), .A(tap[1]));
  sg13g2_dlygate4sd3_1 u_delay2 (.X(tap[3]), .A(tap[2]));
  sg13g2_dlygate4sd3_1 u_delay3 (.X(tap[4]), .A(tap[3]));
  sg13g2_dlygate4sd3_1 u_delay4 (.X(tap[5]), .A(tap[4]));
  sg13g2_dlygate4sd3_1 u_delay5 (.X(tap[6]), .A(tap[5]));
  sg13g2_dlygate4sd3_1 u_delay6 (.X(tap[7]), .A(tap[6]));
  sg13g2_dlygate4sd3_1 u_delay7 (.X(tap[8]), .A(tap[7]));
  sg13g2_IOPadOut16mA u_pad_dac_clk (.c2p(tap[8]), .pad(dac_clk));
  sg13g2_dfrbpq_1 u_sample (.Q(sample), .CLK(core_clk), .D(data), .RESET_B(1'b1));
  sg13g2_IOPadOut16mA u_pad_dac_data_0 (.c2p(sample), .pad(dac_data[0]));
  sg13g2_IOPadOut16mA u_pad_dac_data_1 (.c2p(sample), .pad(dac_data[1]));
  sg13g2_IOPadOut16mA u_pad_dac_data_2 (.c2p(sample), .pad(dac_data[2]));
  sg13g2_IOPadOut16mA u_pad_dac_data_3 (.c2p(sample), .pad(dac_data[3]));
  sg13g2_IOPadOut16mA u_pad_dac_data_4 (.c2p(sample), .pad(dac_data[4]));
  sg13g2_IOPadOut16mA u_pad_dac_data_5 (.c2p(sample), .pad(dac_data[5]));
  sg13g2_IOPadOut16mA u_pad_dac_data_6 (.c2p(sample), .pad(dac_data[6]));
  sg13g2_IOPadOut16mA u_pad_dac_data_7 (.c2p(sample), .pad(dac_data[7]));
  sg13g2_IOPadOut16mA u_pad_dac_data_8 (.c2p(sample), .pad(dac_data[8]));
  sg13g2_IOPadOut16mA u_pad_dac_data_9 (.c2p(sample), .pad(dac_data[9]));
  sg13g2_IOPadOut16mA u_pad_dac_data_10 (.c2p(sample), .pad(dac_data[10]));
  sg13g2_IOPadOut16mA u_pad_dac_data_11 (.c2p(sample), .pad(dac_data[11]));
  sg13g2_IOPadOut16mA u_pad_dac_data_12 (.c2p(sample), .pad(dac_data[12]));
  sg13g2_IOPadOut16mA u_pad_dac_data_13 (.c2p(sample), .pad(dac_data[13]));
  sg13g2_IOPadOut16mA u_pad_dac_data_14 (.c2p(sample), .pad(dac_data[14]));
  sg13g2_IOPadOut16mA u_pad_dac_data_15 (.c2p(sample), .pad(dac_data[15]));

endmodule
