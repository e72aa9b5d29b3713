// ----------------------------------------------------------------------------
// flat_case_top.v  Top of the flat timing check's bad case
// ----------------------------------------------------------------------------
// Two copies of the partition in a chain. The second copy's clock runs
// through three extra buffers and the wire into the first copy is long, so
// the case misses setup across a boundary and the skew target.
module flat_case_top (clk, d_in, d_out);
  input  clk;
  input  d_in;
  output d_out;

  wire clk_root;
  wire clk_late_0;
  wire clk_late_1;
  wire clk_late_2;
  wire q_top;
  wire out_0;
  wire out_1;

  BUFx2_ASAP7_75t_R    root        (.A(clk), .Y(clk_root));
  BUFx2_ASAP7_75t_R    late_0      (.A(clk_root), .Y(clk_late_0));
  BUFx2_ASAP7_75t_R    late_1      (.A(clk_late_0), .Y(clk_late_1));
  BUFx2_ASAP7_75t_R    late_2      (.A(clk_late_1), .Y(clk_late_2));
  DFFHQNx1_ASAP7_75t_R source_flop (.D(d_in), .CLK(clk_root), .QN(q_top));
  DFFHQNx1_ASAP7_75t_R sink_flop   (.D(out_1), .CLK(clk_root), .QN(d_out));

  flat_case_block \part[0].u_part  (.clk(clk_root), .d_in(q_top), .d_out(out_0));
  flat_case_block \part[1].u_part  (.clk(clk_late_2), .d_in(out_0), .d_out(out_1));
endmodule
