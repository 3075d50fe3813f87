// ============================================================================
// asap7_cells.v
// LVT clock gate mapped onto the kit's regular-Vt model
// ============================================================================

// The kit ships Verilog for its regular-Vt cells only. The LVT gate has the
// same function, so it reuses that model with its own latch and timing.
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  ICGx1_ASAP7_75t_R u_gate (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule
