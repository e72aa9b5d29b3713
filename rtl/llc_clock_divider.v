// ----------------------------------------------------------------------------
// llc_clock_divider.v  AXI4-Lite clock, core clock divided by two
// ----------------------------------------------------------------------------

module llc_clock_divider (
  input  wire clk,
  input  wire rst_n,
  input  wire scan_en,
  output wire clk_axi,
  output reg  clk_axi_phase
);

  // The toggle is reset by the AXI4-Lite domain reset and is forced high
  // while it lasts, so clk_axi runs at the core rate and the synchronous
  // resets of the AXI4-Lite registers still take effect. A core reset leaves
  // the divider running.
  reg  toggle;
  wire toggle_next;

  assign toggle_next = !rst_n | !toggle;

  always @(posedge clk) begin
    toggle        <= toggle_next;
    clk_axi_phase <= toggle_next;
  end

  llc_clock_gate u_gate (
    .clk         (clk),
    .enable      (toggle),
    .test_enable (scan_en),
    .gated_clk   (clk_axi)
  );

endmodule
