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
  // Each row is its own instance so that its gates are placed at that row of
  // the spine, where they also serve as the repeaters of the chain. Nothing
  // else may sit between the bank registers and the return register.
  localparam WIDTH = 286;
  localparam ROWS  = (NUM_BANKS + 1) / 2;

  wire [WIDTH*2*ROWS-1:0] bank_bus;
  wire [WIDTH*(ROWS+1)-1:0] chain;

  genvar b;
  genvar r;

  // Bank buses
  generate
    for (b = 0; b < 2 * ROWS; b = b + 1) begin : g_bus
      if (b < NUM_BANKS) begin : g_present
        assign bank_bus[WIDTH*b +: WIDTH] = {bank_rd_data[256*b +: 256],
                                             bank_rd_poison[2*b +: 2],
                                             bank_rd_hit[b],
                                             bank_rd_victim[b],
                                             bank_rd_noway[b],
                                             bank_rd_tag[25*b +: 25]};
      end else begin : g_missing
        assign bank_bus[WIDTH*b +: WIDTH] = {WIDTH{1'b0}};
      end
    end
  endgenerate

  // Chain from the farthest row down
  assign chain[WIDTH*ROWS +: WIDTH] = {WIDTH{1'b0}};

  generate
    for (r = 0; r < ROWS; r = r + 1) begin : g_row
      llc_return_row #(
        .WIDTH (WIDTH)
      ) u_row (
        .chain_in  (chain[WIDTH*(r+1) +: WIDTH]),
        .west_bus  (bank_bus[WIDTH*(2*r) +: WIDTH]),
        .east_bus  (bank_bus[WIDTH*(2*r+1) +: WIDTH]),
        .chain_out (chain[WIDTH*r +: WIDTH])
      );
    end
  endgenerate

  wire [255:0] chain_data;
  wire [1:0]   chain_poison;
  wire         chain_hit;
  wire         chain_victim;
  wire         chain_noway;
  wire [24:0]  chain_tag;

  assign {chain_data, chain_poison, chain_hit, chain_victim, chain_noway, chain_tag} = chain[WIDTH-1:0];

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
