// ----------------------------------------------------------------------------
// fakeram7_64x256.v  Simulation model of the tag SRAM macro
// ----------------------------------------------------------------------------

// Same pins and read behaviour as the PDK's other fakeram models. The read
// port updates on every enabled edge, a write returns the old word, and an
// idle edge drives the output unknown. A write replaces the word.

module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input  wire [5:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [255:0] memory [0:63];

  integer index;

  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        // Unknown control corrupts the whole array
        for (index = 0; index < 64; index = index + 1)
          memory[index] <= {256{1'bx}};
        $display("warning: fakeram7_64x256 ce_in=1, we_in=%b, addr_in=%h", we_in, addr_in);
      end
      else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
