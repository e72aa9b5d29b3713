// ----------------------------------------------------------------------------
// llc_reset_sync.v  Reset synchronizer and release pipeline
// ----------------------------------------------------------------------------

module llc_reset_sync (
  input  wire clk,
  input  wire rst_async_n,
  input  wire test_mode,
  output wire rst_n
);

  // --------------------------------------------------------------------------
  // Synchronizer
  // --------------------------------------------------------------------------

  // The two stages are kit cells so that they keep their names and stay out
  // of the scan chains. The cell has only a QN output, so the first stage is
  // preset through RESETN and the second cleared through SETN: the inversions
  // cancel and no gate sits between the stages.
  wire first_qn;
  wire second_qn;

  DFFASRHQNx1_ASAP7_75t_R u_sync_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_async_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_sync_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_async_n),
    .QN     (second_qn)
  );

  // --------------------------------------------------------------------------
  // Test bypass and release pipeline
  // --------------------------------------------------------------------------

  wire released;
  reg  stage_one;
  reg  stage_two;

  assign released = test_mode ? rst_async_n : second_qn;

  always @(posedge clk) begin
    stage_one <= released;
    stage_two <= stage_one;
  end

  assign rst_n = stage_two;

endmodule
