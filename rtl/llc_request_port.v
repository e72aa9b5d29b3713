// ----------------------------------------------------------------------------
// llc_request_port.v  Request port register, head of the queue
// ----------------------------------------------------------------------------

module llc_request_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        enable,

  input  wire        req_valid,
  output reg         req_ready,
  input  wire [2:0]  req_op,
  input  wire [39:0] req_addr,
  input  wire [7:0]  req_id,

  input  wire        issue,
  output reg         head_valid,
  output reg  [2:0]  head_op,
  output reg  [39:0] head_addr,
  output reg  [7:0]  head_id
);

  wire accept;
  wire head_valid_next;

  assign accept          = req_valid & req_ready;
  assign head_valid_next = accept | (head_valid & !issue);

  // Head and ready
  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      req_ready  <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      req_ready  <= enable & !head_valid_next;
    end
  end

  // Payload, loaded while the register is empty
  always @(posedge clk) begin
    if (req_ready) begin
      head_op   <= req_op;
      head_addr <= req_addr;
      head_id   <= req_id;
    end
  end

endmodule
