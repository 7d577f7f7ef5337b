// Reset synchronizer
module lcr_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_n_sync
);

  logic stage1_qn;
  logic stage2_qn;

  // Clear stage1 and set stage2, so the inverting outputs chain without inverters
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .QN     (stage1_qn),
    .D      (1'b1),
    .RESETN (reset_n),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .QN     (stage2_qn),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (reset_n),
    .CLK    (clk)
  );

  // Bypass in test mode
  assign reset_n_sync = test_mode ? reset_n : stage2_qn;

endmodule
