// ----------------------------------------------------------------------------
// llc_memory_encoder.v  Memory (72,64) check byte of one word
// ----------------------------------------------------------------------------

module llc_memory_encoder (
  input  wire [63:0] data,
  output reg  [7:0]  check
);

  // H matrix columns of data bits 63 down to 0. Bits 0 to 55 take the
  // weight-3 bytes in decreasing order, bits 56 to 63 the eight largest
  // weight-5 bytes in decreasing order. The bank's own code uses the same
  // weights in increasing order, so a line must be re-encoded on its way out.
  localparam [511:0] COLUMNS = {
    8'd230, 8'd233, 8'd234, 8'd236, 8'd241, 8'd242, 8'd244, 8'd248,
    8'd7,   8'd11,  8'd13,  8'd14,  8'd19,  8'd21,  8'd22,  8'd25,
    8'd26,  8'd28,  8'd35,  8'd37,  8'd38,  8'd41,  8'd42,  8'd44,
    8'd49,  8'd50,  8'd52,  8'd56,  8'd67,  8'd69,  8'd70,  8'd73,
    8'd74,  8'd76,  8'd81,  8'd82,  8'd84,  8'd88,  8'd97,  8'd98,
    8'd100, 8'd104, 8'd112, 8'd131, 8'd133, 8'd134, 8'd137, 8'd138,
    8'd140, 8'd145, 8'd146, 8'd148, 8'd152, 8'd161, 8'd162, 8'd164,
    8'd168, 8'd176, 8'd193, 8'd194, 8'd196, 8'd200, 8'd208, 8'd224
  };

  integer i;

  always @* begin
    check = 8'd0;
    for (i = 0; i < 64; i = i + 1) begin
      check = check ^ (COLUMNS[8*i +: 8] & {8{data[i]}});
    end
  end

endmodule
