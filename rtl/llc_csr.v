// ----------------------------------------------------------------------------
// llc_csr.v  Control registers, counters and error log
// ----------------------------------------------------------------------------

module llc_csr #(
  parameter NUM_BANKS = 8
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   axi_rst_n,
  input  wire                   sweep_done,

  // Register access from the AXI4-Lite registers
  input  wire                   write_request,
  input  wire [11:0]            write_addr,
  input  wire [31:0]            write_data,
  input  wire [3:0]             write_strobe,
  output reg                    write_ack,
  output reg                    write_error,
  input  wire                   read_request,
  input  wire [11:0]            read_addr,
  output reg                    read_ack,
  output reg  [31:0]            read_data,
  output reg                    read_error,
  output wire                   interrupt,

  // Error events
  input  wire                   request_error,
  input  wire [NUM_BANKS-1:0]   bank_inject_done,
  input  wire [3*NUM_BANKS-1:0] bank_ce_count,
  input  wire [3*NUM_BANKS-1:0] bank_ue_count,
  input  wire [4*NUM_BANKS-1:0] bank_tag_count,
  input  wire [NUM_BANKS-1:0]   bank_err_valid,
  input  wire [2*NUM_BANKS-1:0] bank_err_type,
  input  wire [6*NUM_BANKS-1:0] bank_err_set,
  input  wire [3*NUM_BANKS-1:0] bank_err_way,
  input  wire [3*NUM_BANKS-1:0] bank_err_word,
  input  wire [8*NUM_BANKS-1:0] bank_err_syndrome,

  // Bank configuration
  output reg  [8*NUM_BANKS-1:0] cfg_way_disable,
  output wire [NUM_BANKS-1:0]   cfg_inject_arm,
  output reg                    cfg_inject_tag,
  output reg                    cfg_inject_double,
  output reg  [2:0]             cfg_inject_word,
  output reg  [6:0]             cfg_inject_bit0,
  output reg  [6:0]             cfg_inject_bit1
);

  // --------------------------------------------------------------------------
  // Register map, word index
  // --------------------------------------------------------------------------

  localparam [9:0] REG_CONFIG        = 10'h000;
  localparam [9:0] REG_STATUS        = 10'h001;
  localparam [9:0] REG_IRQ_STATUS    = 10'h002;
  localparam [9:0] REG_IRQ_ENABLE    = 10'h003;
  localparam [9:0] REG_WAY_DISABLE0  = 10'h004;
  localparam [9:0] REG_WAY_DISABLE1  = 10'h005;
  localparam [9:0] REG_CE_COUNT      = 10'h008;
  localparam [9:0] REG_UE_COUNT      = 10'h009;
  localparam [9:0] REG_TAG_COUNT     = 10'h00a;
  localparam [9:0] REG_REQ_ERR_COUNT = 10'h00b;
  localparam [9:0] REG_ERR_LOG0      = 10'h00c;
  localparam [9:0] REG_ERR_LOG1      = 10'h00d;
  localparam [9:0] REG_INJECT        = 10'h010;

  localparam [31:0] BANKS_COUNT      = NUM_BANKS;
  localparam [3:0] BANKS_FIELD       = BANKS_COUNT[3:0];
  localparam [3:0] WAYS_FIELD        = 4'd7;
  localparam [7:0] SETS_FIELD        = 8'd64;

  // --------------------------------------------------------------------------
  // Error events, one register at the spine base
  // --------------------------------------------------------------------------

  // Each count field comes from at most one bank in a cycle, so the banks'
  // counts are ORed. Log records of two banks can meet (a tag error of one
  // operation and a data error of an older one), so the lowest bank is
  // logged and the other sets the overflow flag. A bank's record carries
  // one error of its cycle (the tag error ahead of beat 0's words, the
  // first bad word of a beat), while its counts carry all of them, so
  // counts that add to more than one error set the overflow flag as well
  // (Irvine-LLC ports and registers, section 5.1).
  reg  [2:0] event_ce;
  reg  [2:0] event_ue;
  reg  [3:0] event_tag;
  reg        event_request;
  reg        event_inject_done;
  reg        event_log;
  reg        event_log_extra;
  reg  [1:0] event_type;
  reg  [2:0] event_bank;
  reg  [5:0] event_set;
  reg  [2:0] event_way;
  reg  [2:0] event_word;
  reg  [7:0] event_syndrome;

  reg  [2:0] any_ce;
  reg  [2:0] any_ue;
  reg  [3:0] any_tag;
  reg  [2:0] first_bank;
  reg  [NUM_BANKS-1:0] later_valid;
  reg        several_errors;

  integer b;

  always @* begin
    any_ce      = 3'd0;
    any_ue      = 3'd0;
    any_tag     = 4'd0;
    first_bank  = 3'd0;
    later_valid = bank_err_valid;
    for (b = NUM_BANKS - 1; b >= 0; b = b - 1) begin
      any_ce  = any_ce  | bank_ce_count[3*b +: 3];
      any_ue  = any_ue  | bank_ue_count[3*b +: 3];
      any_tag = any_tag | bank_tag_count[4*b +: 4];
      if (bank_err_valid[b]) begin
        first_bank = b[2:0];
      end
    end
    later_valid[first_bank] = 1'b0;
    several_errors = (any_ce > 3'd1) | (any_ue > 3'd1) | (any_tag > 4'd1) |
                     ({1'b0, any_ce != 3'd0} + {1'b0, any_ue != 3'd0} + {1'b0, any_tag != 4'd0} > 2'd1);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      event_ce          <= 3'd0;
      event_ue          <= 3'd0;
      event_tag         <= 4'd0;
      event_request     <= 1'b0;
      event_inject_done <= 1'b0;
      event_log         <= 1'b0;
      event_log_extra   <= 1'b0;
    end else begin
      event_ce          <= any_ce;
      event_ue          <= any_ue;
      event_tag         <= any_tag;
      event_request     <= request_error;
      event_inject_done <= |bank_inject_done;
      event_log         <= |bank_err_valid;
      event_log_extra   <= |later_valid | several_errors;
    end
  end

  always @(posedge clk) begin
    event_type     <= bank_err_type[2*first_bank +: 2];
    event_bank     <= first_bank;
    event_set      <= bank_err_set[6*first_bank +: 6];
    event_way      <= bank_err_way[3*first_bank +: 3];
    event_word     <= bank_err_word[3*first_bank +: 3];
    event_syndrome <= bank_err_syndrome[8*first_bank +: 8];
  end

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  // A request is pending while its toggle differs from the acknowledge.
  // Nothing is written while either domain is in reset. Address bits [1:0]
  // are ignored.
  wire       domains_up;
  wire       write_now;
  wire [9:0] write_index;

  assign domains_up  = rst_n & axi_rst_n;
  assign write_now   = domains_up & (write_request != write_ack);
  assign write_index = write_addr[11:2];

  /* verilator lint_off UNUSEDSIGNAL */
  wire [3:0] byte_offset_unused = {write_addr[1:0], read_addr[1:0]};
  /* verilator lint_on UNUSEDSIGNAL */

  // One select per word of the map
  wire [16:0] write_select;

  genvar g;
  generate
    for (g = 0; g < 17; g = g + 1) begin : write_decode
      assign write_select[g] = write_now & (write_index == g);
    end
  endgenerate

  wire [3:0] irq_cleared;

  assign irq_cleared = (write_select[REG_IRQ_STATUS[4:0]] & write_strobe[0]) ? write_data[3:0] : 4'd0;

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------

  reg  [3:0] irq_status;
  reg  [3:0] irq_enable;
  wire [3:0] irq_raised;

  assign irq_raised = {event_request, event_tag != 4'd0, event_ue != 3'd0, event_ce != 3'd0};

  always @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
    end else begin
      irq_status <= (irq_status & ~irq_cleared) | irq_raised;
      if (write_select[REG_IRQ_ENABLE[4:0]] & write_strobe[0]) begin
        irq_enable <= write_data[3:0];
      end
    end
  end

  assign interrupt = |(irq_status & irq_enable);

  // --------------------------------------------------------------------------
  // Way disables
  // --------------------------------------------------------------------------

  generate
    for (g = 0; g < NUM_BANKS; g = g + 1) begin : way_disable
      localparam [9:0] INDEX = REG_WAY_DISABLE0 + g / 4;
      localparam       LANE  = g % 4;

      always @(posedge clk) begin
        if (!rst_n) begin
          cfg_way_disable[8*g+7:8*g] <= 8'd0;
        end else if (write_select[INDEX[4:0]] & write_strobe[LANE]) begin
          cfg_way_disable[8*g+7:8*g] <= write_data[8*LANE+7:8*LANE];
        end
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // Any write clears a counter, whatever its data and strobes, and an event
  // of the same cycle still counts. The clear selects behind the adder to
  // keep the access decode short.
  reg [15:0] ce_count;
  reg [15:0] ue_count;
  reg [15:0] tag_count;
  reg [15:0] request_count;

  function [15:0] count_up;
    input [15:0] value;
    input [3:0]  amount;
    reg   [16:0] sum;
    begin
      sum      = {1'b0, value} + {13'd0, amount};
      count_up = sum[16] ? 16'hffff : sum[15:0];
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      ce_count      <= 16'd0;
      ue_count      <= 16'd0;
      tag_count     <= 16'd0;
      request_count <= 16'd0;
    end else begin
      ce_count      <= write_select[REG_CE_COUNT[4:0]] ? {13'd0, event_ce} : count_up(ce_count, {1'b0, event_ce});
      ue_count      <= write_select[REG_UE_COUNT[4:0]] ? {13'd0, event_ue} : count_up(ue_count, {1'b0, event_ue});
      tag_count     <= write_select[REG_TAG_COUNT[4:0]] ? {12'd0, event_tag} : count_up(tag_count, event_tag);
      request_count <= write_select[REG_REQ_ERR_COUNT[4:0]] ? {15'd0, event_request} : count_up(request_count, {3'd0, event_request});
    end
  end

  // --------------------------------------------------------------------------
  // Error log
  // --------------------------------------------------------------------------

  reg       log_valid;
  reg       log_overflow;
  reg [1:0] log_type;
  reg [2:0] log_bank;
  reg [5:0] log_set;
  reg [2:0] log_way;
  reg [2:0] log_word;
  reg [7:0] log_syndrome;

  wire      log_clear;
  wire      log_capture;

  // Any write to ERR_LOG0 clears both log registers
  assign log_clear   = write_select[REG_ERR_LOG0[4:0]];
  assign log_capture = event_log & (log_clear | !log_valid);

  always @(posedge clk) begin
    if (!rst_n) begin
      log_valid    <= 1'b0;
      log_overflow <= 1'b0;
    end else if (log_capture) begin
      log_valid    <= 1'b1;
      log_overflow <= event_log_extra;
    end else if (log_clear) begin
      log_valid    <= 1'b0;
      log_overflow <= 1'b0;
    end else if (event_log) begin
      log_overflow <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      log_type     <= 2'd0;
      log_bank     <= 3'd0;
      log_set      <= 6'd0;
      log_way      <= 3'd0;
      log_word     <= 3'd0;
      log_syndrome <= 8'd0;
    end else if (log_capture) begin
      log_type     <= event_type;
      log_bank     <= event_bank;
      log_set      <= event_set;
      log_way      <= event_way;
      log_word     <= event_word;
      log_syndrome <= event_syndrome;
    end else if (log_clear) begin
      log_type     <= 2'd0;
      log_bank     <= 3'd0;
      log_set      <= 6'd0;
      log_way      <= 3'd0;
      log_word     <= 3'd0;
      log_syndrome <= 8'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Error injection
  // --------------------------------------------------------------------------

  reg       inject_arm;
  reg [2:0] inject_bank;

  always @(posedge clk) begin
    if (!rst_n) begin
      inject_arm        <= 1'b0;
      cfg_inject_tag    <= 1'b0;
      cfg_inject_double <= 1'b0;
      inject_bank       <= 3'd0;
      cfg_inject_word   <= 3'd0;
      cfg_inject_bit0   <= 7'd0;
      cfg_inject_bit1   <= 7'd0;
    end else begin
      if (write_select[REG_INJECT[4:0]] & write_strobe[0]) begin
        inject_arm        <= write_data[0];
        cfg_inject_tag    <= write_data[1];
        cfg_inject_double <= write_data[2];
        inject_bank       <= write_data[6:4];
      end else if (event_inject_done) begin
        inject_arm <= 1'b0;
      end
      if (write_select[REG_INJECT[4:0]] & write_strobe[1]) begin
        cfg_inject_word <= write_data[10:8];
      end
      if (write_select[REG_INJECT[4:0]] & write_strobe[2]) begin
        cfg_inject_bit0 <= write_data[22:16];
      end
      if (write_select[REG_INJECT[4:0]] & write_strobe[3]) begin
        cfg_inject_bit1 <= write_data[30:24];
      end
    end
  end

  generate
    for (g = 0; g < NUM_BANKS; g = g + 1) begin : inject_target
      assign cfg_inject_arm[g] = inject_arm & (inject_bank == g);
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  wire [63:0] way_disable_all;
  wire [9:0]  read_index;
  reg  [31:0] read_value;
  reg         read_mapped;

  assign way_disable_all[8*NUM_BANKS-1:0] = cfg_way_disable;
  assign read_index                       = read_addr[11:2];

  // Missing banks read as zero
  generate
    if (NUM_BANKS < 8) begin : way_disable_pad
      assign way_disable_all[63:8*NUM_BANKS] = {(64-8*NUM_BANKS){1'b0}};
    end
  endgenerate

  always @* begin
    read_value  = 32'd0;
    read_mapped = 1'b1;
    case (read_index)
      REG_CONFIG:        read_value = {8'd0, SETS_FIELD, 4'd0, WAYS_FIELD, 4'd0, BANKS_FIELD};
      REG_STATUS:        read_value = {31'd0, sweep_done};
      REG_IRQ_STATUS:    read_value = {28'd0, irq_status};
      REG_IRQ_ENABLE:    read_value = {28'd0, irq_enable};
      REG_WAY_DISABLE0:  read_value = way_disable_all[31:0];
      REG_WAY_DISABLE1:  read_value = way_disable_all[63:32];
      REG_CE_COUNT:      read_value = {16'd0, ce_count};
      REG_UE_COUNT:      read_value = {16'd0, ue_count};
      REG_TAG_COUNT:     read_value = {16'd0, tag_count};
      REG_REQ_ERR_COUNT: read_value = {16'd0, request_count};
      REG_ERR_LOG0:      read_value = {13'd0, log_word, log_way, log_set, log_bank, log_type, log_overflow, log_valid};
      REG_ERR_LOG1:      read_value = {24'd0, log_syndrome};
      REG_INJECT:        read_value = {1'b0, cfg_inject_bit1, 1'b0, cfg_inject_bit0, 5'd0, cfg_inject_word,
                                       1'b0, inject_bank, 1'b0, cfg_inject_double, cfg_inject_tag, inject_arm};
      default:           read_mapped = 1'b0;
    endcase
    if (!read_mapped) begin
      read_value = 32'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Acknowledges
  // --------------------------------------------------------------------------

  // In either reset the acknowledges follow the requests, so no stale
  // request is left when both domains come up. A transfer that meets a core
  // reset still answers by the map, but its write is lost and its read
  // returns the old or the reset value.
  wire write_mapped;

  assign write_mapped = (write_index == REG_CONFIG)
                      | (write_index == REG_STATUS)
                      | (write_index == REG_IRQ_STATUS)
                      | (write_index == REG_IRQ_ENABLE)
                      | (write_index == REG_WAY_DISABLE0)
                      | (write_index == REG_WAY_DISABLE1)
                      | (write_index == REG_CE_COUNT)
                      | (write_index == REG_UE_COUNT)
                      | (write_index == REG_TAG_COUNT)
                      | (write_index == REG_REQ_ERR_COUNT)
                      | (write_index == REG_ERR_LOG0)
                      | (write_index == REG_ERR_LOG1)
                      | (write_index == REG_INJECT);

  always @(posedge clk) begin
    if (!domains_up) begin
      write_ack   <= write_request;
      write_error <= !write_mapped;
      read_ack    <= read_request;
      read_error  <= !read_mapped;
      read_data   <= read_value;
    end else begin
      if (write_now) begin
        write_ack   <= write_request;
        write_error <= !write_mapped;
      end
      if (read_request != read_ack) begin
        read_ack   <= read_request;
        read_error <= !read_mapped;
        read_data  <= read_value;
      end
    end
  end

endmodule
