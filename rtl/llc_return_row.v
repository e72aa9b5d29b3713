// ----------------------------------------------------------------------------
// llc_return_row.v  One bank row of the return OR chain
// ----------------------------------------------------------------------------

module llc_return_row #(
  parameter WIDTH = 286
) (
  input  wire [WIDTH-1:0] chain_in,
  input  wire [WIDTH-1:0] west_bus,
  input  wire [WIDTH-1:0] east_bus,
  output wire [WIDTH-1:0] chain_out
);

  assign chain_out = chain_in | west_bus | east_bus;

endmodule
