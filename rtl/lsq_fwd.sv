// ============================================================================
// lsq_fwd.sv
// Forward pipeline, byte merge and result queue of one load port
// ============================================================================

module lsq_fwd
  import lsq_pkg::*;
(
  input  logic                            clk_i,
  input  logic                            rst_ni,
  input  logic                            rst_sync_ni,
  input  logic                            scan_en_i,

  // Load port as presented
  input  logic                            ld_valid_i,
  output logic                            ld_ready_o,

  // Load in cycle 1
  input  logic                            accepted_i,
  input  logic [MASK_W-1:0]               mask_i,
  input  logic                            bound_i,

  // Youngest older store, cycle 2
  input  logic                            y_found_i,
  input  logic [SQ_INDEX_W-1:0]           y_index_i,
  input  logic [MASK_W-1:0]               y_mask_i,
  input  logic                            y_blocked_i,
  input  logic [ID_W-1:0]                 y_id_i,

  // Search result for the load queue, cycle 2
  output logic                            performed_o,
  output logic [MASK_W-1:0]               forwarded_o,
  output logic [ID_W-1:0]                 source_o,

  // Macro read, address in cycle 3 and data in cycle 4
  output logic                            read_enable_o,
  output logic [SQ_INDEX_W-1:0]           read_index_o,
  input  logic [HALVES-1:0][CODE_W-1:0]   read_code_i,

  // Result port
  output logic                            fwd_valid_o,
  input  logic                            fwd_ready_i,
  output logic [FWD_PAYLOAD_W-1:0]        fwd_payload_o,

  // Transfer of the previous edge, for the event counters
  output logic                            event_done_o,
  output logic                            event_forward_o,
  output logic                            event_replay_o,
  output logic                            event_corrected_o,
  output logic                            event_uncorrectable_o,
  output logic [ID_W-1:0]                 event_id_o,
  output logic [SYNDROME_W-1:0]           event_syndrome_o
);

  localparam int LOG_W   = ID_W + SYNDROME_W;
  localparam int ENTRY_W = FWD_PAYLOAD_W + LOG_W;

  // ==========================================================================
  // Cycle 2: replay and forwarded bytes
  // ==========================================================================

  logic              s2_valid_q;
  logic              s2_bound_q;
  logic [MASK_W-1:0] s2_mask_q;
  logic              replay_store;
  logic              forward;
  logic [MASK_W-1:0] forwarded;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= accepted_i;
    end
  end

  always_ff @(posedge clk_i) begin
    s2_bound_q <= bound_i;
    s2_mask_q  <= mask_i;
  end

  // The forwarded bytes are formed without the replay decision, which
  // clears them a cycle later. The load queue reads them only for a load
  // that did not replay.
  assign replay_store = s2_bound_q & y_blocked_i;
  assign forward      = s2_bound_q & y_found_i & !replay_store;
  assign forwarded    = (s2_bound_q & y_found_i) ? (s2_mask_q & y_mask_i) : '0;

  assign performed_o = !replay_store;
  assign forwarded_o = forwarded;
  assign source_o    = y_id_i;

  // ==========================================================================
  // Cycle 3: macro read address
  // ==========================================================================

  logic                  s3_valid_q;
  logic                  s3_read_q;
  logic                  s3_replay_entry_q;
  logic                  s3_replay_store_q;
  logic [MASK_W-1:0]     s3_forwarded_q;
  logic [ID_W-1:0]       s3_id_q;
  logic [SQ_INDEX_W-1:0] s3_index_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      s3_valid_q <= 1'b0;
      s3_read_q  <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q;
      s3_read_q  <= s2_valid_q & forward;
    end
  end

  always_ff @(posedge clk_i) begin
    s3_replay_entry_q <= !s2_bound_q;
    s3_replay_store_q <= replay_store;
    s3_forwarded_q    <= forwarded;
    s3_id_q           <= y_id_i;
    s3_index_q        <= y_index_i;
  end

  assign read_enable_o = s3_read_q;
  assign read_index_o  = s3_index_q;

  // ==========================================================================
  // Cycle 4: read data
  // ==========================================================================

  logic              s4_valid_q;
  logic              s4_read_q;
  logic              s4_replay_entry_q;
  logic              s4_replay_store_q;
  logic [MASK_W-1:0] s4_forwarded_q;
  logic [ID_W-1:0]   s4_id_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      s4_valid_q <= 1'b0;
      s4_read_q  <= 1'b0;
    end else begin
      s4_valid_q <= s3_valid_q;
      s4_read_q  <= s3_read_q;
    end
  end

  always_ff @(posedge clk_i) begin
    s4_replay_entry_q <= s3_replay_entry_q;
    s4_replay_store_q <= s3_replay_store_q;
    s4_forwarded_q    <= s3_replay_store_q ? '0 : s3_forwarded_q;
    s4_id_q           <= s3_id_q;
  end

  // ==========================================================================
  // Cycle 5: correction, byte merge and status
  // ==========================================================================

  // The selected macro word is registered as read, and corrected in cycle 5,
  // because the macro's clock-to-data leaves no room for the decoder in
  // cycle 4.
  logic                          s5_valid_q;
  logic                          s5_read_q;
  logic                          s5_replay_entry_q;
  logic                          s5_replay_store_q;
  logic [MASK_W-1:0]             s5_forwarded_q;
  logic [ID_W-1:0]               s5_id_q;
  logic [HALVES-1:0][CODE_W-1:0] s5_code_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      s5_valid_q <= 1'b0;
      s5_read_q  <= 1'b0;
    end else begin
      s5_valid_q <= s4_valid_q;
      s5_read_q  <= s4_read_q;
    end
  end

  always_ff @(posedge clk_i) begin
    s5_replay_entry_q <= s4_replay_entry_q;
    s5_replay_store_q <= s4_replay_store_q;
    s5_forwarded_q    <= s4_forwarded_q;
    s5_id_q           <= s4_id_q;
  end

  for (genvar h = 0; h < HALVES; h++) begin : g_code
    logic              code_clk;
    logic [CODE_W-1:0] code_q;

    lsq_clock_gate u_gate (
      .clk_i         (clk_i),
      .enable_i      (s4_read_q | !rst_ni),
      .test_enable_i (scan_en_i),
      .clk_o         (code_clk)
    );

    always_ff @(posedge code_clk) begin
      code_q <= read_code_i[h];
    end

    assign s5_code_q[h] = code_q;
  end

  logic [HALVES-1:0][HALF_DATA_W-1:0] corrected_half;
  logic [HALVES-1:0][SYNDROME_W-1:0]  syndrome_half;
  logic [HALVES-1:0]                  single_half;
  logic [HALVES-1:0]                  double_half;

  for (genvar h = 0; h < HALVES; h++) begin : g_decode
    lsq_secded_dec u_dec (
      .code_i     (s5_code_q[h]),
      .data_o     (corrected_half[h]),
      .syndrome_o (syndrome_half[h]),
      .single_o   (single_half[h]),
      .double_o   (double_half[h])
    );
  end

  logic                  s5_corrected;
  logic                  s5_uncorrectable;
  logic [SYNDROME_W-1:0] s5_syndrome;
  logic [DATA_W-1:0]     s5_data;

  // The low half's syndrome is logged when both halves show an error.
  assign s5_corrected     = s5_read_q & (|single_half);
  assign s5_uncorrectable = s5_read_q & (|double_half);
  assign s5_syndrome      = (single_half[0] | double_half[0]) ? syndrome_half[0] : syndrome_half[1];
  assign s5_data          = {corrected_half[1][31:0], corrected_half[0][31:0]};

  logic [DATA_W-1:0]        merged;
  logic [FWD_PAYLOAD_W-1:0] result;
  logic [LOG_W-1:0]         result_log;

  always_comb begin
    for (int i = 0; i < MASK_W; i++) begin
      merged[8*i +: 8] = s5_forwarded_q[i] ? s5_data[8*i +: 8] : 8'h00;
    end
  end

  assign result[FWD_DATA_LSB +: DATA_W]        = merged;
  assign result[FWD_FORWARDED_LSB +: MASK_W]   = s5_forwarded_q;
  assign result[FWD_REPLAY_ENTRY_BIT]          = s5_replay_entry_q;
  assign result[FWD_REPLAY_STORE_BIT]          = s5_replay_store_q;
  assign result[FWD_CORRECTED_BIT]             = s5_corrected;
  assign result[FWD_UNCORRECTABLE_BIT]         = s5_uncorrectable;
  assign result_log                            = {s5_id_q, s5_syndrome};

  // ==========================================================================
  // Result queue
  // ==========================================================================

  // The output register is the head of the queue. The slots behind it hold
  // results that arrive while it is occupied.
  logic                                 out_valid_q;
  logic [ENTRY_W-1:0]                   out_q;
  logic [RESULT_SLOTS-1:0][ENTRY_W-1:0] slot_q;
  logic [RESULT_PTR_W-1:0]              head_q;
  logic [RESULT_PTR_W-1:0]              tail_q;
  logic [RESULT_PTR_W:0]                count_q;
  logic                                 out_open;
  logic                                 queue_empty;
  logic [ENTRY_W-1:0]                   out_next;
  logic                                 valid_open;
  logic [RESULT_PTR_W-1:0]              head_open;
  logic [RESULT_PTR_W-1:0]              tail_open;
  logic [RESULT_PTR_W-1:0]              tail_held;
  logic [RESULT_PTR_W:0]                count_open;
  logic [RESULT_PTR_W:0]                count_held;
  logic                                 out_data_clk;
  logic                                 out_status_clk;
  logic [DATA_W-1:0]                    out_data_q;
  logic [ENTRY_W-DATA_W-1:0]            out_status_q;

  assign out_open    = !out_valid_q | fwd_ready_i;
  assign queue_empty = count_q == '0;
  assign out_next    = queue_empty ? {result_log, result} : slot_q[head_q];

  // The next state with the output register open and with it held is
  // formed before the ready input is known, which then only selects.
  assign valid_open = !queue_empty | s5_valid_q;
  assign head_open  = queue_empty ? head_q : next_slot(head_q);
  assign tail_open  = (s5_valid_q & !queue_empty) ? next_slot(tail_q) : tail_q;
  assign tail_held  = s5_valid_q ? next_slot(tail_q) : tail_q;
  assign count_open = queue_empty ? '0
                    : s5_valid_q  ? count_q
                    : count_q - (RESULT_PTR_W+1)'(1);
  assign count_held = count_q + (RESULT_PTR_W+1)'(s5_valid_q);

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      out_valid_q <= 1'b0;
      head_q      <= '0;
      tail_q      <= '0;
      count_q     <= '0;
    end else begin
      if (out_open) begin
        out_valid_q <= valid_open;
        head_q      <= head_open;
        tail_q      <= tail_open;
        count_q     <= count_open;
      end else begin
        tail_q      <= tail_held;
        count_q     <= count_held;
      end
    end
  end

  // Two gates each for the output register and every slot keep the groups
  // near 64 flops.
  lsq_clock_gate u_out_data_gate (
    .clk_i         (clk_i),
    .enable_i      (out_open | !rst_ni),
    .test_enable_i (scan_en_i),
    .clk_o         (out_data_clk)
  );

  lsq_clock_gate u_out_status_gate (
    .clk_i         (clk_i),
    .enable_i      (out_open | !rst_ni),
    .test_enable_i (scan_en_i),
    .clk_o         (out_status_clk)
  );

  always_ff @(posedge out_data_clk) begin
    out_data_q <= out_next[DATA_W-1:0];
  end

  always_ff @(posedge out_status_clk) begin
    out_status_q <= out_next[ENTRY_W-1:DATA_W];
  end

  assign out_q = {out_status_q, out_data_q};

  // A result is written to the tail slot whenever one arrives. When it goes
  // straight to the output register the slot stays free, so nothing is lost.
  for (genvar k = 0; k < RESULT_SLOTS; k++) begin : g_slot
    logic                      write;
    logic                      slot_data_clk;
    logic                      slot_status_clk;
    logic [DATA_W-1:0]         data_reg;
    logic [ENTRY_W-DATA_W-1:0] status_reg;

    assign write = s5_valid_q & (tail_q == RESULT_PTR_W'(k));

    lsq_clock_gate u_data_gate (
      .clk_i         (clk_i),
      .enable_i      (write | !rst_ni),
      .test_enable_i (scan_en_i),
      .clk_o         (slot_data_clk)
    );

    lsq_clock_gate u_status_gate (
      .clk_i         (clk_i),
      .enable_i      (write | !rst_ni),
      .test_enable_i (scan_en_i),
      .clk_o         (slot_status_clk)
    );

    always_ff @(posedge slot_data_clk) begin
      data_reg <= result[DATA_W-1:0];
    end

    always_ff @(posedge slot_status_clk) begin
      status_reg <= {result_log, result[FWD_PAYLOAD_W-1:DATA_W]};
    end

    assign slot_q[k] = {status_reg, data_reg};
  end

  assign fwd_valid_o   = out_valid_q;
  assign fwd_payload_o = out_q[FWD_PAYLOAD_W-1:0];

  function automatic logic [RESULT_PTR_W-1:0] next_slot(input logic [RESULT_PTR_W-1:0] slot);
    return (slot == RESULT_PTR_W'(RESULT_SLOTS - 1)) ? '0 : slot + RESULT_PTR_W'(1);
  endfunction

  // ==========================================================================
  // Load port ready
  // ==========================================================================

  // Loads accepted and not yet transferred, counted after this edge. The
  // three possible counts are formed ahead, and the port inputs only select.
  logic                    ready_q;
  logic [RESULT_CNT_W-1:0] pending_q;
  logic [RESULT_CNT_W-1:0] pending_up;
  logic [RESULT_CNT_W-1:0] pending_down;
  logic                    accept;
  logic                    transfer;

  assign pending_up   = pending_q + RESULT_CNT_W'(1);
  assign pending_down = pending_q - RESULT_CNT_W'(1);
  assign accept       = ld_valid_i & ready_q;
  assign transfer     = out_valid_q & fwd_ready_i;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      ready_q   <= rst_sync_ni;
      pending_q <= '0;
    end else begin
      case ({accept, transfer})
        2'b10: begin
          ready_q   <= pending_up < RESULT_CNT_W'(RESULT_DEPTH);
          pending_q <= pending_up;
        end
        2'b01: begin
          ready_q   <= pending_down < RESULT_CNT_W'(RESULT_DEPTH);
          pending_q <= pending_down;
        end
        default: begin
          ready_q   <= pending_q < RESULT_CNT_W'(RESULT_DEPTH);
        end
      endcase
    end
  end

  assign ld_ready_o = ready_q;

  // ==========================================================================
  // Events
  // ==========================================================================

  logic             event_valid_q;
  logic             event_ready_q;
  logic             event_forward_q;
  logic             event_replay_q;
  logic             event_corrected_q;
  logic             event_uncorrectable_q;
  logic [LOG_W-1:0] event_log_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      event_valid_q <= 1'b0;
      event_ready_q <= 1'b0;
    end else begin
      event_valid_q <= out_valid_q;
      event_ready_q <= fwd_ready_i;
    end
  end

  always_ff @(posedge clk_i) begin
    event_forward_q       <= |out_q[FWD_FORWARDED_LSB +: MASK_W];
    event_replay_q        <= out_q[FWD_REPLAY_ENTRY_BIT] | out_q[FWD_REPLAY_STORE_BIT];
    event_corrected_q     <= out_q[FWD_CORRECTED_BIT];
    event_uncorrectable_q <= out_q[FWD_UNCORRECTABLE_BIT];
    event_log_q           <= out_q[FWD_PAYLOAD_W +: LOG_W];
  end

  assign event_done_o          = event_valid_q & event_ready_q;
  assign event_forward_o       = event_forward_q;
  assign event_replay_o        = event_replay_q;
  assign event_corrected_o     = event_corrected_q;
  assign event_uncorrectable_o = event_uncorrectable_q;
  assign event_id_o            = event_log_q[SYNDROME_W +: ID_W];
  assign event_syndrome_o      = event_log_q[0 +: SYNDROME_W];

endmodule
