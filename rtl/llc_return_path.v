// ----------------------------------------------------------------------------
// llc_return_path.v  OR chain of the bank read buses, return register
// ----------------------------------------------------------------------------

module llc_return_path #(
  parameter NUM_BANKS = 8
) (
  input  wire                     clk,

  input  wire [256*NUM_BANKS-1:0] bank_rd_data,
  input  wire [2*NUM_BANKS-1:0]   bank_rd_poison,
  input  wire [NUM_BANKS-1:0]     bank_rd_hit,
  input  wire [NUM_BANKS-1:0]     bank_rd_victim,
  input  wire [NUM_BANKS-1:0]     bank_rd_noway,
  input  wire [25*NUM_BANKS-1:0]  bank_rd_tag,

  output reg  [255:0]             return_data,
  output reg  [1:0]               return_poison,
  output reg                      return_hit,
  output reg                      return_victim,
  output reg                      return_noway,
  output reg  [24:0]              return_tag
);

  // A bank's output register is zero outside its own slots, so the buses
  // are ORed row by row from the farthest bank down and need no select.
  // Nothing else may sit between the bank registers and this register.
  reg [255:0] chain_data;
  reg [1:0]   chain_poison;
  reg         chain_hit;
  reg         chain_victim;
  reg         chain_noway;
  reg [24:0]  chain_tag;

  integer b;

  always @* begin
    chain_data   = 256'd0;
    chain_poison = 2'd0;
    chain_hit    = 1'b0;
    chain_victim = 1'b0;
    chain_noway  = 1'b0;
    chain_tag    = 25'd0;
    for (b = NUM_BANKS - 1; b >= 0; b = b - 1) begin
      chain_data   = chain_data   | bank_rd_data[256*b +: 256];
      chain_poison = chain_poison | bank_rd_poison[2*b +: 2];
      chain_hit    = chain_hit    | bank_rd_hit[b];
      chain_victim = chain_victim | bank_rd_victim[b];
      chain_noway  = chain_noway  | bank_rd_noway[b];
      chain_tag    = chain_tag    | bank_rd_tag[25*b +: 25];
    end
  end

  // Return register, beat 0 at t7 and beat 1 at t8
  always @(posedge clk) begin
    return_data   <= chain_data;
    return_poison <= chain_poison;
    return_hit    <= chain_hit;
    return_victim <= chain_victim;
    return_noway  <= chain_noway;
    return_tag    <= chain_tag;
  end

endmodule
