// ============================================================================
// fakeregfile_32x46_no_mask.v
// Faulty register file model without the write mask pin
// ============================================================================

module fakeregfile_32x46 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire [4:0]  raddr_in,
  output reg  [45:0] rdata_out,
  input  wire        wen_in,
  input  wire [4:0]  waddr_in,
  input  wire [45:0] wdata_in
);

  reg [45:0] memory [0:31];

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= wdata_in;
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
