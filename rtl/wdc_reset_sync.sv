// ============================================================
// wdc_reset_sync.sv  Reset synchronizer with test-mode bypass
// ============================================================

module wdc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Tester drives the reset directly in scan modes. Each arm of the
  // bypass is kept as its own gate, so that synthesis adds no consensus
  // term through which the raw reset reaches the logic outside test mode.
  (* keep *) logic test_arm;
  (* keep *) logic sync_arm;

  assign test_arm  = test_mode & rst_n_in;
  assign sync_arm  = ~test_mode & stage2_q;
  assign rst_n_out = test_arm | sync_arm;

endmodule
