// dac_clk leaves straight from the core clock and each DAC pad has its own
// flop and delay cell, so the data changes shortly after dac_clk at both
// corners: a wide setup margin at the slow corner against a narrow hold
// margin at the fast one
module dac_unbalanced (
  input         core_clk,
  input         data,
  output [15:0] dac_data,
  output        dac_clk
);

  wire [15:0] sample;
  wire [15:0] late;

  sg13g2_IOPadOut16mA u_pad_dac_clk (.c2p(core_clk), .pad(dac_clk));
  sg13g2_dfrbpq_2 u_sample_0 (.Q(sample[0]), .CLK(core_clk), .D(data), .RESET_B(1'b1));
  sg13g2_dfrbpq_2 u_sample_1 (.Q(sample[1]), .CLK(core_clk), .D(data), .RESET_B(1'b1));
  sg13g2_dfrbpq_2 u_sample_2 (.Q(sample[2]), .CLK(core_clk), .D(data), .RESET_B(1'b1));
  sg13g2_dfrbpq_2 u_sample_3 (.Q(sample[3]), .CLK(core_clk), .D(data), .RESET_B(1'b1));
  sg13g2_dfrbpq_2 u_sample_4 (.Q(sample[4]), .CLK(core_clk), .D(data), .RESET_B(1'b1));
  sg13g2_dfrbpq_2 u_sample_5 (.Q(sample[5]), .CLK(core_clk), .D(data), .RESET_B(1'b1));
  sg13g2_dfrbpq_2 u_sample_6 (.Q(sample[6]), .CLK(core_clk), .D(data), .RESET_B(1'b1));
  sg13g2_dfrbpq_2 u_sample_7 (.Q(sample[7]), .CLK(core_clk), .D(data), .RESET_B(1'b1));
  sg13g2_dfrbpq_2 u_sample_8 (.Q(sample[8]), .CLK(core_clk), .D(data), .RESET_B(1'b1));
  sg13g2_dfrbpq_2 u_sample_9 (.Q(sample[9]), .CLK(core_clk), .D(data), .RESET_B(1'b1));
  sg13g2_dfrbpq_2 u_sample_10 (.Q(sample[10]), .CLK(core_clk), .D(data), .RESET_B(1'b1));
  sg13g2_dfrbpq_2 u_sample_11 (.Q(sample[11]), .CLK(core_clk), .D(data), .RESET_B(1'b1));
  sg13g2_dfrbpq_2 u_sample_12 (.Q(sample[12]), .CLK(core_clk), .D(data), .RESET_B(1'b1));
  sg13g2_dfrbpq_2 u_sample_13 (.Q(sample[13]), .CLK(core_clk), .D(data), .RESET_B(1'b1));
  sg13g2_dfrbpq_2 u_sample_14 (.Q(sample[14]), .CLK(core_clk), .D(data), .RESET_B(1'b1));
  sg13g2_dfrbpq_2 u_sample_15 (.Q(sample[15]), .CLK(core_clk), .D(data), .RESET_B(1'b1));
  sg13g2_dlygate4sd3_1 u_delay_0 (.X(late[0]), .A(sample[0]));
  sg13g2_dlygate4sd3_1 u_delay_1 (.X(late[1]), .A(sample[1]));
  sg13g2_dlygate4sd3_1 u_delay_2 (.X(late[2]), .A(sample[2]));
  sg13g2_dlygate4sd3_1 u_delay_3 (.X(late[3]), .A(sample[3]));
  sg13g2_dlygate4sd3_1 u_delay_4 (.X(late[4]), .A(sample[4]));
  sg13g2_dlygate4sd3_1 u_delay_5 (.X(late[5]), .A(sample[5]));
  sg13g2_dlygate4sd3_1 u_delay_6 (.X(late[6]), .A(sample[6]));
  sg13g2_dlygate4sd3_1 u_delay_7 (.X(late[7]), .A(sample[7]));
  sg13g2_dlygate4sd3_1 u_delay_8 (.X(late[8]), .A(sample[8]));
  sg13g2_dlygate4sd3_1 u_delay_9 (.X(late[9]), .A(sample[9]));
  sg13g2_dlygate4sd3_1 u_delay_10 (.X(late[10]), .A(sample[10]));
  sg13g2_dlygate4sd3_1 u_delay_11 (.X(late[11]), .A(sample[11]));
  sg13g2_dlygate4sd3_1 u_delay_12 (.X(late[12]), .A(sample[12]));
  sg13g2_dlygate4sd3_1 u_delay_13 (.X(late[13]), .A(sample[13]));
  sg13g2_dlygate4sd3_1 u_delay_14 (.X(late[14]), .A(sample[14]));
  sg13g2_dlygate4sd3_1 u_delay_15 (.X(late[15]), .A(sample[15]));
  sg13g2_IOPadOut16mA u_pad_dac_data_0 (.c2p(late[0]), .pad(dac_data[0]));
  sg13g2_IOPadOut16mA u_pad_dac_data_1 (.c2p(late[1]), .pad(dac_data[1]));
  sg13g2_IOPadOut16mA u_pad_dac_data_2 (.c2p(late[2]), .pad(dac_data[2]));
  sg13g2_IOPadOut16mA u_pad_dac_data_3 (.c2p(late[3]), .pad(dac_data[3]));
  sg13g2_IOPadOut16mA u_pad_dac_data_4 (.c2p(late[4]), .pad(dac_data[4]));
  sg13g2_IOPadOut16mA u_pad_dac_data_5 (.c2p(late[5]), .pad(dac_data[5]));
  sg13g2_IOPadOut16mA u_pad_dac_data_6 (.c2p(late[6]), .pad(dac_data[6]));
  sg13g2_IOPadOut16mA u_pad_dac_data_7 (.c2p(late[7]), .pad(dac_data[7]));
  sg13g2_IOPadOut16mA u_pad_dac_data_8 (.c2p(late[8]), .pad(dac_data[8]));
  sg13g2_IOPadOut16mA u_pad_dac_data_9 (.c2p(late[9]), .pad(dac_data[9]));
  sg13g2_IOPadOut16mA u_pad_dac_data_10 (.c2p(late[10]), .pad(dac_data[10]));
  sg13g2_IOPadOut16mA u_pad_dac_data_11 (.c2p(late[11]), .pad(dac_data[11]));
  sg13g2_IOPadOut16mA u_pad_dac_data_12 (.c2p(late[12]), .pad(dac_data[12]));
  sg13g2_IOPadOut16mA u_pad_dac_data_13 (.c2p(late[13]), .pad(dac_data[13]));
  sg13g2_IOPadOut16mA u_pad_dac_data_14 (.c2p(late[14]), .pad(dac_data[14]));
  sg13g2_IOPadOut16mA u_pad_dac_data_15 (.c2p(late[15]), .pad(dac_data[15]));

endmodule
