// ============================================================================
// lsq_alloc.sv
// Load and store windows, dispatch IDs and credits
// ============================================================================

module lsq_alloc
  import lsq_pkg::*;
(
  input  logic                             clk_i,
  input  logic                             rst_ni,
  input  logic                             rst_sync_ni,
  input  logic                             scan_en_i,

  input  logic [DISP_SLOTS*SLOT_W-1:0]     disp_slot_i,
  input  logic [ID_W-1:0]                  ret_load_i,
  input  logic [ID_W-1:0]                  ret_store_i,

  // Flush and drain transfers of the previous edge
  input  logic                             flush_done_i,
  input  logic [ID_W-1:0]                  flush_id_i,
  input  logic [ID_W-1:0]                  flush_boundary_i,
  input  logic                             drain_done_i,

  output logic [DISP_SLOTS*DISP_ID_W-1:0]  disp_id_o,
  output logic [CREDIT_W-1:0]              cred_load_o,
  output logic [CREDIT_W-1:0]              cred_store_o,
  output logic [ID_W-1:0]                  ret_load_o,
  output logic [ID_W-1:0]                  ret_store_o
);

  logic [DISP_SLOTS-1:0]            slot_valid_q;
  logic [DISP_SLOTS-1:0]            slot_store_q;
  logic [DISP_SLOTS-1:0][TAG_W-1:0] slot_tag_q;
  logic [ID_W-1:0]                  ret_load_q;
  logic [ID_W-1:0]                  ret_load_last_q;
  logic [ID_W-1:0]                  ret_store_q;
  logic [ID_W-1:0]                  load_tail_q;
  logic [ID_W-1:0]                  store_tail_q;
  logic [CREDIT_W-1:0]              cred_load_q;
  logic [CREDIT_W-1:0]              cred_store_q;
  logic [DISP_SLOTS-1:0]            out_valid_q;
  logic [DISP_SLOTS-1:0]            out_store_q;
  logic [DISP_SLOTS-1:0][TAG_W-1:0] out_tag_q;
  logic [DISP_SLOTS-1:0][ID_W-1:0]  out_id_q;
  logic [DISP_SLOTS-1:0][ID_W-1:0]  out_boundary_q;

  logic [DISP_SLOTS-1:0]           slot_load;
  logic [DISP_SLOTS-1:0]           slot_store;
  logic [DISP_SLOTS-1:0][ID_W-1:0] slot_id;
  logic [DISP_SLOTS-1:0][ID_W-1:0] slot_boundary;
  logic [ID_W-1:0]                 load_tail_next;
  logic [ID_W-1:0]                 store_tail_next;
  logic [ID_W-1:0]                 squashed_loads;
  logic [ID_W-1:0]                 squashed_stores;
  logic [ID_W-1:0]                 retired_loads;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      slot_valid_q    <= '0;
      ret_load_q      <= '0;
      ret_load_last_q <= '0;
      ret_store_q     <= '0;
    end else begin
      for (int s = 0; s < DISP_SLOTS; s++) begin
        slot_valid_q[s] <= disp_slot_i[s*SLOT_W + SLOT_VALID_BIT];
      end
      ret_load_q      <= ret_load_i;
      ret_load_last_q <= ret_load_q;
      ret_store_q     <= ret_store_i;
    end
  end

  always_ff @(posedge clk_i) begin
    for (int s = 0; s < DISP_SLOTS; s++) begin
      slot_store_q[s] <= disp_slot_i[s*SLOT_W + SLOT_STORE_BIT];
      slot_tag_q[s]   <= disp_slot_i[s*SLOT_W + SLOT_TAG_LSB +: TAG_W];
    end
  end

  assign ret_load_o  = ret_load_q;
  assign ret_store_o = ret_store_q;

  // ==========================================================================
  // IDs in slot order
  // ==========================================================================

  // A group that arrives with a flush transfer is dropped.
  assign slot_load  = flush_done_i ? '0 : slot_valid_q & ~slot_store_q;
  assign slot_store = flush_done_i ? '0 : slot_valid_q & slot_store_q;

  always_comb begin
    logic [ID_W-1:0] loads_before;
    logic [ID_W-1:0] stores_through;
    loads_before   = '0;
    stores_through = '0;
    for (int s = 0; s < DISP_SLOTS; s++) begin
      stores_through   = stores_through + ID_W'(slot_store[s]);
      slot_boundary[s] = store_tail_q + stores_through;
      if (slot_store[s]) begin
        slot_id[s] = slot_boundary[s] - ID_W'(1);
      end else begin
        slot_id[s] = load_tail_q + loads_before;
      end
      loads_before = loads_before + ID_W'(slot_load[s]);
    end
    load_tail_next  = load_tail_q + loads_before;
    store_tail_next = store_tail_q + stores_through;
  end

  // ==========================================================================
  // Window tails
  // ==========================================================================

  // A flush rolls both tails back to the squashed load and its boundary.
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      load_tail_q  <= '0;
      store_tail_q <= '0;
    end else if (flush_done_i) begin
      load_tail_q  <= flush_id_i;
      store_tail_q <= flush_boundary_i;
    end else begin
      load_tail_q  <= load_tail_next;
      store_tail_q <= store_tail_next;
    end
  end

  // ==========================================================================
  // Returned IDs
  // ==========================================================================

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      out_valid_q <= '0;
    end else begin
      out_valid_q <= slot_load | slot_store;
    end
  end

  for (genvar s = 0; s < DISP_SLOTS; s++) begin : g_slot
    logic gated_clk;

    lsq_clock_gate u_gate (
      .clk_i         (clk_i),
      .enable_i      (slot_load[s] | slot_store[s] | !rst_ni),
      .test_enable_i (scan_en_i),
      .clk_o         (gated_clk)
    );

    logic             store_reg;
    logic [TAG_W-1:0] tag_reg;
    logic [ID_W-1:0]  id_reg;
    logic [ID_W-1:0]  boundary_reg;

    always_ff @(posedge gated_clk) begin
      store_reg    <= slot_store_q[s];
      tag_reg      <= slot_tag_q[s];
      id_reg       <= slot_id[s];
      boundary_reg <= slot_boundary[s];
    end

    assign out_store_q[s]    = store_reg;
    assign out_tag_q[s]      = tag_reg;
    assign out_id_q[s]       = id_reg;
    assign out_boundary_q[s] = boundary_reg;

    assign disp_id_o[s*DISP_ID_W + DISP_VALID_BIT]                 = out_valid_q[s];
    assign disp_id_o[s*DISP_ID_W + DISP_STORE_BIT]                 = out_store_q[s];
    assign disp_id_o[s*DISP_ID_W + DISP_TAG_LSB +: TAG_W]          = out_tag_q[s];
    assign disp_id_o[s*DISP_ID_W + DISP_ID_LSB +: ID_W]            = out_id_q[s];
    assign disp_id_o[s*DISP_ID_W + DISP_BOUNDARY_LSB +: ID_W]      = out_boundary_q[s];
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  assign retired_loads   = ret_load_q - ret_load_last_q;
  assign squashed_loads  = flush_done_i ? load_tail_q - flush_id_i : '0;
  assign squashed_stores = flush_done_i ? store_tail_q - flush_boundary_i : '0;

  // A full window of each kind is returned in the first cycle after reset.
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      cred_load_q  <= rst_sync_ni ? CREDIT_W'(WINDOW) : '0;
      cred_store_q <= rst_sync_ni ? CREDIT_W'(WINDOW) : '0;
    end else begin
      cred_load_q  <= retired_loads + squashed_loads;
      cred_store_q <= squashed_stores + CREDIT_W'(drain_done_i);
    end
  end

  assign cred_load_o  = cred_load_q;
  assign cred_store_o = cred_store_q;

endmodule
