// ============================================================================
// lsq_drain.sv
// Committed store drain to the L1 store buffer
// ============================================================================

module lsq_drain
  import lsq_pkg::*;
(
  input  logic                            clk_i,
  input  logic                            rst_ni,
  input  logic                            scan_en_i,

  // Registered retire pointer
  input  logic [ID_W-1:0]                 ret_store_i,

  // Store queue lookup of the next store to drain
  output logic [ID_W-1:0]                 pick_id_o,
  input  logic                            pick_found_i,
  input  logic [SQ_INDEX_W-1:0]           pick_index_i,

  // Macro read, address in cycle 2 and data in cycle 3
  output logic                            read_enable_o,
  output logic [SQ_INDEX_W-1:0]           read_index_o,
  input  logic [HALVES-1:0][CODE_W-1:0]   read_code_i,
  output logic [SQ_INDEX_W-1:0]           address_index_o,
  input  logic [ADDR_W-1:0]               address_i,

  // Drain port
  output logic                            drn_valid_o,
  input  logic                            drn_ready_i,
  output logic [DRN_PAYLOAD_W-1:0]        drn_payload_o,

  // Entry freed at the transfer edge
  output logic                            free_o,
  output logic [SQ_INDEX_W-1:0]           free_index_o,
  output logic [ID_W-1:0]                 oldest_o,

  // Transfer of the previous edge, for the event counters and credits
  output logic                            event_done_o,
  output logic                            event_corrected_o,
  output logic                            event_uncorrectable_o,
  output logic [ID_W-1:0]                 event_id_o,
  output logic [SYNDROME_W-1:0]           event_syndrome_o
);

  // Queue item: payload, entry index, error flags, store ID and syndrome
  localparam int LOG_W     = ID_W + SYNDROME_W;
  localparam int ITEM_W    = DRN_PAYLOAD_W + SQ_INDEX_W + 2 + LOG_W;
  localparam int INDEX_LSB = DRN_PAYLOAD_W;
  localparam int FLAG_LSB  = INDEX_LSB + SQ_INDEX_W;
  localparam int LOG_LSB   = FLAG_LSB + 2;

  logic done;

  // ==========================================================================
  // Cycle 1: pick the oldest store
  // ==========================================================================

  // Stores are drained in ID order. The next one is picked once the
  // registered retire pointer has passed it, its data is written, and fewer
  // than three stores are picked and not yet transferred.
  logic [ID_W-1:0]        next_q;
  logic [ID_W-1:0]        oldest_q;
  logic [DRAIN_CNT_W-1:0] pending_q;
  logic                   committed;
  logic                   room;
  logic                   pick;

  // Everything but the drain ready is settled early, so the ready input
  // only selects between results formed ahead of it.
  assign committed = pick_found_i & older(next_q, ret_store_i);
  assign room      = (pending_q < DRAIN_CNT_W'(DRAIN_DEPTH)) | done;
  assign pick      = committed & room;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      next_q    <= '0;
      oldest_q  <= '0;
      pending_q <= '0;
    end else begin
      if (pick) begin
        next_q <= next_q + ID_W'(1);
      end
      if (done) begin
        oldest_q <= oldest_q + ID_W'(1);
      end
      case ({pick, done})
        2'b10:   pending_q <= pending_q + DRAIN_CNT_W'(1);
        2'b01:   pending_q <= pending_q - DRAIN_CNT_W'(1);
        default: pending_q <= pending_q;
      endcase
    end
  end

  assign pick_id_o = next_q;
  assign oldest_o  = oldest_q;

  // ==========================================================================
  // Cycle 2: macro read address
  // ==========================================================================

  logic                  s2_valid_q;
  logic [SQ_INDEX_W-1:0] s2_index_q;
  logic [ID_W-1:0]       s2_id_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= pick;
    end
  end

  always_ff @(posedge clk_i) begin
    s2_index_q <= pick_index_i;
    s2_id_q    <= next_q;
  end

  assign read_enable_o = s2_valid_q;
  assign read_index_o  = s2_index_q;

  // ==========================================================================
  // Cycle 3: read data, correction and payload
  // ==========================================================================

  logic                  s3_valid_q;
  logic [SQ_INDEX_W-1:0] s3_index_q;
  logic [ID_W-1:0]       s3_id_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q;
    end
  end

  always_ff @(posedge clk_i) begin
    s3_index_q <= s2_index_q;
    s3_id_q    <= s2_id_q;
  end

  logic [HALVES-1:0][HALF_DATA_W-1:0] corrected_half;
  logic [HALVES-1:0][SYNDROME_W-1:0]  syndrome_half;
  logic [HALVES-1:0]                  single_half;
  logic [HALVES-1:0]                  double_half;

  for (genvar h = 0; h < HALVES; h++) begin : g_decode
    lsq_secded_dec u_dec (
      .code_i     (read_code_i[h]),
      .data_o     (corrected_half[h]),
      .syndrome_o (syndrome_half[h]),
      .single_o   (single_half[h]),
      .double_o   (double_half[h])
    );
  end

  assign address_index_o = s3_index_q;

  logic [ITEM_W-1:0] item;

  assign item[DRN_DATA_LSB +: DATA_W]  = {corrected_half[1][31:0], corrected_half[0][31:0]};
  assign item[DRN_MASK_LSB +: MASK_W]  = {corrected_half[1][35:32], corrected_half[0][35:32]};
  assign item[DRN_ADDR_LSB +: ADDR_W]  = address_i;
  assign item[INDEX_LSB +: SQ_INDEX_W] = s3_index_q;
  assign item[FLAG_LSB]                = |single_half;
  assign item[FLAG_LSB + 1]            = |double_half;
  assign item[LOG_LSB +: LOG_W]        = {s3_id_q, (single_half[0] | double_half[0]) ? syndrome_half[0] : syndrome_half[1]};

  // ==========================================================================
  // Drain queue
  // ==========================================================================

  logic                               out_valid_q;
  logic [ITEM_W-1:0]                  out_q;
  logic [DRAIN_SLOTS-1:0][ITEM_W-1:0] slot_q;
  logic                               head_q;
  logic                               tail_q;
  logic [1:0]                         count_q;
  logic                               out_open;
  logic                               queue_empty;
  logic                               from_queue;
  logic                               to_queue;
  logic [ITEM_W-1:0]                  out_next;

  assign done        = out_valid_q & drn_ready_i;
  assign out_open    = !out_valid_q | drn_ready_i;
  assign queue_empty = count_q == '0;
  assign from_queue  = out_open & !queue_empty;
  assign to_queue    = s3_valid_q & !(out_open & queue_empty);
  assign out_next    = queue_empty ? item : slot_q[head_q];

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      out_valid_q <= 1'b0;
      head_q      <= 1'b0;
      tail_q      <= 1'b0;
      count_q     <= '0;
    end else begin
      if (out_open) begin
        out_valid_q <= !queue_empty | s3_valid_q;
      end
      if (from_queue) begin
        head_q <= !head_q;
      end
      if (to_queue) begin
        tail_q <= !tail_q;
      end
      count_q <= out_open ? (queue_empty ? '0 : count_q - 2'(!s3_valid_q))
                          : count_q + 2'(s3_valid_q);
    end
  end

  // Output register and slots, each in two gated groups
  logic                     out_low_clk;
  logic                     out_high_clk;
  logic [DATA_W-1:0]        out_low_q;
  logic [ITEM_W-DATA_W-1:0] out_high_q;

  lsq_clock_gate u_out_low_gate (
    .clk_i         (clk_i),
    .enable_i      (out_open | !rst_ni),
    .test_enable_i (scan_en_i),
    .clk_o         (out_low_clk)
  );

  lsq_clock_gate u_out_high_gate (
    .clk_i         (clk_i),
    .enable_i      (out_open | !rst_ni),
    .test_enable_i (scan_en_i),
    .clk_o         (out_high_clk)
  );

  always_ff @(posedge out_low_clk) begin
    out_low_q <= out_next[DATA_W-1:0];
  end

  always_ff @(posedge out_high_clk) begin
    out_high_q <= out_next[ITEM_W-1:DATA_W];
  end

  assign out_q = {out_high_q, out_low_q};

  for (genvar k = 0; k < DRAIN_SLOTS; k++) begin : g_slot
    logic                     write;
    logic                     low_clk;
    logic                     high_clk;
    logic [DATA_W-1:0]        low_reg;
    logic [ITEM_W-DATA_W-1:0] high_reg;

    assign write = s3_valid_q & (tail_q == 1'(k));

    lsq_clock_gate u_low_gate (
      .clk_i         (clk_i),
      .enable_i      (write | !rst_ni),
      .test_enable_i (scan_en_i),
      .clk_o         (low_clk)
    );

    lsq_clock_gate u_high_gate (
      .clk_i         (clk_i),
      .enable_i      (write | !rst_ni),
      .test_enable_i (scan_en_i),
      .clk_o         (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_reg <= item[DATA_W-1:0];
    end

    always_ff @(posedge high_clk) begin
      high_reg <= item[ITEM_W-1:DATA_W];
    end

    assign slot_q[k] = {high_reg, low_reg};
  end

  assign drn_valid_o   = out_valid_q;
  assign drn_payload_o = out_q[DRN_PAYLOAD_W-1:0];
  assign free_o        = done;
  assign free_index_o  = out_q[INDEX_LSB +: SQ_INDEX_W];

  // ==========================================================================
  // Events
  // ==========================================================================

  logic             event_valid_q;
  logic             event_ready_q;
  logic [1:0]       event_flag_q;
  logic [LOG_W-1:0] event_log_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      event_valid_q <= 1'b0;
      event_ready_q <= 1'b0;
    end else begin
      event_valid_q <= out_valid_q;
      event_ready_q <= drn_ready_i;
    end
  end

  always_ff @(posedge clk_i) begin
    event_flag_q <= out_q[FLAG_LSB +: 2];
    event_log_q  <= out_q[LOG_LSB +: LOG_W];
  end

  assign event_done_o          = event_valid_q & event_ready_q;
  assign event_corrected_o     = event_flag_q[0];
  assign event_uncorrectable_o = event_flag_q[1];
  assign event_id_o            = event_log_q[SYNDROME_W +: ID_W];
  assign event_syndrome_o      = event_log_q[0 +: SYNDROME_W];

endmodule
