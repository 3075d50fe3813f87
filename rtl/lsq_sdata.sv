// ============================================================================
// lsq_sdata.sv
// Store data macros, live-value table and error injection
// ============================================================================

module lsq_sdata
  import lsq_pkg::*;
(
  input  logic                                          clk_i,
  input  logic                                          rst_ni,
  input  logic                                          scan_en_i,

  // Store data in cycle 1
  input  logic [STORE_PORTS-1:0]                        sd_accepted_i,
  input  logic [STORE_PORTS-1:0][DATA_W-1:0]            sd_data_i,
  input  logic [STORE_PORTS-1:0][ID_W-1:0]              sd_id_i,
  input  logic [STORE_PORTS-1:0]                        sd_found_i,
  input  logic [STORE_PORTS-1:0][SQ_INDEX_W-1:0]        sd_index_i,
  input  logic [STORE_PORTS-1:0][MASK_W-1:0]            sd_mask_i,

  // Flush transfer of the previous edge
  input  logic                                          flush_done_i,
  input  logic [ID_W-1:0]                               flush_boundary_i,

  // Error injection, one pulse per write of the register
  input  logic [1:0]                                    inject_arm_i,

  // Store data written in cycle 2
  output logic [STORE_PORTS-1:0]                        sd_write_o,
  output logic [STORE_PORTS-1:0][SQ_INDEX_W-1:0]        sd_write_index_o,

  // Read ports: forward ports 0 to 2 and the drain
  input  logic [READ_PORTS-1:0]                         read_enable_i,
  input  logic [READ_PORTS-1:0][SQ_INDEX_W-1:0]         read_index_i,
  output logic [READ_PORTS-1:0][HALVES-1:0][CODE_W-1:0] read_code_o
);

  // ==========================================================================
  // Error injection
  // ==========================================================================

  logic [1:0]             armed_q;
  logic                   armed;
  logic [STORE_PORTS-1:0] inject_at;
  logic [1:0]             flip;

  assign armed        = |armed_q;
  assign inject_at[0] = armed & sd_accepted_i[0];
  assign inject_at[1] = armed & sd_accepted_i[1] & !sd_accepted_i[0];

  // Bit 0 of the low half is inverted for a single error, bits 1 and 0 for
  // a double error.
  assign flip = armed_q[1] ? 2'b11 : 2'b01;

  // A new arm replaces one that no store data has taken yet.
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      armed_q <= '0;
    end else if (inject_arm_i[1]) begin
      armed_q <= 2'b10;
    end else if (inject_arm_i[0]) begin
      armed_q <= 2'b01;
    end else if (|inject_at) begin
      armed_q <= '0;
    end
  end

  // ==========================================================================
  // Encode, cycle 1
  // ==========================================================================

  logic [STORE_PORTS-1:0]                         write_q;
  logic [STORE_PORTS-1:0][SQ_INDEX_W-1:0]         write_index_q;
  logic [STORE_PORTS-1:0][HALVES-1:0][CODE_W-1:0] write_code_q;
  logic [STORE_PORTS-1:0]                         write;
  logic [STORE_PORTS-1:0][HALVES-1:0][CODE_W-1:0] code;

  for (genvar q = 0; q < STORE_PORTS; q++) begin : g_encode
    for (genvar h = 0; h < HALVES; h++) begin : g_half
      logic [CODE_W-1:0] clean;

      lsq_secded_enc u_enc (
        .data_i ({sd_mask_i[q][h*HALF_BYTES +: HALF_BYTES], sd_data_i[q][h*32 +: 32]}),
        .code_o (clean)
      );

      if (h == 0) begin : g_inject
        assign code[q][h] = clean ^ {{(CODE_W-2){1'b0}}, flip & {2{inject_at[q]}}};
      end else begin : g_plain
        assign code[q][h] = clean;
      end
    end

    // Data of a store squashed by the flush of the previous edge is dropped.
    assign write[q] = sd_accepted_i[q] & sd_found_i[q]
                    & !(flush_done_i & !older(sd_id_i[q], flush_boundary_i));
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      write_q <= '0;
    end else begin
      write_q <= write;
    end
  end

  for (genvar q = 0; q < STORE_PORTS; q++) begin : g_write_reg
    for (genvar h = 0; h < HALVES; h++) begin : g_half
      logic              gated_clk;
      logic [CODE_W-1:0] code_q;

      lsq_clock_gate u_gate (
        .clk_i         (clk_i),
        .enable_i      (write[q] | !rst_ni),
        .test_enable_i (scan_en_i),
        .clk_o         (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        code_q <= code[q][h];
      end

      assign write_code_q[q][h] = code_q;

      if (h == 0) begin : g_index
        logic [SQ_INDEX_W-1:0] index_q;

        always_ff @(posedge gated_clk) begin
          index_q <= sd_index_i[q];
        end

        assign write_index_q[q] = index_q;
      end
    end
  end

  assign sd_write_o       = write_q;
  assign sd_write_index_o = write_index_q;

  // ==========================================================================
  // Live-value table
  // ==========================================================================

  // One bit per entry names the write port that wrote it last. Every read
  // captures it with the macro address.
  logic [SQ_ENTRIES-1:0] lvt_q;
  logic [READ_PORTS-1:0] lvt_read_q;

  always_ff @(posedge clk_i) begin
    for (int e = 0; e < SQ_ENTRIES; e++) begin
      if (write_q[1] && write_index_q[1] == SQ_INDEX_W'(e)) begin
        lvt_q[e] <= 1'b1;
      end else if (write_q[0] && write_index_q[0] == SQ_INDEX_W'(e)) begin
        lvt_q[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_i) begin
    for (int r = 0; r < READ_PORTS; r++) begin
      lvt_read_q[r] <= lvt_q[read_index_i[r]];
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  for (genvar r = 0; r < READ_PORTS; r++) begin : g_read
    logic [STORE_PORTS-1:0][HALVES-1:0][MACRO_W-1:0] read_word;

    for (genvar w = 0; w < STORE_PORTS; w++) begin : g_write
      for (genvar h = 0; h < HALVES; h++) begin : g_half
        lsq_sram u_sram (
          .clk_i           (clk_i),
          .write_enable_i  (write_q[w]),
          .write_address_i (write_index_q[w]),
          .write_data_i    ({{(MACRO_W-CODE_W){1'b0}}, write_code_q[w][h]}),
          .read_enable_i   (read_enable_i[r]),
          .read_address_i  (read_index_i[r]),
          .read_data_o     (read_word[w][h])
        );
      end
    end

    for (genvar h = 0; h < HALVES; h++) begin : g_select
      assign read_code_o[r][h] = lvt_read_q[r] ? read_word[1][h][CODE_W-1:0]
                                               : read_word[0][h][CODE_W-1:0];
    end
  end

endmodule
