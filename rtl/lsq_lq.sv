// ============================================================================
// lsq_lq.sv
// Load queue entries, violation check and flush register
// ============================================================================

module lsq_lq
  import lsq_pkg::*;
(
  input  logic                                    clk_i,
  input  logic                                    rst_ni,
  input  logic                                    scan_en_i,

  // Loads in cycle 1
  input  logic [LOAD_PORTS-1:0]                   ld_accepted_i,
  input  logic [LOAD_PORTS-1:0][ADDR_W-1:0]       ld_addr_i,
  input  logic [LOAD_PORTS-1:0][MASK_W-1:0]       ld_mask_i,
  input  logic [LOAD_PORTS-1:0][ID_W-1:0]         ld_id_i,
  input  logic [LOAD_PORTS-1:0][ID_W-1:0]         ld_boundary_i,
  output logic [LOAD_PORTS-1:0]                   ld_hit_o,
  output logic [LOAD_PORTS-1:0][LQ_ENTRIES-1:0]   ld_hit_entry_o,
  output logic [LOAD_PORTS-1:0]                   ld_discard_o,
  output logic [LQ_ENTRIES-1:0]                   valid_o,

  // Binding decided in cycle 1
  input  logic [LOAD_PORTS-1:0]                   ld_bound_i,
  input  logic [LOAD_PORTS-1:0]                   ld_new_i,
  input  logic [LOAD_PORTS-1:0][LQ_ENTRIES-1:0]   ld_entry_i,
  input  logic [LOAD_PORTS-1:0][LQ_INDEX_W-1:0]   ld_index_i,

  // Search results of the loads in cycle 2
  input  logic [LOAD_PORTS-1:0]                   result_performed_i,
  input  logic [LOAD_PORTS-1:0][MASK_W-1:0]       result_forwarded_i,
  input  logic [LOAD_PORTS-1:0][ID_W-1:0]         result_source_i,

  // Store addresses in cycle 1
  input  logic [STORE_PORTS-1:0]                  st_accepted_i,
  input  logic [STORE_PORTS-1:0][ADDR_W-1:0]      st_addr_i,
  input  logic [STORE_PORTS-1:0][MASK_W-1:0]      st_mask_i,
  input  logic [STORE_PORTS-1:0][ID_W-1:0]        st_id_i,
  output logic [STORE_PORTS-1:0]                  st_discard_o,

  // Registered retire pointer
  input  logic [ID_W-1:0]                         ret_load_i,

  // Flush port
  output logic                                    flush_valid_o,
  input  logic                                    flush_ready_i,
  output logic [FLUSH_PAYLOAD_W-1:0]              flush_payload_o,

  // Flush transfer of the previous edge
  output logic                                    flush_done_o,
  output logic [ID_W-1:0]                         flush_id_o,
  output logic [ID_W-1:0]                         flush_boundary_o
);

  // ==========================================================================
  // State
  // ==========================================================================

  logic [LQ_ENTRIES-1:0]             valid_q;
  logic [LQ_ENTRIES-1:0]             performed_q;
  logic [LQ_ENTRIES-1:0][ADDR_W-1:0] addr_q;
  logic [LQ_ENTRIES-1:0][MASK_W-1:0] mask_q;
  logic [LQ_ENTRIES-1:0][ID_W-1:0]   id_q;
  logic [LQ_ENTRIES-1:0][ID_W-1:0]   boundary_q;
  logic [LQ_ENTRIES-1:0][MASK_W-1:0] forwarded_q;
  logic [LQ_ENTRIES-1:0][ID_W-1:0]   source_q;

  // Bit pair_index(i, j) is set when entry i holds an older load than j.
  logic [LQ_PAIRS-1:0]                  order_q;

  // Loads in cycle 2
  logic [LOAD_PORTS-1:0]                 bound_q;
  logic [LOAD_PORTS-1:0][LQ_INDEX_W-1:0] bound_index_q;

  // Stores in violation cycle 2
  logic [STORE_PORTS-1:0][LQ_ENTRIES-1:0] entry_hit_q;
  logic [STORE_PORTS-1:0][LOAD_PORTS-1:0] port_hit_q;
  logic [STORE_PORTS-1:0][ID_W-1:0]       store_id_q;
  logic [STORE_PORTS-1:0][MASK_W-1:0]     store_mask_q;

  // Flush register and its copy one edge later
  logic                   flush_valid_q;
  logic [ID_W-1:0]        flush_id_q;
  logic [ID_W-1:0]        flush_boundary_q;
  logic [LQ_INDEX_W-1:0]  flush_index_q;
  logic [STORE_PORTS-1:0] flush_by_q;
  logic                   seen_valid_q;
  logic                   seen_ready_q;
  logic [ID_W-1:0]        seen_id_q;
  logic [ID_W-1:0]        seen_boundary_q;

  logic                                 flush_done;

  assign flush_done       = seen_valid_q & seen_ready_q;
  assign flush_done_o     = flush_done;
  assign flush_id_o       = seen_id_q;
  assign flush_boundary_o = seen_boundary_q;
  assign valid_o          = valid_q;

  // ==========================================================================
  // Age between entries
  // ==========================================================================

  logic [LQ_ENTRIES-1:0][LQ_ENTRIES-1:0] entry_older;

  always_comb begin
    for (int i = 0; i < LQ_ENTRIES; i++) begin
      for (int j = 0; j < LQ_ENTRIES; j++) begin
        if (i < j) begin
          entry_older[i][j] = order_q[pair_index(LQ_ENTRIES, i, j)];
        end else if (i > j) begin
          entry_older[i][j] = !order_q[pair_index(LQ_ENTRIES, j, i)];
        end else begin
          entry_older[i][j] = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Load lookup and discard, cycle 1
  // ==========================================================================

  // ld_older[p][e] is set when the load on port p is older than entry e.
  logic [LOAD_PORTS-1:0][LQ_ENTRIES-1:0] ld_older;
  logic [LOAD_PORTS-1:0][LOAD_PORTS-1:0] ld_cross;

  always_comb begin
    for (int p = 0; p < LOAD_PORTS; p++) begin
      for (int e = 0; e < LQ_ENTRIES; e++) begin
        ld_hit_entry_o[p][e] = valid_q[e] & (id_q[e] == ld_id_i[p]);
        ld_older[p][e]       = older(ld_id_i[p], id_q[e]);
      end
      for (int r = 0; r < LOAD_PORTS; r++) begin
        ld_cross[p][r] = older(ld_id_i[p], ld_id_i[r]);
      end
      ld_hit_o[p]     = |ld_hit_entry_o[p];
      ld_discard_o[p] = flush_done & !older(ld_id_i[p], seen_id_q);
    end
  end

  // ==========================================================================
  // Entry updates
  // ==========================================================================

  logic [LOAD_PORTS-1:0][LQ_ENTRIES-1:0] bind_at;
  logic [LOAD_PORTS-1:0][LQ_ENTRIES-1:0] new_at;
  logic [LOAD_PORTS-1:0][LQ_ENTRIES-1:0] result_at;
  logic [LQ_ENTRIES-1:0]                 bind_any;
  logic [LQ_ENTRIES-1:0]                 new_any;
  logic [LQ_ENTRIES-1:0]                 result_any;
  logic [LQ_ENTRIES-1:0]                 result_performed;
  logic [LQ_ENTRIES-1:0]                 retired;
  logic [LQ_ENTRIES-1:0]                 squashed;

  always_comb begin
    for (int e = 0; e < LQ_ENTRIES; e++) begin
      bind_any[e]         = 1'b0;
      new_any[e]          = 1'b0;
      result_any[e]       = 1'b0;
      result_performed[e] = 1'b0;
      for (int p = 0; p < LOAD_PORTS; p++) begin
        bind_at[p][e]       = ld_bound_i[p] & ld_entry_i[p][e];
        new_at[p][e]        = ld_new_i[p] & ld_entry_i[p][e];
        result_at[p][e]     = bound_q[p] & (bound_index_q[p] == LQ_INDEX_W'(e));
        bind_any[e]         = bind_any[e] | bind_at[p][e];
        new_any[e]          = new_any[e] | new_at[p][e];
        result_any[e]       = result_any[e] | result_at[p][e];
        result_performed[e] = result_performed[e] | (result_at[p][e] & result_performed_i[p]);
      end
      retired[e]  = valid_q[e] & older(id_q[e], ret_load_i);
      squashed[e] = flush_done & valid_q[e] & !older(id_q[e], seen_id_q);
    end
  end

  // Valid and performed bits
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      valid_q <= '0;
    end else begin
      valid_q <= bind_any | (valid_q & ~retired & ~squashed);
    end
  end

  always_ff @(posedge clk_i) begin
    for (int e = 0; e < LQ_ENTRIES; e++) begin
      if (bind_any[e]) begin
        performed_q[e] <= 1'b0;
      end else if (result_any[e]) begin
        performed_q[e] <= result_performed[e];
      end
    end
  end

  // Address, mask, ID and boundary at the bind, forwarding at the result
  for (genvar e = 0; e < LQ_ENTRIES; e++) begin : g_entry
    logic              bind_clk;
    logic              result_clk;
    logic [ADDR_W-1:0] write_addr;
    logic [MASK_W-1:0] write_mask;
    logic [ID_W-1:0]   write_id;
    logic [ID_W-1:0]   write_boundary;
    logic [MASK_W-1:0] write_forwarded;
    logic [ID_W-1:0]   write_source;

    always_comb begin
      write_addr      = '0;
      write_mask      = '0;
      write_id        = '0;
      write_boundary  = '0;
      write_forwarded = '0;
      write_source    = '0;
      for (int p = 0; p < LOAD_PORTS; p++) begin
        write_addr      = write_addr | ({ADDR_W{bind_at[p][e]}} & ld_addr_i[p]);
        write_mask      = write_mask | ({MASK_W{bind_at[p][e]}} & ld_mask_i[p]);
        write_id        = write_id | ({ID_W{bind_at[p][e]}} & ld_id_i[p]);
        write_boundary  = write_boundary | ({ID_W{bind_at[p][e]}} & ld_boundary_i[p]);
        write_forwarded = write_forwarded | ({MASK_W{result_at[p][e]}} & result_forwarded_i[p]);
        write_source    = write_source | ({ID_W{result_at[p][e]}} & result_source_i[p]);
      end
    end

    lsq_clock_gate u_bind_gate (
      .clk_i         (clk_i),
      .enable_i      (bind_any[e] | !rst_ni),
      .test_enable_i (scan_en_i),
      .clk_o         (bind_clk)
    );

    lsq_clock_gate u_result_gate (
      .clk_i         (clk_i),
      .enable_i      (result_any[e] | !rst_ni),
      .test_enable_i (scan_en_i),
      .clk_o         (result_clk)
    );

    logic [ADDR_W-1:0] addr_reg;
    logic [MASK_W-1:0] mask_reg;
    logic [ID_W-1:0]   id_reg;
    logic [ID_W-1:0]   boundary_reg;
    logic [MASK_W-1:0] forwarded_reg;
    logic [ID_W-1:0]   source_reg;

    always_ff @(posedge bind_clk) begin
      addr_reg     <= write_addr;
      mask_reg     <= write_mask;
      id_reg       <= write_id;
      boundary_reg <= write_boundary;
    end

    always_ff @(posedge result_clk) begin
      forwarded_reg <= write_forwarded;
      source_reg    <= write_source;
    end

    assign addr_q[e]      = addr_reg;
    assign mask_q[e]      = mask_reg;
    assign id_q[e]        = id_reg;
    assign boundary_q[e]  = boundary_reg;
    assign forwarded_q[e] = forwarded_reg;
    assign source_q[e]    = source_reg;
  end

  // ==========================================================================
  // Age matrix
  // ==========================================================================

  // A new entry is ordered against every other entry as it binds. When both
  // entries of a pair bind in one cycle the two load IDs are compared.
  logic [LOAD_PORTS-1:0][LQ_ENTRIES-1:0] new_older;

  always_comb begin
    for (int p = 0; p < LOAD_PORTS; p++) begin
      for (int e = 0; e < LQ_ENTRIES; e++) begin
        if (new_any[e]) begin
          new_older[p][e] = 1'b0;
          for (int r = 0; r < LOAD_PORTS; r++) begin
            new_older[p][e] = new_older[p][e] | (new_at[r][e] & ld_cross[p][r]);
          end
        end else begin
          new_older[p][e] = ld_older[p][e];
        end
      end
    end
  end

  // Per entry: the port binding it, and that port's order against it
  logic [LQ_ENTRIES-1:0][LOAD_PORTS-1:0] binding_port;
  logic [LQ_ENTRIES-1:0][LOAD_PORTS-1:0] binding_older;

  always_comb begin
    for (int e = 0; e < LQ_ENTRIES; e++) begin
      for (int p = 0; p < LOAD_PORTS; p++) begin
        binding_port[e][p]  = new_at[p][e];
        binding_older[e][p] = new_older[p][e];
      end
    end
  end

  always_ff @(posedge clk_i) begin
    for (int i = 0; i < LQ_ENTRIES; i++) begin
      for (int j = i + 1; j < LQ_ENTRIES; j++) begin
        if (new_any[i]) begin
          order_q[pair_index(LQ_ENTRIES, i, j)] <= |(binding_port[i] & binding_older[j]);
        end else if (new_any[j]) begin
          order_q[pair_index(LQ_ENTRIES, i, j)] <= !(|(binding_port[j] & binding_older[i]));
        end
      end
    end
  end

  // ==========================================================================
  // Loads in cycle 2
  // ==========================================================================

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      bound_q <= '0;
    end else begin
      bound_q <= ld_bound_i;
    end
  end

  always_ff @(posedge clk_i) begin
    bound_index_q <= ld_index_i;
  end

  // ==========================================================================
  // Violation compare, store cycle 1
  // ==========================================================================

  logic [STORE_PORTS-1:0]                 st_check;
  logic [STORE_PORTS-1:0][LQ_ENTRIES-1:0] entry_hit;
  logic [STORE_PORTS-1:0][LOAD_PORTS-1:0] port_hit;

  always_comb begin
    for (int q = 0; q < STORE_PORTS; q++) begin
      st_discard_o[q] = flush_done & !older(st_id_i[q], seen_boundary_q);
      st_check[q]     = st_accepted_i[q] & !st_discard_o[q];
      for (int e = 0; e < LQ_ENTRIES; e++) begin
        entry_hit[q][e] = st_check[q] & valid_q[e]
                        & (addr_q[e] == st_addr_i[q])
                        & (|(mask_q[e] & st_mask_i[q]))
                        & older(st_id_i[q], boundary_q[e]);
      end
      // Loads accepted with the store have not searched past it yet.
      for (int p = 0; p < LOAD_PORTS; p++) begin
        port_hit[q][p] = st_check[q] & ld_accepted_i[p]
                       & (ld_addr_i[p] == st_addr_i[q])
                       & (|(ld_mask_i[p] & st_mask_i[q]))
                       & older(st_id_i[q], ld_boundary_i[p]);
      end
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      entry_hit_q <= '0;
      port_hit_q  <= '0;
    end else begin
      entry_hit_q <= entry_hit;
      port_hit_q  <= port_hit;
    end
  end

  always_ff @(posedge clk_i) begin
    store_id_q   <= st_id_i;
    store_mask_q <= st_mask_i;
  end

  // ==========================================================================
  // Oldest offender, store cycle 2
  // ==========================================================================

  logic [STORE_PORTS-1:0][LQ_ENTRIES-1:0] offender;
  logic [LQ_ENTRIES-1:0]                  flush_entry;
  logic [LQ_ENTRIES-1:0]                  contender;
  logic [LQ_ENTRIES-1:0]                  oldest;
  logic                                   take_new;
  logic [ID_W-1:0]                        new_id;
  logic [ID_W-1:0]                        new_boundary;
  logic [STORE_PORTS-1:0]                 new_by;

  // An earlier load offends when one of the overlapping bytes came from the
  // cache or from a store older than this one. A load still in its cycle 2
  // counts with every overlapping byte, unless its search replays it.
  always_comb begin
    for (int q = 0; q < STORE_PORTS; q++) begin
      for (int e = 0; e < LQ_ENTRIES; e++) begin
        logic [MASK_W-1:0] overlap;
        logic              from_cache;
        logic              from_older;
        logic              late;
        overlap    = store_mask_q[q] & mask_q[e];
        from_cache = |(overlap & ~forwarded_q[e]);
        from_older = (|(overlap & forwarded_q[e])) & older(source_q[e], store_id_q[q]);
        late       = 1'b0;
        for (int p = 0; p < LOAD_PORTS; p++) begin
          late = late | (port_hit_q[q][p] & bound_q[p] & result_performed_i[p]
                         & (bound_index_q[p] == LQ_INDEX_W'(e)));
        end
        offender[q][e] = valid_q[e] & !squashed[e]
                       & ((entry_hit_q[q][e] & performed_q[e] & (from_cache | from_older)) | late);
      end
    end
  end

  // The waiting flush competes as well, so that the payload only moves to
  // an older load.
  always_comb begin
    for (int e = 0; e < LQ_ENTRIES; e++) begin
      flush_entry[e] = flush_valid_q & (flush_index_q == LQ_INDEX_W'(e));
      contender[e]   = offender[0][e] | offender[1][e] | flush_entry[e];
    end
  end

  always_comb begin
    for (int e = 0; e < LQ_ENTRIES; e++) begin
      logic beaten;
      beaten = 1'b0;
      for (int f = 0; f < LQ_ENTRIES; f++) begin
        beaten = beaten | (contender[f] & entry_older[f][e]);
      end
      oldest[e] = contender[e] & !beaten;
    end
  end

  always_comb begin
    new_id       = '0;
    new_boundary = '0;
    for (int e = 0; e < LQ_ENTRIES; e++) begin
      new_id       = new_id | ({ID_W{oldest[e]}} & id_q[e]);
      new_boundary = new_boundary | ({ID_W{oldest[e]}} & boundary_q[e]);
    end
    for (int q = 0; q < STORE_PORTS; q++) begin
      new_by[q] = |(oldest & offender[q]);
    end
    take_new = |(oldest & ~flush_entry);
  end

  // ==========================================================================
  // Flush register
  // ==========================================================================

  logic flush_clk;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      flush_valid_q <= 1'b0;
    end else begin
      flush_valid_q <= take_new | (flush_valid_q & !flush_ready_i);
    end
  end

  lsq_clock_gate u_flush_gate (
    .clk_i         (clk_i),
    .enable_i      (take_new | !rst_ni),
    .test_enable_i (scan_en_i),
    .clk_o         (flush_clk)
  );

  always_ff @(posedge flush_clk) begin
    flush_id_q       <= new_id;
    flush_boundary_q <= new_boundary;
    flush_index_q    <= encode(oldest);
    flush_by_q       <= new_by;
  end

  assign flush_valid_o                                  = flush_valid_q;
  assign flush_payload_o[FLUSH_ID_LSB +: ID_W]          = flush_id_q;
  assign flush_payload_o[FLUSH_BY_STORE0_BIT]           = flush_by_q[0];
  assign flush_payload_o[FLUSH_BY_STORE1_BIT]           = flush_by_q[1];

  // Transfer seen one edge later, with the payload that went out
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      seen_valid_q <= 1'b0;
      seen_ready_q <= 1'b0;
    end else begin
      seen_valid_q <= flush_valid_q;
      seen_ready_q <= flush_ready_i;
    end
  end

  always_ff @(posedge clk_i) begin
    seen_id_q       <= flush_id_q;
    seen_boundary_q <= flush_boundary_q;
  end

  // ==========================================================================
  // One-hot to index
  // ==========================================================================

  function automatic logic [LQ_INDEX_W-1:0] encode(input logic [LQ_ENTRIES-1:0] onehot);
    logic [LQ_INDEX_W-1:0] index;
    index = '0;
    for (int e = 0; e < LQ_ENTRIES; e++) begin
      index = index | ({LQ_INDEX_W{onehot[e]}} & LQ_INDEX_W'(e));
    end
    return index;
  endfunction

endmodule
