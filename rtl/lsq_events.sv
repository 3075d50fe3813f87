// ============================================================================
// lsq_events.sv
// Event counters and SEC-DED error log
// ============================================================================

module lsq_events (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic [1:0]  loads_i,
  input  logic [1:0]  forwards_i,
  input  logic [1:0]  replays_i,
  input  logic [1:0]  stores_i,
  input  logic        drains_i,
  input  logic        flushes_i,
  input  logic [2:0]  corrected_i,
  input  logic [2:0]  uncorrectable_i,
  input  logic        error_valid_i,
  input  logic        error_double_i,
  input  logic [7:0]  error_id_i,
  input  logic [6:0]  error_syndrome_i,
  input  logic [3:0]  select_i,
  output logic [31:0] value_o
);

  logic [31:0] loads_q;
  logic [31:0] forwards_q;
  logic [31:0] replays_q;
  logic [31:0] stores_q;
  logic [31:0] drains_q;
  logic [31:0] flushes_q;
  logic [31:0] corrected_q;
  logic [31:0] uncorrectable_q;
  logic        error_valid_q;
  logic        error_double_q;
  logic [7:0]  error_id_q;
  logic [6:0]  error_syndrome_q;
  logic [31:0] error_log;
  logic [31:0] selected;

  // Event counts, registered ahead of the adders
  logic [1:0] loads_count_q;
  logic [1:0] forwards_count_q;
  logic [1:0] replays_count_q;
  logic [1:0] stores_count_q;
  logic       drains_count_q;
  logic       flushes_count_q;
  logic [2:0] corrected_count_q;
  logic [2:0] uncorrectable_count_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      loads_count_q         <= '0;
      forwards_count_q      <= '0;
      replays_count_q       <= '0;
      stores_count_q        <= '0;
      drains_count_q        <= 1'b0;
      flushes_count_q       <= 1'b0;
      corrected_count_q     <= '0;
      uncorrectable_count_q <= '0;
    end else begin
      loads_count_q         <= loads_i;
      forwards_count_q      <= forwards_i;
      replays_count_q       <= replays_i;
      stores_count_q        <= stores_i;
      drains_count_q        <= drains_i;
      flushes_count_q       <= flushes_i;
      corrected_count_q     <= corrected_i;
      uncorrectable_count_q <= uncorrectable_i;
    end
  end

  // Counters
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      loads_q         <= '0;
      forwards_q      <= '0;
      replays_q       <= '0;
      stores_q        <= '0;
      drains_q        <= '0;
      flushes_q       <= '0;
      corrected_q     <= '0;
      uncorrectable_q <= '0;
    end else begin
      loads_q         <= loads_q + 32'(loads_count_q);
      forwards_q      <= forwards_q + 32'(forwards_count_q);
      replays_q       <= replays_q + 32'(replays_count_q);
      stores_q        <= stores_q + 32'(stores_count_q);
      drains_q        <= drains_q + 32'(drains_count_q);
      flushes_q       <= flushes_q + 32'(flushes_count_q);
      corrected_q     <= corrected_q + 32'(corrected_count_q);
      uncorrectable_q <= uncorrectable_q + 32'(uncorrectable_count_q);
    end
  end

  // Error log
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      error_valid_q    <= 1'b0;
      error_double_q   <= 1'b0;
      error_id_q       <= '0;
      error_syndrome_q <= '0;
    end else if (error_valid_i) begin
      error_valid_q    <= 1'b1;
      error_double_q   <= error_double_i;
      error_id_q       <= error_id_i;
      error_syndrome_q <= error_syndrome_i;
    end
  end

  assign error_log = {error_valid_q, error_double_q, 15'd0, error_syndrome_q, error_id_q};

  // Snapshot source
  always_comb begin
    case (select_i)
      4'd0:    selected = loads_q;
      4'd1:    selected = forwards_q;
      4'd2:    selected = replays_q;
      4'd3:    selected = stores_q;
      4'd4:    selected = drains_q;
      4'd5:    selected = flushes_q;
      4'd6:    selected = corrected_q;
      4'd7:    selected = uncorrectable_q;
      default: selected = error_log;
    endcase
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      value_o <= '0;
    end else begin
      value_o <= selected;
    end
  end

endmodule
