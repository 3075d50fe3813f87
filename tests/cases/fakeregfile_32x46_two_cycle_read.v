// ============================================================================
// fakeregfile_32x46_two_cycle_read.v
// Faulty register file model with a two-cycle read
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
  reg [45:0] word_q;

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Fault: a second register stage on the read data
  always @(posedge rclk) begin
    if (ren_in) begin
      word_q <= memory[raddr_in];
    end
    rdata_out <= word_q;
  end

  always @(posedge rclk) begin
    assert (!(ren_in && wen_in && raddr_in == waddr_in))
      else $error("fakeregfile_32x46: read and write of word %0d on one edge", raddr_in);
  end

endmodule
