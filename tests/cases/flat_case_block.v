// ----------------------------------------------------------------------------
// flat_case_block.v  Partition of the flat timing check's bad case
// ----------------------------------------------------------------------------
module flat_case_block (clk, d_in, d_out);
  input  clk;
  input  d_in;
  output d_out;

  wire clk_leaf;
  wire d_buf;
  wire q_n;

  BUFx2_ASAP7_75t_R    clock_buffer (.A(clk), .Y(clk_leaf));
  BUFx2_ASAP7_75t_R    input_buffer (.A(d_in), .Y(d_buf));
  DFFHQNx1_ASAP7_75t_R capture      (.D(d_buf), .CLK(clk_leaf), .QN(q_n));
  DFFHQNx1_ASAP7_75t_R launch       (.D(q_n), .CLK(clk_leaf), .QN(d_out));
endmodule
