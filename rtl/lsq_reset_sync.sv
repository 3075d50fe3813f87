// ============================================================================
// lsq_reset_sync.sv
// Reset synchronizer, asynchronous assertion and synchronous release
// ============================================================================

module lsq_reset_sync (
  input  logic clk_i,
  input  logic rst_ni,
  input  logic test_mode_i,
  output logic rst_no
);

  logic first_stage_q;
  logic second_stage_q;

  // The only flops of the block with an asynchronous reset, and they are
  // left out of the scan chains.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      first_stage_q  <= 1'b0;
      second_stage_q <= 1'b0;
    end else begin
      first_stage_q  <= 1'b1;
      second_stage_q <= first_stage_q;
    end
  end

  // Scan controls the reset directly in test mode.
  assign rst_no = test_mode_i ? rst_ni : second_stage_q;

endmodule
