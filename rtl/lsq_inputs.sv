// ============================================================================
// lsq_inputs.sv
// Entry registers of the load and store ports
// ============================================================================

module lsq_inputs
  import lsq_pkg::*;
(
  input  logic                                      clk_i,
  input  logic                                      rst_ni,
  input  logic                                      scan_en_i,

  input  logic [LOAD_PORTS-1:0]                     ld_valid_i,
  input  logic [LOAD_PORTS-1:0][LD_PAYLOAD_W-1:0]   ld_payload_i,
  input  logic [LOAD_PORTS-1:0]                     ld_ready_i,
  input  logic [STORE_PORTS-1:0]                    sta_valid_i,
  input  logic [STORE_PORTS-1:0][STA_PAYLOAD_W-1:0] sta_payload_i,
  input  logic [STORE_PORTS-1:0]                    sta_ready_i,
  input  logic [STORE_PORTS-1:0]                    std_valid_i,
  input  logic [STORE_PORTS-1:0][STD_PAYLOAD_W-1:0] std_payload_i,

  output logic [LOAD_PORTS-1:0]                     ld_accepted_o,
  output logic [LOAD_PORTS-1:0][LD_PAYLOAD_W-1:0]   ld_payload_o,
  output logic [STORE_PORTS-1:0]                    sta_accepted_o,
  output logic [STORE_PORTS-1:0][STA_PAYLOAD_W-1:0] sta_payload_o,
  output logic [STORE_PORTS-1:0]                    std_accepted_o,
  output logic [STORE_PORTS-1:0][STD_PAYLOAD_W-1:0] std_payload_o
);

  // The payloads are captured with no logic in front. The ready that went
  // with each valid is kept one more cycle, so acceptance is formed behind
  // the registers.

  logic [LOAD_PORTS-1:0]  ld_valid_q;
  logic [LOAD_PORTS-1:0]  ld_ready_q;
  logic [STORE_PORTS-1:0] sta_valid_q;
  logic [STORE_PORTS-1:0] sta_ready_q;
  logic [STORE_PORTS-1:0] std_valid_q;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      ld_valid_q  <= '0;
      ld_ready_q  <= '0;
      sta_valid_q <= '0;
      sta_ready_q <= '0;
      std_valid_q <= '0;
    end else begin
      ld_valid_q  <= ld_valid_i;
      ld_ready_q  <= ld_ready_i;
      sta_valid_q <= sta_valid_i;
      sta_ready_q <= sta_ready_i;
      std_valid_q <= std_valid_i;
    end
  end

  assign ld_accepted_o  = ld_valid_q & ld_ready_q;
  assign sta_accepted_o = sta_valid_q & sta_ready_q;
  assign std_accepted_o = std_valid_q;

  // ==========================================================================
  // Payloads
  // ==========================================================================

  for (genvar p = 0; p < LOAD_PORTS; p++) begin : g_load
    logic gated_clk;

    lsq_clock_gate u_gate (
      .clk_i         (clk_i),
      .enable_i      (ld_valid_i[p] | !rst_ni),
      .test_enable_i (scan_en_i),
      .clk_o         (gated_clk)
    );

    logic [LD_PAYLOAD_W-1:0] payload_q;

    always_ff @(posedge gated_clk) begin
      payload_q <= ld_payload_i[p];
    end

    assign ld_payload_o[p] = payload_q;
  end

  for (genvar q = 0; q < STORE_PORTS; q++) begin : g_store
    logic address_clk;
    logic data_clk;

    lsq_clock_gate u_address_gate (
      .clk_i         (clk_i),
      .enable_i      (sta_valid_i[q] | !rst_ni),
      .test_enable_i (scan_en_i),
      .clk_o         (address_clk)
    );

    lsq_clock_gate u_data_gate (
      .clk_i         (clk_i),
      .enable_i      (std_valid_i[q] | !rst_ni),
      .test_enable_i (scan_en_i),
      .clk_o         (data_clk)
    );

    logic [STA_PAYLOAD_W-1:0] address_q;
    logic [STD_PAYLOAD_W-1:0] data_q;

    always_ff @(posedge address_clk) begin
      address_q <= sta_payload_i[q];
    end

    always_ff @(posedge data_clk) begin
      data_q <= std_payload_i[q];
    end

    assign sta_payload_o[q] = address_q;
    assign std_payload_o[q] = data_q;
  end

endmodule
