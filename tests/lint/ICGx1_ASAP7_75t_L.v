// ============================================================================
// ICGx1_ASAP7_75t_L.v
// Port list of the kit's clock gate for lint
// ============================================================================
/* verilator lint_off UNUSEDSIGNAL */
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  assign GCLK = CLK;

endmodule
/* verilator lint_on UNUSEDSIGNAL */
