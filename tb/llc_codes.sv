// ----------------------------------------------------------------------------
// llc_codes.sv  Opcodes, registers, transactions and SEC-DED codes
// ----------------------------------------------------------------------------
package llc_codes_pkg;

  // --------------------------------------------------------------------------
  // Opcodes, status codes and registers
  // --------------------------------------------------------------------------
  localparam bit [2:0] OP_READ  = 3'd0;
  localparam bit [2:0] OP_WRITE = 3'd1;
  localparam bit [2:0] OP_SNOOP = 3'd2;
  localparam bit [2:0] OP_FILL  = 3'd3;
  localparam bit [2:0] OP_EVICT = 3'd4;

  localparam bit [1:0] ST_DONE = 2'd0;
  localparam bit [1:0] ST_HIT  = 2'd1;
  localparam bit [1:0] ST_MISS = 2'd2;
  localparam bit [1:0] ST_ERR  = 2'd3;

  localparam bit [11:0] REG_CONFIG        = 12'h000;
  localparam bit [11:0] REG_STATUS        = 12'h004;
  localparam bit [11:0] REG_IRQ_STATUS    = 12'h008;
  localparam bit [11:0] REG_IRQ_ENABLE    = 12'h00C;
  localparam bit [11:0] REG_WAY_DISABLE0  = 12'h010;
  localparam bit [11:0] REG_WAY_DISABLE1  = 12'h014;
  localparam bit [11:0] REG_CE_COUNT      = 12'h020;
  localparam bit [11:0] REG_UE_COUNT      = 12'h024;
  localparam bit [11:0] REG_TAG_COUNT     = 12'h028;
  localparam bit [11:0] REG_REQ_ERR_COUNT = 12'h02C;
  localparam bit [11:0] REG_ERR_LOG0      = 12'h030;
  localparam bit [11:0] REG_ERR_LOG1      = 12'h034;
  localparam bit [11:0] REG_INJECT        = 12'h040;

  localparam bit [31:0] CONFIG_VALUE = 32'h0040_0708;

  localparam int IRQ_CE      = 0;
  localparam int IRQ_UE      = 1;
  localparam int IRQ_TAG     = 2;
  localparam int IRQ_REQ_ERR = 3;

  localparam int LOG_CE  = 0;
  localparam int LOG_UE  = 1;
  localparam int LOG_TAG = 2;

  // --------------------------------------------------------------------------
  // Transactions
  // --------------------------------------------------------------------------
  typedef struct {
    bit [2:0]   op;
    bit [39:0]  addr;
    bit [7:0]   id;
    bit         has_id;
    bit [511:0] data;
    bit [63:0]  mask;
    bit [3:0]   poison;
    bit         from_memory;
    bit         burst;
    longint     seq;
    int         spacing;
  } request_t;

  typedef struct {
    bit [1:0]   status;
    bit [511:0] data;
    bit [3:0]   poison;
    bit         victim;
    bit [39:0]  victim_addr;
    bit [511:0] victim_data;
    bit [3:0]   victim_poison;
  } result_t;

  typedef struct {
    bit [7:0]   id;
    longint     seq;
    bit [33:0]  line;
    int         set_index;
    bit [2:0]   op;
    bit [1:0]   status;
    bit [511:0] data;
    bit [3:0]   poison;
    longint     accept_cycle;
    bit         burst;
    bit         full;
  } expect_t;

  typedef struct {
    bit [39:0]  addr;
    bit [511:0] data;
    bit [3:0]   poison;
    bit [63:0]  check;
    longint     seq;
    int         set_index;
    longint     beat_cycle;
  } victim_t;

  // --------------------------------------------------------------------------
  // Bank and memory (72,64) codes
  // --------------------------------------------------------------------------
  class llc_ecc;
    bit [7:0]  bank_column   [64];
    bit [7:0]  memory_column [64];
    bit [63:0] bank_cover    [8];
    bit [63:0] memory_cover  [8];

    function new();
      bit [7:0] weight3 [56];
      bit [7:0] weight5 [56];
      int       count3;
      int       count5;
      bit [7:0] value;

      count3 = 0;
      count5 = 0;
      for (int v = 0; v < 256; v++) begin
        value = v[7:0];
        if ($countones(value) == 3) begin
          weight3[count3] = value;
          count3++;
        end
        if ($countones(value) == 5) begin
          weight5[count5] = value;
          count5++;
        end
      end

      for (int i = 0; i < 56; i++) begin
        bank_column[i]   = weight3[i];
        memory_column[i] = weight3[55 - i];
      end
      for (int i = 0; i < 8; i++) begin
        bank_column[56 + i]   = weight5[i];
        memory_column[56 + i] = weight5[55 - i];
      end

      for (int j = 0; j < 8; j++) begin
        bank_cover[j]   = '0;
        memory_cover[j] = '0;
        for (int i = 0; i < 64; i++) begin
          bank_cover[j][i]   = bank_column[i][j];
          memory_cover[j][i] = memory_column[i][j];
        end
      end
    endfunction

    function bit [7:0] bank_check(bit [63:0] data);
      bit [7:0] check;
      for (int j = 0; j < 8; j++) begin
        check[j] = ^(data & bank_cover[j]);
      end
      return check;
    endfunction

    function bit [7:0] memory_check(bit [63:0] data);
      bit [7:0] check;
      for (int j = 0; j < 8; j++) begin
        check[j] = ^(data & memory_cover[j]);
      end
      return check;
    endfunction

    // Kind: 0 clean, 1 corrected, 2 uncorrectable
    function void bank_decode(input bit [71:0] word, output bit [63:0] data,
                              output bit [7:0] syndrome, output int kind);
      data     = word[63:0];
      syndrome = word[71:64] ^ bank_check(word[63:0]);
      kind     = 0;
      if (syndrome == 8'd0) begin
        return;
      end
      if ($countones(syndrome) == 1) begin
        kind = 1;
        return;
      end
      for (int i = 0; i < 64; i++) begin
        if (bank_column[i] == syndrome) begin
          data[i] = ~data[i];
          kind    = 1;
          return;
        end
      end
      kind = 2;
    endfunction
  endclass

endpackage
