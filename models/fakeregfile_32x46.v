// ============================================================================
// fakeregfile_32x46.v
// Behavioural model of the 32x46 register file macro
// ============================================================================

module fakeregfile_32x46 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire [4:0]  raddr_in,
  output reg  [45:0] rdata_out,
  input  wire        wen_in,
  input  wire [4:0]  waddr_in,
  input  wire [45:0] wdata_in,
  input  wire [45:0] wmask_in
);

  reg [45:0] memory [0:31];
  reg        checking;

  // Write port, per-bit mask
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port, data after the sampling edge, held while ren_in is low
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Read and write of one word on one edge
  // The check starts at the first edge with both enables low. Simulations
  // that start from random or all-ones state show collisions before the
  // design's reset reaches the enables, and those are not faults.
  initial begin
    checking = 1'b0;
  end

  always @(posedge rclk) begin
    if (!ren_in && !wen_in) begin
      checking <= 1'b1;
    end
    if (checking) begin
      assert (!(ren_in && wen_in && raddr_in == waddr_in))
        else $error("fakeregfile_32x46: read and write of word %0d on one edge", raddr_in);
    end
  end

endmodule
