// ----------------------------------------------------------------------
// scan_broken_chain.v : two-flop chains, chain 7 skips a flop
// ----------------------------------------------------------------------

module svct (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [35:0] scan_in;
  output [35:0] scan_out;

  wire [35:0] middle;

  SDFHx1_ASAP7_75t_L \chain0_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(middle[0]));
  SDFHx1_ASAP7_75t_L \chain0_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L \chain1_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(middle[1]));
  SDFHx1_ASAP7_75t_L \chain1_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_L \chain2_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(middle[2]));
  SDFHx1_ASAP7_75t_L \chain2_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_L \chain3_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(middle[3]));
  SDFHx1_ASAP7_75t_L \chain3_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_L \chain4_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(middle[4]));
  SDFHx1_ASAP7_75t_L \chain4_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_L \chain5_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(middle[5]));
  SDFHx1_ASAP7_75t_L \chain5_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_L \chain6_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(middle[6]));
  SDFHx1_ASAP7_75t_L \chain6_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_L \chain7_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(middle[7]));
  SDFHx1_ASAP7_75t_L \chain7_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_L \chain8_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(middle[8]));
  SDFHx1_ASAP7_75t_L \chain8_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[8]), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_L \chain9_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(middle[9]));
  SDFHx1_ASAP7_75t_L \chain9_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[9]), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_L \chain10_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(middle[10]));
  SDFHx1_ASAP7_75t_L \chain10_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[10]), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_L \chain11_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(middle[11]));
  SDFHx1_ASAP7_75t_L \chain11_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[11]), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_L \chain12_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(middle[12]));
  SDFHx1_ASAP7_75t_L \chain12_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[12]), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_L \chain13_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(middle[13]));
  SDFHx1_ASAP7_75t_L \chain13_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[13]), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_L \chain14_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(middle[14]));
  SDFHx1_ASAP7_75t_L \chain14_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[14]), .QN(scan_out[14]));
  SDFHx1_ASAP7_75t_L \chain15_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(middle[15]));
  SDFHx1_ASAP7_75t_L \chain15_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[15]), .QN(scan_out[15]));
  SDFHx1_ASAP7_75t_L \chain16_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[16]), .QN(middle[16]));
  SDFHx1_ASAP7_75t_L \chain16_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[16]), .QN(scan_out[16]));
  SDFHx1_ASAP7_75t_L \chain17_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[17]), .QN(middle[17]));
  SDFHx1_ASAP7_75t_L \chain17_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[17]), .QN(scan_out[17]));
  SDFHx1_ASAP7_75t_L \chain18_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[18]), .QN(middle[18]));
  SDFHx1_ASAP7_75t_L \chain18_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[18]), .QN(scan_out[18]));
  SDFHx1_ASAP7_75t_L \chain19_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[19]), .QN(middle[19]));
  SDFHx1_ASAP7_75t_L \chain19_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[19]), .QN(scan_out[19]));
  SDFHx1_ASAP7_75t_L \chain20_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[20]), .QN(middle[20]));
  SDFHx1_ASAP7_75t_L \chain20_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[20]), .QN(scan_out[20]));
  SDFHx1_ASAP7_75t_L \chain21_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[21]), .QN(middle[21]));
  SDFHx1_ASAP7_75t_L \chain21_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[21]), .QN(scan_out[21]));
  SDFHx1_ASAP7_75t_L \chain22_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[22]), .QN(middle[22]));
  SDFHx1_ASAP7_75t_L \chain22_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[22]), .QN(scan_out[22]));
  SDFHx1_ASAP7_75t_L \chain23_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[23]), .QN(middle[23]));
  SDFHx1_ASAP7_75t_L \chain23_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[23]), .QN(scan_out[23]));
  SDFHx1_ASAP7_75t_L \chain24_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[24]), .QN(middle[24]));
  SDFHx1_ASAP7_75t_L \chain24_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[24]), .QN(scan_out[24]));
  SDFHx1_ASAP7_75t_L \chain25_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[25]), .QN(middle[25]));
  SDFHx1_ASAP7_75t_L \chain25_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[25]), .QN(scan_out[25]));
  SDFHx1_ASAP7_75t_L \chain26_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[26]), .QN(middle[26]));
  SDFHx1_ASAP7_75t_L \chain26_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[26]), .QN(scan_out[26]));
  SDFHx1_ASAP7_75t_L \chain27_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[27]), .QN(middle[27]));
  SDFHx1_ASAP7_75t_L \chain27_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[27]), .QN(scan_out[27]));
  SDFHx1_ASAP7_75t_L \chain28_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[28]), .QN(middle[28]));
  SDFHx1_ASAP7_75t_L \chain28_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[28]), .QN(scan_out[28]));
  SDFHx1_ASAP7_75t_L \chain29_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[29]), .QN(middle[29]));
  SDFHx1_ASAP7_75t_L \chain29_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[29]), .QN(scan_out[29]));
  SDFHx1_ASAP7_75t_L \chain30_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[30]), .QN(middle[30]));
  SDFHx1_ASAP7_75t_L \chain30_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[30]), .QN(scan_out[30]));
  SDFHx1_ASAP7_75t_L \chain31_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[31]), .QN(middle[31]));
  SDFHx1_ASAP7_75t_L \chain31_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[31]), .QN(scan_out[31]));
  SDFHx1_ASAP7_75t_L \chain32_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[32]), .QN(middle[32]));
  SDFHx1_ASAP7_75t_L \chain32_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[32]), .QN(scan_out[32]));
  SDFHx1_ASAP7_75t_L \chain33_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[33]), .QN(middle[33]));
  SDFHx1_ASAP7_75t_L \chain33_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[33]), .QN(scan_out[33]));
  SDFHx1_ASAP7_75t_L \chain34_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[34]), .QN(middle[34]));
  SDFHx1_ASAP7_75t_L \chain34_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[34]), .QN(scan_out[34]));
  SDFHx1_ASAP7_75t_L \chain35_first  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[35]), .QN(middle[35]));
  SDFHx1_ASAP7_75t_L \chain35_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[35]), .QN(scan_out[35]));

endmodule
