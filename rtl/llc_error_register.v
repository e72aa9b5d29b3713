// ----------------------------------------------------------------------------
// llc_error_register.v  Bank error events registered at the spine base
// ----------------------------------------------------------------------------

module llc_error_register #(
  parameter NUM_BANKS = 8
) (
  input  wire                   clk,
  input  wire                   rst_n,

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

  output reg  [NUM_BANKS-1:0]   event_inject_done,
  output reg  [3*NUM_BANKS-1:0] event_ce_count,
  output reg  [3*NUM_BANKS-1:0] event_ue_count,
  output reg  [4*NUM_BANKS-1:0] event_tag_count,
  output reg  [NUM_BANKS-1:0]   event_valid,
  output reg  [2*NUM_BANKS-1:0] event_type,
  output reg  [6*NUM_BANKS-1:0] event_set,
  output reg  [3*NUM_BANKS-1:0] event_way,
  output reg  [3*NUM_BANKS-1:0] event_word,
  output reg  [8*NUM_BANKS-1:0] event_syndrome
);

  // The flight from the farthest bank takes the whole cycle, so the control
  // registers see the events one cycle later, from this register.
  always @(posedge clk) begin
    if (!rst_n) begin
      event_inject_done <= {NUM_BANKS{1'b0}};
      event_ce_count    <= {3*NUM_BANKS{1'b0}};
      event_ue_count    <= {3*NUM_BANKS{1'b0}};
      event_tag_count   <= {4*NUM_BANKS{1'b0}};
      event_valid       <= {NUM_BANKS{1'b0}};
    end else begin
      event_inject_done <= bank_inject_done;
      event_ce_count    <= bank_ce_count;
      event_ue_count    <= bank_ue_count;
      event_tag_count   <= bank_tag_count;
      event_valid       <= bank_err_valid;
    end
  end

  // Log fields, read only with their valid bit
  always @(posedge clk) begin
    event_type     <= bank_err_type;
    event_set      <= bank_err_set;
    event_way      <= bank_err_way;
    event_word     <= bank_err_word;
    event_syndrome <= bank_err_syndrome;
  end

endmodule
