// ----------------------------------------------------------------------------
// llc_bank_encoder.v  Bank (72,64) Hsiao check byte generator
// ----------------------------------------------------------------------------

module llc_bank_encoder (
  input  wire [63:0] data,
  output wire [7:0]  check
);

  // Column of data bit i: bits 0 to 55 take the byte values of weight 3 in
  // increasing order, bits 56 to 63 the first eight values of weight 5.
  function [511:0] hsiao_columns;
    input integer low_weight;
    input integer high_weight;
    reg   [8:0]   value;
    integer       weight;
    integer       low_count;
    integer       high_count;
    integer       i;
    begin
      hsiao_columns = 512'd0;
      low_count     = 0;
      high_count    = 56;
      for (value = 9'd0; value < 9'd256; value = value + 9'd1) begin
        weight = 0;
        for (i = 0; i < 8; i = i + 1)
          weight = weight + value[i];
        if (weight == low_weight && low_count < 56) begin
          hsiao_columns[8*low_count +: 8] = value[7:0];
          low_count = low_count + 1;
        end
        if (weight == high_weight && high_count < 64) begin
          hsiao_columns[8*high_count +: 8] = value[7:0];
          high_count = high_count + 1;
        end
      end
    end
  endfunction

  localparam [511:0] COLUMNS = hsiao_columns(3, 5);

  genvar row;
  genvar column;
  generate
    for (row = 0; row < 8; row = row + 1) begin : g_check
      wire [63:0] covered;

      for (column = 0; column < 64; column = column + 1) begin : g_bit
        assign covered[column] = data[column] & COLUMNS[8*column + row];
      end

      assign check[row] = ^covered;
    end
  endgenerate

endmodule
