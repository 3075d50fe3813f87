// ============================================================================
// lsq_contract.sv
// Address unit and reorder buffer rules on testbench drivers
// ============================================================================

module lsq_contract (
  input  logic           core_clk_i,
  input  logic           core_rst_ni,

  // Testbench drivers
  input  logic [2:0]     ld_valid_i,
  input  logic [203:0]   ld_payload_i,
  input  logic [1:0]     sta_valid_i,
  input  logic [119:0]   sta_payload_i,
  input  logic [1:0]     std_valid_i,
  input  logic [143:0]   std_payload_i,
  input  logic [2:0]     fwd_ready_i,
  input  logic           flush_ready_i,
  input  logic [79:0]    disp_slot_i,
  input  logic [7:0]     ret_load_i,
  input  logic [7:0]     ret_store_i,

  // Design outputs
  input  logic [2:0]     ld_ready_o,
  input  logic [1:0]     sta_ready_o,
  input  logic [1:0]     std_ready_o,
  input  logic [2:0]     fwd_valid_o,
  input  logic [227:0]   fwd_payload_o,
  input  logic           flush_valid_o,
  input  logic [9:0]     flush_payload_o,
  input  logic [143:0]   disp_id_o,
  input  logic [7:0]     cred_load_o,
  input  logic [7:0]     cred_store_o
);

  timeunit 1ns;
  timeprecision 1ps;

  // States of a load, and of a store, which is INFLIGHT once its address is in
  localparam int IDLE     = 0;
  localparam int INFLIGHT = 1;
  localparam int REPLAYED = 2;
  localparam int DONE     = 3;
  localparam int SQUASHED = 4;
  localparam int RETIRED  = 5;

  localparam int DATA     = 2;

  function automatic bit older(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] diff;
    diff = a - b;
    return diff[7];
  endfunction

  int cyc;
  bit up;

  task automatic violation(input string what);
    $error("CONTRACT cycle %0d %s", cyc, what);
  endtask

  // ==========================================================================
  // State
  // ==========================================================================

  // Loads by ID
  int          l_state [256];
  int          l_inc   [256];
  bit          l_known [256];
  logic [7:0]  l_bnd   [256];
  int          l_wait  [256];

  // Boundary returned by dispatch, and one presented before that return
  bit          l_disp_known [256];
  logic [7:0]  l_disp_bnd   [256];
  bit          l_pres_known [256];
  logic [7:0]  l_pres_bnd   [256];

  // Stores by ID
  int          s_state     [256];
  bit          s_known     [256];
  int          s_addr_edge [256];
  int          s_data_edge [256];
  int          s_wait      [256];

  // Results in flight per port, as rings
  localparam int PF_DEPTH = 64;
  logic [7:0]  pf_id    [3][PF_DEPTH];
  int          pf_inc   [3][PF_DEPTH];
  int          pf_head  [3];
  int          pf_count [3];

  // Refusals of the previous edge
  bit          ld_refused  [3];
  logic [67:0] ld_last     [3];
  bit          sta_refused [2];
  logic [59:0] sta_last    [2];
  bit          std_refused [2];
  logic [71:0] std_last    [2];

  // Squash of IDs still returning on disp_id_o
  int          squash_until;
  logic [7:0]  squash_load;
  logic [7:0]  squash_store;

  int          credit_load;
  int          credit_store;
  logic [7:0]  ret_load_prev;
  logic [7:0]  ret_store_prev;

  task automatic clear();
    for (int i = 0; i < 256; i++) begin
      l_state[i] = IDLE;
      l_inc[i] = 0;
      l_known[i] = 0;
      l_bnd[i] = 0;
      l_wait[i] = -1;
      l_disp_known[i] = 0;
      l_disp_bnd[i] = 0;
      l_pres_known[i] = 0;
      l_pres_bnd[i] = 0;
      s_state[i] = IDLE;
      s_known[i] = 0;
      s_addr_edge[i] = 0;
      s_data_edge[i] = 0;
      s_wait[i] = -1;
    end
    for (int p = 0; p < 3; p++) begin
      pf_head[p] = 0;
      pf_count[p] = 0;
    end
    squash_until = -1;
    squash_load = 0;
    squash_store = 0;
    credit_load = 0;
    credit_store = 0;
    ret_load_prev = 0;
    ret_store_prev = 0;
  endtask

  initial begin
    cyc = 0;
    up = 0;
    for (int p = 0; p < 3; p++) begin
      ld_refused[p] = 0;
      ld_last[p] = 0;
    end
    for (int q = 0; q < 2; q++) begin
      sta_refused[q] = 0;
      sta_last[q] = 0;
      std_refused[q] = 0;
      std_last[q] = 0;
    end
    clear();
  end

  // ==========================================================================
  // One core edge
  // ==========================================================================

  always @(posedge core_clk_i) begin
    cyc++;
    if (!core_rst_ni) begin
      up = 0;
      clear();
    end else begin
      if (!up && (|ld_ready_o || |sta_ready_o || |std_ready_o))
        up = 1;
      if (up)
        check_edge();
    end
    track_refusals();
  end

  // Rule 2: a refused operation is presented again unchanged or withdrawn
  task automatic track_refusals();
    for (int p = 0; p < 3; p++) begin
      if (up && ld_refused[p] && ld_valid_i[p] && ld_payload_i[68*p +: 68] != ld_last[p])
        violation($sformatf("ld%0d changed a refused load without withdrawing it", p));
      ld_refused[p] = ld_valid_i[p] && !ld_ready_o[p];
      ld_last[p] = ld_payload_i[68*p +: 68];
    end
    for (int q = 0; q < 2; q++) begin
      if (up && sta_refused[q] && sta_valid_i[q] && sta_payload_i[60*q +: 60] != sta_last[q])
        violation($sformatf("sta%0d changed a refused store without withdrawing it", q));
      if (up && std_refused[q] && std_valid_i[q] && std_payload_i[72*q +: 72] != std_last[q])
        violation($sformatf("std%0d changed refused store data without withdrawing it", q));
      sta_refused[q] = sta_valid_i[q] && !sta_ready_o[q];
      sta_last[q] = sta_payload_i[60*q +: 60];
      std_refused[q] = std_valid_i[q] && !std_ready_o[q];
      std_last[q] = std_payload_i[72*q +: 72];
    end
  endtask

  task automatic check_edge();
    bit          fl_x;
    logic [7:0]  fx_id;
    logic [7:0]  fx_bnd;
    int          spend_load;
    int          spend_store;

    fl_x = flush_valid_o && flush_ready_i;
    fx_id = flush_payload_o[7:0];

    // Presentations of this cycle
    for (int p = 0; p < 3; p++) begin
      if (ld_valid_i[p]) begin
        logic [7:0] id;
        logic [7:0] bnd;
        id = ld_payload_i[68*p+60 +: 8];
        bnd = ld_payload_i[68*p+52 +: 8];
        if (l_state[id] == INFLIGHT)
          violation($sformatf("ld%0d presents load %h while it is in flight", p, id));
        if (l_state[id] == DONE)
          violation($sformatf("ld%0d presents load %h after its result", p, id));
        if (l_state[id] == RETIRED)
          violation($sformatf("ld%0d presents load %h after it retired", p, id));
        if (l_state[id] == SQUASHED)
          violation($sformatf("ld%0d presents squashed load %h", p, id));
        // Rule 10, checked at the return for a load presented before it
        if (l_disp_known[id] && bnd != l_disp_bnd[id])
          violation($sformatf("ld%0d presents load %h with boundary %h, dispatch returned %h",
                              p, id, bnd, l_disp_bnd[id]));
        if (!l_disp_known[id]) begin
          l_pres_known[id] = 1;
          l_pres_bnd[id] = bnd;
        end
        l_known[id] = 1;
        l_wait[id] = -1;
      end
    end

    // Rule 11: one store on one port at a time, for its address and its data
    if (sta_valid_i == 2'b11 && sta_payload_i[52 +: 8] == sta_payload_i[112 +: 8])
      violation($sformatf("store %h presented on both store address ports", sta_payload_i[52 +: 8]));
    if (std_valid_i == 2'b11 && std_payload_i[64 +: 8] == std_payload_i[136 +: 8])
      violation($sformatf("data of store %h presented on both store data ports", std_payload_i[64 +: 8]));
    for (int q = 0; q < 2; q++) begin
      if (sta_valid_i[q]) begin
        logic [7:0] id;
        id = sta_payload_i[60*q+52 +: 8];
        if (s_state[id] == SQUASHED)
          violation($sformatf("sta%0d presents squashed store %h", q, id));
        else if (s_state[id] != IDLE)
          violation($sformatf("sta%0d presents store %h again after its acceptance", q, id));
        s_known[id] = 1;
        s_wait[id] = -1;
      end
      if (std_valid_i[q]) begin
        logic [7:0] id;
        id = std_payload_i[72*q+64 +: 8];
        if (s_state[id] == SQUASHED)
          violation($sformatf("std%0d presents data of squashed store %h", q, id));
        else if (s_state[id] == DATA)
          violation($sformatf("std%0d presents data of store %h twice", q, id));
        else if (s_state[id] != INFLIGHT || s_addr_edge[id] > cyc - 1)
          violation($sformatf("std%0d presents data of store %h before its address was accepted", q, id));
      end
    end

    // Rule 1: no younger operation starts while an older one waits on the port
    for (int p = 0; p < 3; p++) begin
      if (ld_valid_i[p] && !ld_refused[p]) begin
        logic [7:0] id;
        id = ld_payload_i[68*p+60 +: 8];
        for (int i = 0; i < 256; i++)
          if (l_wait[i] == p && older(8'(i), id))
            violation($sformatf("ld%0d presents load %h while older load %h waits", p, id, 8'(i)));
      end
    end
    for (int q = 0; q < 2; q++) begin
      if (sta_valid_i[q] && !sta_refused[q]) begin
        logic [7:0] id;
        id = sta_payload_i[60*q+52 +: 8];
        for (int i = 0; i < 256; i++)
          if (s_wait[i] == q && older(8'(i), id))
            violation($sformatf("sta%0d presents store %h while older store %h waits", q, id, 8'(i)));
      end
    end

    // Rules 6 and 7: retirement
    if (older(ret_store_i, ret_store_prev))
      violation("ret_store_i moved backwards");
    for (logic [7:0] id = ret_store_prev; id != ret_store_i; id++) begin
      if (s_state[id] != DATA || s_data_edge[id] > cyc - 1)
        violation($sformatf("store %h retired before its data was accepted", id));
      else if (cyc < s_addr_edge[id] + 4)
        violation($sformatf("store %h retired in cycle %0d, address accepted at edge %0d", id, cyc, s_addr_edge[id]));
      s_state[id] = IDLE;
      s_known[id] = 0;
    end
    ret_store_prev = ret_store_i;
    if (older(ret_load_i, ret_load_prev))
      violation("ret_load_i moved backwards");
    for (logic [7:0] id = ret_load_prev; id != ret_load_i; id++) begin
      if (l_state[id] != DONE)
        violation($sformatf("load %h retired without a result free of replay", id));
      l_state[id] = RETIRED;
      l_known[id] = 0;
      l_disp_known[id] = 0;
      l_pres_known[id] = 0;
    end
    ret_load_prev = ret_load_i;
    if (flush_valid_o && older(fx_id, ret_load_i))
      violation($sformatf("load %h retired while its flush waits", fx_id));

    // Rule 8: credits, none spent by a group discarded by a flush transfer
    spend_load = 0;
    spend_store = 0;
    for (int s = 0; s < 4; s++) begin
      if (disp_slot_i[20*s]) begin
        if (disp_slot_i[20*s+1])
          spend_store++;
        else
          spend_load++;
      end
    end
    if (!fl_x) begin
      if (spend_load > credit_load || spend_store > credit_store)
        violation($sformatf("dispatch spends %0d+%0d credits with %0d+%0d held",
                            spend_load, spend_store, credit_load, credit_store));
      credit_load -= spend_load;
      credit_store -= spend_store;
    end
    credit_load += cred_load_o;
    credit_store += cred_store_o;

    // Transfers at this edge
    for (int p = 0; p < 3; p++) begin
      if (fwd_valid_o[p] && fwd_ready_i[p] && pf_count[p] > 0) begin
        logic [7:0] id;
        int         inc;
        id = pf_id[p][pf_head[p]];
        inc = pf_inc[p][pf_head[p]];
        pf_head[p] = (pf_head[p] + 1) % PF_DEPTH;
        pf_count[p]--;
        if (inc == l_inc[id] && l_state[id] == INFLIGHT) begin
          if (fwd_payload_o[76*p+72] || fwd_payload_o[76*p+73]) begin
            l_state[id] = REPLAYED;
            l_wait[id] = p;
          end else begin
            l_state[id] = DONE;
          end
        end
      end
    end
    for (int p = 0; p < 3; p++) begin
      if (ld_valid_i[p] && ld_ready_o[p]) begin
        logic [7:0] id;
        id = ld_payload_i[68*p+60 +: 8];
        l_state[id] = INFLIGHT;
        l_bnd[id] = ld_payload_i[68*p+52 +: 8];
        if (pf_count[p] < PF_DEPTH) begin
          pf_id[p][(pf_head[p] + pf_count[p]) % PF_DEPTH] = id;
          pf_inc[p][(pf_head[p] + pf_count[p]) % PF_DEPTH] = l_inc[id];
          pf_count[p]++;
        end
      end else if (ld_valid_i[p] && !ld_ready_o[p]) begin
        // waits on this port unless it is presented again
        l_wait[ld_payload_i[68*p+60 +: 8]] = p;
      end
    end
    for (int q = 0; q < 2; q++) begin
      if (sta_valid_i[q] && sta_ready_o[q]) begin
        logic [7:0] id;
        id = sta_payload_i[60*q+52 +: 8];
        s_state[id] = INFLIGHT;
        s_addr_edge[id] = cyc;
      end else if (sta_valid_i[q] && !sta_ready_o[q]) begin
        s_wait[sta_payload_i[60*q+52 +: 8]] = q;
      end
      if (std_valid_i[q] && std_ready_o[q]) begin
        logic [7:0] id;
        id = std_payload_i[72*q+64 +: 8];
        if (s_state[id] == INFLIGHT) begin
          s_state[id] = DATA;
          s_data_edge[id] = cyc;
        end
      end
    end

    // Rule 5: a flush squashes the load, younger loads and younger stores
    if (fl_x) begin
      fx_bnd = l_bnd[fx_id];
      for (int k = 0; k < 128; k++) begin
        logic [7:0] lid;
        logic [7:0] sid;
        lid = fx_id + 8'(k);
        sid = fx_bnd + 8'(k);
        if (l_known[lid] || (l_state[lid] != IDLE && l_state[lid] != RETIRED)) begin
          l_state[lid] = SQUASHED;
          l_wait[lid] = -1;
          l_disp_known[lid] = 0;
          l_pres_known[lid] = 0;
        end
        if (s_known[sid] || s_state[sid] != IDLE) begin
          s_state[sid] = SQUASHED;
          s_wait[sid] = -1;
        end
      end
      squash_until = cyc + 1;
      squash_load = fx_id;
      squash_store = fx_bnd;
    end

    // IDs returned to the dispatcher
    for (int s = 0; s < 4; s++) begin
      logic [35:0] slot;
      slot = disp_id_o[36*s +: 36];
      if (slot[0]) begin
        logic [7:0] id;
        id = slot[27:20];
        // An ID can be presented before it is returned (first cycle after a
        // reset), so a return leaves an active ID alone
        if (slot[1]) begin
          if (cyc <= squash_until && !older(id, squash_store)) begin
            s_state[id] = SQUASHED;
          end else if (s_state[id] == IDLE || s_state[id] == SQUASHED) begin
            s_state[id] = IDLE;
            s_known[id] = 1;
            s_wait[id] = -1;
          end
        end else begin
          if (cyc <= squash_until && !older(id, squash_load)) begin
            l_state[id] = SQUASHED;
          end else begin
            if (l_state[id] == IDLE || l_state[id] == SQUASHED || l_state[id] == RETIRED) begin
              l_state[id] = IDLE;
              l_known[id] = 1;
              l_wait[id] = -1;
              l_inc[id]++;
            end
            if (l_pres_known[id] && l_pres_bnd[id] != slot[35:28])
              violation($sformatf("load %h was presented with boundary %h, dispatch returned %h",
                                  id, l_pres_bnd[id], slot[35:28]));
            l_disp_known[id] = 1;
            l_disp_bnd[id] = slot[35:28];
            l_pres_known[id] = 0;
          end
        end
      end
    end
  endtask

endmodule
