// ----------------------------------------------------------------------------
// llc_bank_decoder.v  Bank (72,64) Hsiao single-bit correction
// ----------------------------------------------------------------------------

module llc_bank_decoder (
  input  wire [63:0] data,
  input  wire [7:0]  syndrome,
  output wire [63:0] corrected,
  output wire        correctable,
  output wire        uncorrectable
);

  // Same column order as the encoder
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

  wire [63:0] flip;
  wire [7:0]  check_error;

  genvar i;
  generate
    for (i = 0; i < 64; i = i + 1) begin : g_data
      assign flip[i] = syndrome == COLUMNS[8*i +: 8];
    end

    for (i = 0; i < 8; i = i + 1) begin : g_check
      assign check_error[i] = syndrome == (8'd1 << i);
    end
  endgenerate

  // A syndrome of weight one is a check bit error; the data is already right.
  assign corrected     = data ^ flip;
  assign correctable   = |flip | |check_error;
  assign uncorrectable = |syndrome & ~correctable;

endmodule
