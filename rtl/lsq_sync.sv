// ============================================================================
// lsq_sync.sv
// Two-stage synchronizer into the clock of clk_i
// ============================================================================

module lsq_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk_i,
  input  logic [WIDTH-1:0] d_i,
  output logic [WIDTH-1:0] q_o
);

  logic [WIDTH-1:0] first_stage_q;
  logic [WIDTH-1:0] second_stage_q;

  always_ff @(posedge clk_i) begin
    first_stage_q  <= d_i;
    second_stage_q <= first_stage_q;
  end

  assign q_o = second_stage_q;

endmodule
