// ----------------------------------------------------------------------------
// scan_shift_bad.v  Three scan chains, two of them miswired
// ----------------------------------------------------------------------------
// Input of the failure test of scan_shift.py, with scan_shift_bad_chains.txt.
// Chain 0 is sound and runs partly behind a clock gate. Chain 1 skips its
// second flop (c1_2 shifts from c1_0), so it is one stage shorter than its
// chain file says. Chain 2 has an inverter in one link, so its polarity is
// the opposite of its chain file's.

module scan_case (clk, scan_en, test_mode, scan_in, scan_out);
  input        clk;
  input        scan_en;
  input        test_mode;
  input  [2:0] scan_in;
  output [2:0] scan_out;

  wire low;
  wire gated_clk;
  wire c0_0_qn, c0_1_qn, c0_2_qn, c0_3_qn;
  wire c1_0_qn, c1_1_qn, c1_2_qn, c1_3_qn;
  wire c2_0_qn, c2_1_qn, c2_1_inverted, c2_2_qn, c2_3_qn;

  TIELOx1_ASAP7_75t_L tie (.L(low));
  ICGx1_ASAP7_75t_R   gate (.CLK(clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk));

  // Chain 0
  SDFHx1_ASAP7_75t_L  c0_0 (.CLK(clk),       .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(c0_0_qn));
  SDFHx1_ASAP7_75t_L  c0_1 (.CLK(clk),       .D(low), .SE(scan_en), .SI(c0_0_qn),    .QN(c0_1_qn));
  SDFHx2_ASAP7_75t_SL c0_2 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(c0_1_qn),    .QN(c0_2_qn));
  SDFHx1_ASAP7_75t_L  c0_3 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(c0_2_qn),    .QN(c0_3_qn));
  BUFx2_ASAP7_75t_L   out0 (.A(c0_3_qn), .Y(scan_out[0]));

  // Chain 1
  SDFHx1_ASAP7_75t_L  c1_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(c1_0_qn));
  SDFHx1_ASAP7_75t_L  c1_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(c1_0_qn),    .QN(c1_1_qn));
  SDFHx1_ASAP7_75t_L  c1_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(c1_0_qn),    .QN(c1_2_qn));
  SDFHx1_ASAP7_75t_L  c1_3 (.CLK(clk), .D(low), .SE(scan_en), .SI(c1_2_qn),    .QN(c1_3_qn));
  BUFx2_ASAP7_75t_L   out1 (.A(c1_3_qn), .Y(scan_out[1]));

  // Chain 2
  SDFHx1_ASAP7_75t_L  c2_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[2]),    .QN(c2_0_qn));
  SDFHx1_ASAP7_75t_L  c2_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(c2_0_qn),       .QN(c2_1_qn));
  INVx1_ASAP7_75t_L   flip (.A(c2_1_qn), .Y(c2_1_inverted));
  SDFHx1_ASAP7_75t_L  c2_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(c2_1_inverted), .QN(c2_2_qn));
  SDFHx1_ASAP7_75t_L  c2_3 (.CLK(clk), .D(low), .SE(scan_en), .SI(c2_2_qn),       .QN(c2_3_qn));
  BUFx2_ASAP7_75t_L   out2 (.A(c2_3_qn), .Y(scan_out[2]));

endmodule
