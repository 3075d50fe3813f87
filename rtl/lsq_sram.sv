// ============================================================================
// lsq_sram.sv
// Store data macro with one read and one write port
// ============================================================================

module lsq_sram (
  input  logic        clk_i,
  input  logic        write_enable_i,
  input  logic [4:0]  write_address_i,
  input  logic [45:0] write_data_i,
  input  logic        read_enable_i,
  input  logic [4:0]  read_address_i,
  output logic [45:0] read_data_o
);

  fakeregfile_32x46 u_macro (
    .rclk      (clk_i),
    .wclk      (clk_i),
    .ren_in    (read_enable_i),
    .raddr_in  (read_address_i),
    .rdata_out (read_data_o),
    .wen_in    (write_enable_i),
    .waddr_in  (write_address_i),
    .wdata_in  (write_data_i),
    .wmask_in  ({46{1'b1}})
  );

endmodule
