// ----------------------------------------------------------------------------
// scan_ports_bad.v  Scan ports with one stray load and one bad enable
// ----------------------------------------------------------------------------
// Input of the failure test of scan_ports.py, with scan_ports_block.lef.
// Scan input 0 is sound: through a buffer and an inverter it reaches the SI
// pin of c0_0 and the block's scan_in[0]. Scan input 1 reaches the SI pin of
// c1_0 and also, through a NAND, the D pin of c1_1. The SE pin of c2_0 comes
// from an AND of scan_en and test_mode. Every other scan enable comes from
// scan_en through buffers or an inverter pair.

module scan_ports_case (clk, scan_en, test_mode, func_in, scan_in, scan_out);
  input        clk;
  input        scan_en;
  input        test_mode;
  input        func_in;
  input  [1:0] scan_in;
  output [2:0] scan_out;

  wire low;
  wire enable_buffered;
  wire enable_inverted;
  wire enable_restored;
  wire enable_gated;
  wire si0_buffered;
  wire si0_inverted;
  wire si1_buffered;
  wire si1_mixed;
  wire c0_0_qn;
  wire c1_0_qn;
  wire c1_1_qn;
  wire c2_0_qn;

  TIELOx1_ASAP7_75t_L tie (.L(low));

  // Scan enable tree
  BUFx2_ASAP7_75t_L  enable_buffer (.A(scan_en), .Y(enable_buffered));
  INVx1_ASAP7_75t_R  enable_flip   (.A(scan_en), .Y(enable_inverted));
  INVx2_ASAP7_75t_R  enable_unflip (.A(enable_inverted), .Y(enable_restored));
  AND2x2_ASAP7_75t_R enable_gate   (.A(scan_en), .B(test_mode), .Y(enable_gated));

  // Scan input 0
  BUFx2_ASAP7_75t_L  in0_buffer (.A(scan_in[0]), .Y(si0_buffered));
  INVx1_ASAP7_75t_R  in0_flip   (.A(si0_buffered), .Y(si0_inverted));
  SDFHx1_ASAP7_75t_L c0_0 (.CLK(clk), .D(func_in), .SE(enable_buffered), .SI(si0_inverted), .QN(c0_0_qn));
  scan_ports_block   u_block (.clk(clk), .scan_en(enable_restored), .scan_in({c0_0_qn, si0_buffered}),
                              .scan_out(scan_out[1:0]));

  // Scan input 1
  BUFx2_ASAP7_75t_L    in1_buffer (.A(scan_in[1]), .Y(si1_buffered));
  NAND2xp5_ASAP7_75t_R in1_mix    (.A(si1_buffered), .B(func_in), .Y(si1_mixed));
  SDFHx1_ASAP7_75t_L   c1_0 (.CLK(clk), .D(low),       .SE(enable_buffered), .SI(si1_buffered), .QN(c1_0_qn));
  SDFHx1_ASAP7_75t_L   c1_1 (.CLK(clk), .D(si1_mixed), .SE(enable_restored), .SI(c1_0_qn),      .QN(c1_1_qn));

  // Scan enable from logic
  SDFHx1_ASAP7_75t_L c2_0 (.CLK(clk), .D(low), .SE(enable_gated), .SI(c1_1_qn), .QN(c2_0_qn));

  assign scan_out[2] = c2_0_qn;

endmodule
