// ============================================================================
// lsq_ref.sv
// Cycle reference model of the load-store queue
// ============================================================================

module lsq_ref
  import lsq_pkg::*;
(
  input  logic           core_clk_i,
  input  logic           core_rst_ni,
  input  logic           apb_clk_i,
  input  logic           apb_rst_ni,

  // Design inputs
  input  logic [2:0]     ld_valid_i,
  input  logic [203:0]   ld_payload_i,
  input  logic [1:0]     sta_valid_i,
  input  logic [119:0]   sta_payload_i,
  input  logic [1:0]     std_valid_i,
  input  logic [143:0]   std_payload_i,
  input  logic [2:0]     fwd_ready_i,
  input  logic           drn_ready_i,
  input  logic           flush_ready_i,
  input  logic [79:0]    disp_slot_i,
  input  logic [7:0]     ret_load_i,
  input  logic [7:0]     ret_store_i,
  input  logic           apb_psel_i,
  input  logic           apb_penable_i,
  input  logic           apb_pwrite_i,
  input  logic [7:0]     apb_paddr_i,
  input  logic [31:0]    apb_pwdata_i,

  // Design handshakes
  input  logic [2:0]     ld_ready_o,
  input  logic [1:0]     sta_ready_o,
  input  logic [1:0]     std_ready_o,
  input  logic [2:0]     fwd_valid_o,
  input  logic           drn_valid_o,
  input  logic           flush_valid_o,
  input  logic [9:0]     flush_payload_o,
  input  logic           apb_pready_o,
  input  logic           apb_pslverr_o,

  // Expected outputs of the current cycle
  output logic           exp_hold,
  output logic [2:0]     exp_ld_ready,
  output logic [1:0]     exp_sta_ready,
  output logic [1:0]     exp_sta_care,
  output logic [1:0]     exp_std_ready,
  output logic [2:0]     exp_fwd_valid,
  output logic [227:0]   exp_fwd_payload,
  output logic [227:0]   exp_fwd_care,
  output logic           exp_flush_valid,
  output logic [9:0]     exp_flush_payload,
  output logic [143:0]   exp_disp_id,
  output logic [7:0]     exp_cred_load,
  output logic [7:0]     exp_cred_store,
  output logic           exp_drn_valid,
  output logic [115:0]   exp_drn_payload,

  // Register view
  output logic [255:0]   exp_counters,
  output logic [31:0]    exp_errlog,
  output logic [1:0]     exp_inject,

  // Model state for the stimulus
  output logic           model_idle,
  output logic           arm_pending,
  output int             model_sq_used,
  output int             model_lq_used,
  output int             model_errors
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LQN = LQ_ENTRIES;
  localparam int SQN = SQ_ENTRIES;

  // Store data inside this many core cycles of an INJECT write is ambiguous
  localparam int INJECT_WINDOW = 50;

  // Stores picked for the drain and not yet transferred, at most
  localparam int DRAIN_DEPTH = 3;

  // ==========================================================================
  // Age and reporting
  // ==========================================================================

  function automatic bit older(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] diff;
    diff = a - b;
    return diff[7];
  endfunction

  int cyc;
  int errors;

  function automatic void model_error(input string what);
    errors++;
    if (errors <= 40)
      $display("MISMATCH cycle %0d model %s", cyc, what);
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  bit          hold;
  int          hold_cycles;

  // Windows and pointers
  logic [7:0]  tail_load;
  logic [7:0]  tail_store;
  logic [7:0]  ret_load_reg;
  logic [7:0]  ret_store_reg;
  logic [7:0]  drain_ptr;
  logic [7:0]  disp_boundary [256];

  // Store queue by store ID
  bit          st_live      [256];
  int          st_addr_edge [256];
  logic [43:0] st_addr      [256];
  logic [7:0]  st_mask      [256];
  bit          st_has_data  [256];
  int          st_data_edge [256];
  logic [63:0] st_data      [256];
  int          st_err       [256];
  int          sq_used;
  int          bind_pending [$];
  int          squashed_1;
  int          squashed_2;
  int          sta_prev_all;
  bit          sta_refused [2];
  logic [7:0]  sta_refused_id [2];

  // Load queue by load ID
  bit          ld_live  [256];
  int          ld_bound [256];
  bit          ld_perf  [256];
  int          ld_acc   [256];
  logic [7:0]  ld_bnd   [256];
  logic [43:0] ld_addr  [256];
  logic [7:0]  ld_mask  [256];
  logic [7:0]  ld_fwd   [256];
  logic [7:0]  ld_src   [256];
  int          lq_used;
  int          lq_release [$];

  // Result queues, as rings
  localparam int FQ_DEPTH = 64;
  int          fq_due   [3][FQ_DEPTH];
  logic [75:0] fq_pay   [3][FQ_DEPTH];
  logic [75:0] fq_care  [3][FQ_DEPTH];
  int          fq_err   [3][FQ_DEPTH];
  logic [7:0]  fq_src   [3][FQ_DEPTH];
  int          fq_head  [3];
  int          fq_count [3];
  int          ld_out   [3];

  // Violations on their way to the flush register
  int          vq_edge [$];
  logic [7:0]  vq_id   [$];
  int          vq_acc  [$];
  logic [1:0]  vq_bits [$];
  bit          fl_valid;
  logic [7:0]  fl_id;
  logic [1:0]  fl_bits;

  // Outputs two cycles behind their event
  logic [143:0] disp_next;
  int          cred_load_next;
  int          cred_store_next;
  logic [7:0]  pick_ptr;
  int          pick_cyc [$];

  // Counters and error log
  logic [31:0] cnt [8];
  bit          errlog_valid;
  bit          errlog_double;
  logic [7:0]  errlog_id;

  // Output stage
  logic [1:0]   sta_ready_next;
  logic [1:0]   sta_care_next;
  logic [143:0] disp_out_next;
  int           cred_load_out;
  int           cred_store_out;

  // Error injection
  logic [1:0]  inject_reg;
  int          arm_kind;
  int          arm_cyc;
  bit          inject_write_open;

  // ==========================================================================
  // Reset of the core domain
  // ==========================================================================

  task automatic clear_core();
    tail_load = 0;
    tail_store = 0;
    ret_load_reg = 0;
    ret_store_reg = 0;
    drain_ptr = 0;
    for (int i = 0; i < 256; i++) begin
      disp_boundary[i] = 0;
      st_live[i] = 0;
      st_addr_edge[i] = 0;
      st_addr[i] = 0;
      st_mask[i] = 0;
      st_has_data[i] = 0;
      st_data_edge[i] = 0;
      st_data[i] = 0;
      st_err[i] = 0;
      ld_live[i] = 0;
      ld_bound[i] = 0;
      ld_perf[i] = 0;
      ld_acc[i] = 0;
      ld_bnd[i] = 0;
      ld_addr[i] = 0;
      ld_mask[i] = 0;
      ld_fwd[i] = 0;
      ld_src[i] = 0;
    end
    sq_used = 0;
    bind_pending.delete();
    squashed_1 = 0;
    squashed_2 = 0;
    sta_prev_all = 0;
    for (int q = 0; q < 2; q++) begin
      sta_refused[q] = 0;
      sta_refused_id[q] = 0;
    end
    lq_used = 0;
    lq_release.delete();
    for (int p = 0; p < 3; p++) begin
      fq_head[p] = 0;
      fq_count[p] = 0;
      ld_out[p] = 0;
    end
    vq_edge.delete();
    vq_id.delete();
    vq_acc.delete();
    vq_bits.delete();
    fl_valid = 0;
    fl_id = 0;
    fl_bits = 0;
    disp_next = 0;
    disp_out_next = 0;
    sta_ready_next = 0;
    sta_care_next = 0;
    cred_load_out = 0;
    cred_store_out = 0;
    cred_load_next = 0;
    cred_store_next = 0;
    pick_ptr = 0;
    pick_cyc.delete();
    for (int i = 0; i < 8; i++)
      cnt[i] = 0;
    errlog_valid = 0;
    errlog_double = 0;
    errlog_id = 0;
    arm_kind = 0;
  endtask

  // ==========================================================================
  // Error injection, APB side
  // ==========================================================================

  initial begin
    cyc = 0;
    errors = 0;
    hold = 1;
    hold_cycles = 0;
    inject_reg = 0;
    arm_kind = 0;
    arm_cyc = 0;
    inject_write_open = 0;
    clear_core();
  end

  always @(posedge apb_clk_i) begin
    if (!apb_rst_ni) begin
      inject_reg = 0;
      inject_write_open = 0;
    end else begin
      inject_write_open = apb_psel_i && apb_pwrite_i && apb_paddr_i == 8'h00;
      if (apb_psel_i && apb_penable_i && apb_pready_o) begin
        inject_write_open = 0;
        if (apb_pwrite_i && apb_paddr_i == 8'h00 && !apb_pslverr_o) begin
          inject_reg = apb_pwdata_i[1:0];
          if (apb_pwdata_i[1]) begin
            arm_kind = 2;
            arm_cyc = cyc;
          end else if (apb_pwdata_i[0]) begin
            arm_kind = 1;
            arm_cyc = cyc;
          end
        end
      end
    end
  end

  function automatic int take_arm();
    int kind;
    if (inject_write_open)
      model_error("store data accepted while an INJECT write is open");
    if (arm_kind == 0)
      return 0;
    if (cyc - arm_cyc < INJECT_WINDOW)
      model_error("store data accepted inside the injection crossing window");
    kind = arm_kind;
    arm_kind = 0;
    return kind;
  endfunction

  function automatic void count_error(input int kind);
    if (kind == 1)
      cnt[6]++;
    if (kind == 2)
      cnt[7]++;
  endfunction

  function automatic void log_error(input int kind, input logic [7:0] id);
    errlog_valid = 1;
    errlog_double = (kind == 2);
    errlog_id = id;
  endfunction

  function automatic logic [63:0] read_word(input logic [7:0] id);
    // A double-bit error leaves data bits 0 and 1 of the low half inverted
    if (st_err[id] == 2)
      return st_data[id] ^ 64'h3;
    return st_data[id];
  endfunction

  // ==========================================================================
  // Kept entries
  // ==========================================================================

  // Every older load that the retire pointer has not passed holds an entry
  // bound at an earlier edge, so this load may take the kept one
  function automatic bit older_loads_bound(input logic [7:0] id);
    logic [7:0] k;
    k = ret_load_reg;
    for (int n = 0; n < 256 && k != id; n++) begin
      if (!ld_live[k] || ld_bound[k] >= cyc)
        return 0;
      k++;
    end
    return 1;
  endfunction

  // Every store older than this one was accepted at an earlier edge and not
  // discarded, so this store may take the kept entry
  function automatic bit older_stores_in(input logic [7:0] id);
    logic [7:0] k;
    k = drain_ptr;
    for (int n = 0; n < 256 && k != id; n++) begin
      if (!st_live[k])
        return 0;
      k++;
    end
    return 1;
  endfunction

  // ==========================================================================
  // One core edge
  // ==========================================================================

  always @(posedge core_clk_i) begin
    cyc++;
    if (!core_rst_ni) begin
      clear_core();
      hold = 1;
      hold_cycles = 0;
    end else if (hold && !(|ld_ready_o) && !(|sta_ready_o) && !(|std_ready_o)) begin
      hold_cycles++;
      for (int q = 0; q < 2; q++)
        sta_refused[q] = 0;
    end else begin
      hold = 0;
      core_edge();
    end
    drive_outputs();
  end

  task automatic core_edge();
    // Snapshot for the store address ready rule
    int          free_early;
    int          free_late;
    bit          held [2];
    bit          ld_x [3];
    bit          sta_x [2];
    bit          std_x [2];
    bit          fwd_x [3];
    bit          drn_x;
    bit          fl_x;
    logic [7:0]  fx_id;
    logic [7:0]  fx_bnd;
    int          cred_load_now;
    int          cred_store_now;
    int          squashed_now;
    int          sta_now_all;
    int          new_store_q [$];
    int          new_store_id [$];
    logic [143:0] group;
    int          binds;
    logic [7:0]  ret_store_prev;
    int          log_kind;
    logic [7:0]  log_id;

    free_early = SQN - sq_used;
    free_late = free_early - squashed_1 - squashed_2;
    for (int q = 0; q < 2; q++) begin
      logic [7:0] id;
      bit         refused;
      id = sta_payload_i[60*q+52 +: 8];
      refused = sta_valid_i[q] && !sta_ready_o[q];
      held[q] = refused && sta_refused[q] && sta_refused_id[q] == id && older_stores_in(id);
      sta_refused[q] = refused;
      sta_refused_id[q] = id;
    end

    for (int p = 0; p < 3; p++) begin
      ld_x[p] = ld_valid_i[p] && ld_ready_o[p];
      fwd_x[p] = fwd_valid_o[p] && fwd_ready_i[p];
    end
    for (int q = 0; q < 2; q++) begin
      sta_x[q] = sta_valid_i[q] && sta_ready_o[q];
      std_x[q] = std_valid_i[q] && std_ready_o[q];
    end
    drn_x = drn_valid_o && drn_ready_i;
    fl_x = flush_valid_o && flush_ready_i;
    cred_load_now = 0;
    cred_store_now = 0;
    squashed_now = 0;
    log_kind = 0;
    log_id = 0;

    // Retire pointers
    begin
      logic [7:0] id;
      id = ret_load_reg;
      for (int k = 0; k < 256 && id != ret_load_i; k++) begin
        if (ld_live[id]) begin
          ld_live[id] = 0;
          ld_perf[id] = 0;
          lq_release.push_back(cyc + 2);
        end
        id++;
      end
      cred_load_now += 8'(ret_load_i - ret_load_reg);
      if (older(ret_load_i, ret_load_reg))
        model_error($sformatf("ret_load_i moved backwards from %h to %h", ret_load_reg, ret_load_i));
      ret_load_reg = ret_load_i;
      if (older(ret_store_i, ret_store_reg))
        model_error($sformatf("ret_store_i moved backwards from %h to %h", ret_store_reg, ret_store_i));
      ret_store_prev = ret_store_reg;
      ret_store_reg = ret_store_i;
    end

    // Stores accepted at the previous edge bind now
    foreach (bind_pending[k]) begin
      if (st_live[bind_pending[k]])
        sq_used++;
    end
    bind_pending.delete();
    if (sq_used > SQN)
      model_error($sformatf("store queue holds %0d stores, more than its %0d entries", sq_used, SQN));

    // Drain transfer
    if (drn_x) begin
      if (st_live[drain_ptr] && pick_cyc.size() > 0) begin
        void'(pick_cyc.pop_front());
        cnt[4]++;
        count_error(st_err[drain_ptr]);
        log_kind = st_err[drain_ptr];
        log_id = drain_ptr;
        st_live[drain_ptr] = 0;
        sq_used--;
        drain_ptr++;
        cred_store_now += 1;
      end else begin
        model_error($sformatf("drain with store %h not in the queue", drain_ptr));
      end
    end

    // Drain pick: the next store, committed by the pointer of the last edge,
    // with data three edges old and room behind the transfer
    if (pick_cyc.size() < DRAIN_DEPTH && st_live[pick_ptr] && st_has_data[pick_ptr]
        && st_data_edge[pick_ptr] <= cyc - 3 && older(pick_ptr, ret_store_prev)) begin
      pick_cyc.push_back(cyc);
      pick_ptr++;
    end

    // Flush
    fx_id = flush_payload_o[7:0];
    fx_bnd = disp_boundary[fx_id];
    if (fl_x) begin
      cnt[5]++;
      for (int i = 0; i < 256; i++) begin
        if (ld_live[i] && !older(8'(i), fx_id)) begin
          ld_live[i] = 0;
          ld_perf[i] = 0;
          lq_release.push_back(cyc + 2);
        end
        if (st_live[i] && !older(8'(i), fx_bnd)) begin
          st_live[i] = 0;
          sq_used--;
          squashed_now++;
        end
      end
      cred_load_now += 8'(tail_load - fx_id);
      cred_store_now += 8'(tail_store - fx_bnd);
      tail_load = fx_id;
      tail_store = fx_bnd;
      fl_valid = 0;
    end

    // Dispatch, discarded in the cycle of a flush transfer
    group = 0;
    if (!fl_x) begin
      for (int s = 0; s < 4; s++) begin
        logic [19:0] slot;
        logic [7:0]  id;
        logic [7:0]  bnd;
        slot = disp_slot_i[20*s +: 20];
        if (slot[0]) begin
          if (slot[1]) begin
            id = tail_store;
            tail_store++;
            bnd = tail_store;
          end else begin
            id = tail_load;
            tail_load++;
            bnd = tail_store;
            disp_boundary[id] = bnd;
          end
          group[36*s +: 36] = {bnd, id, slot[19:2], slot[1], 1'b1};
        end
      end
    end

    // Store data
    for (int q = 0; q < 2; q++) begin
      if (std_x[q]) begin
        logic [7:0] id;
        id = std_payload_i[72*q+64 +: 8];
        if (fl_x && !older(id, fx_bnd)) begin
          // squashed at this edge, discarded
        end else if (!st_live[id] || st_addr_edge[id] > cyc - 1 || st_has_data[id]) begin
          model_error($sformatf("store data for store %h without an accepted address", id));
        end else begin
          st_has_data[id] = 1;
          st_data_edge[id] = cyc;
          st_data[id] = std_payload_i[72*q +: 64];
          st_err[id] = take_arm();
        end
      end
    end

    // Store addresses
    sta_now_all = 0;
    for (int q = 0; q < 2; q++) begin
      if (sta_x[q]) begin
        logic [7:0] id;
        id = sta_payload_i[60*q+52 +: 8];
        sta_now_all++;
        cnt[3]++;
        if (fl_x && !older(id, fx_bnd)) begin
          // squashed at this edge, discarded
        end else begin
          if (st_live[id])
            model_error($sformatf("store %h accepted twice", id));
          st_live[id] = 1;
          st_addr_edge[id] = cyc;
          st_addr[id] = sta_payload_i[60*q+8 +: 44];
          st_mask[id] = sta_payload_i[60*q +: 8];
          st_has_data[id] = 0;
          st_data_edge[id] = 0;
          st_err[id] = 0;
          bind_pending.push_back(id);
          new_store_q.push_back(q);
          new_store_id.push_back(id);
        end
      end
    end

    // Loads bind and search in the next cycle
    for (int k = lq_release.size() - 1; k >= 0; k--) begin
      if (lq_release[k] <= cyc + 1) begin
        lq_used--;
        lq_release.delete(k);
      end
    end
    binds = 0;
    for (int p = 0; p < 3; p++) begin
      if (ld_x[p]) begin
        logic [7:0]  id;
        logic [7:0]  bnd;
        logic [43:0] addr;
        logic [7:0]  mask;
        logic [75:0] pay;
        logic [75:0] care;
        int          err;
        logic [7:0]  src;
        bit          bound;
        id = ld_payload_i[68*p+60 +: 8];
        bnd = ld_payload_i[68*p+52 +: 8];
        addr = ld_payload_i[68*p+8 +: 44];
        mask = ld_payload_i[68*p +: 8];
        pay = 0;
        care = '1;
        err = 0;
        src = 0;
        cnt[0]++;
        ld_out[p]++;
        bound = 0;
        // A load without an entry may also report replay_store, so that bit
        // is not judged with replay_entry
        if (fl_x && !older(id, fx_id)) begin
          pay[72] = 1;
          care[73] = 0;
        end else begin
          bound = ld_live[id];
          if (!bound) begin
            int need;
            need = older_loads_bound(id) ? 1 : 2;
            if (LQN - lq_used >= need) begin
              lq_used++;
              binds++;
              ld_live[id] = 1;
              ld_bound[id] = cyc;
              bound = 1;
            end
          end
          if (!bound) begin
            pay[72] = 1;
            care[73] = 0;
          end else begin
            int          y;
            logic [7:0]  others;
            y = -1;
            others = 0;
            for (int i = 0; i < 256; i++) begin
              if (st_live[i] && st_addr_edge[i] <= cyc - 1 && st_addr[i] == addr
                  && (st_mask[i] & mask) != 0 && older(8'(i), bnd)) begin
                if (y < 0 || older(8'(y), 8'(i)))
                  y = i;
              end
            end
            if (y >= 0) begin
              for (int i = 0; i < 256; i++) begin
                if (i != y && st_live[i] && st_addr_edge[i] <= cyc - 1 && st_addr[i] == addr
                    && (st_mask[i] & mask) != 0 && older(8'(i), bnd))
                  others |= st_mask[i];
              end
            end
            ld_bnd[id] = bnd;
            ld_addr[id] = addr;
            ld_mask[id] = mask;
            ld_acc[id] = cyc;
            ld_fwd[id] = 0;
            ld_src[id] = 0;
            if (y < 0) begin
              ld_perf[id] = 1;
            end else if ((mask & ~st_mask[y] & others) != 0
                         || !st_has_data[y] || st_data_edge[y] >= cyc) begin
              pay[73] = 1;
              ld_perf[id] = 0;
            end else begin
              logic [7:0]  fm;
              logic [63:0] word;
              fm = mask & st_mask[y];
              word = read_word(8'(y));
              for (int b = 0; b < 8; b++)
                if (fm[b])
                  pay[8*b +: 8] = word[8*b +: 8];
              pay[71:64] = fm;
              pay[74] = (st_err[y] == 1);
              pay[75] = (st_err[y] == 2);
              err = st_err[y];
              src = 8'(y);
              ld_perf[id] = 1;
              ld_fwd[id] = fm;
              ld_src[id] = 8'(y);
            end
          end
        end
        if (fq_count[p] == FQ_DEPTH) begin
          model_error($sformatf("more than %0d results waiting on fwd%0d", FQ_DEPTH, p));
        end else begin
          int slot;
          slot = (fq_head[p] + fq_count[p]) % FQ_DEPTH;
          fq_due[p][slot] = cyc + 6;
          fq_pay[p][slot] = pay;
          fq_care[p][slot] = care;
          fq_err[p][slot] = err;
          fq_src[p][slot] = src;
          fq_count[p]++;
        end
      end
    end
    if (lq_used > LQN)
      model_error($sformatf("load queue holds %0d loads, more than its %0d entries", lq_used, LQN));

    // Violation search by the stores accepted at this edge
    begin
      int          oldest;
      bit [255:0]  found [2];
      found[0] = 0;
      found[1] = 0;
      oldest = -1;
      foreach (new_store_q[k]) begin
        int          q;
        logic [7:0]  sid;
        q = new_store_q[k];
        sid = new_store_id[k];
        for (int i = 0; i < 256; i++) begin
          logic [7:0] ov;
          bit         hit;
          if (!ld_live[i] || !ld_perf[i])
            continue;
          if (ld_addr[i] != st_addr[sid] || !older(sid, ld_bnd[i]))
            continue;
          ov = ld_mask[i] & st_mask[sid];
          if (ov == 0)
            continue;
          hit = 0;
          if (ld_acc[i] == cyc)
            hit = 1;
          else if ((ov & ~ld_fwd[i]) != 0)
            hit = 1;
          else if ((ov & ld_fwd[i]) != 0 && older(ld_src[i], sid))
            hit = 1;
          if (hit) begin
            found[q][i] = 1;
            if (oldest < 0 || older(8'(i), 8'(oldest)))
              oldest = i;
          end
        end
      end
      if (oldest >= 0) begin
        vq_edge.push_back(cyc + 2);
        vq_id.push_back(8'(oldest));
        vq_acc.push_back(ld_acc[oldest]);
        vq_bits.push_back({found[1][oldest], found[0][oldest]});
      end
    end

    // Results leaving, counted at their transfer
    for (int p = 0; p < 3; p++) begin
      if (fwd_x[p]) begin
        if (fq_count[p] > 0) begin
          int h;
          h = fq_head[p];
          if (fq_pay[p][h][71:64] != 0)
            cnt[1]++;
          if (fq_pay[p][h][72] || fq_pay[p][h][73])
            cnt[2]++;
          count_error(fq_err[p][h]);
          if (log_kind == 0 && fq_err[p][h] != 0) begin
            log_kind = fq_err[p][h];
            log_id = fq_src[p][h];
          end
          fq_head[p] = (fq_head[p] + 1) % FQ_DEPTH;
          fq_count[p]--;
          ld_out[p]--;
        end
      end
    end

    // One error log update an edge: the drain's, else the lowest port's
    if (log_kind != 0)
      log_error(log_kind, log_id);

    // Flush register, replaced only by an older offender. An offender that a
    // flush transfer squashed on its way here is dropped.
    while (vq_edge.size() > 0 && vq_edge[0] <= cyc) begin
      logic [7:0] id;
      int         acc;
      logic [1:0] bits;
      id = vq_id.pop_front();
      acc = vq_acc.pop_front();
      bits = vq_bits.pop_front();
      void'(vq_edge.pop_front());
      if (ld_live[id] && ld_perf[id] && ld_acc[id] == acc) begin
        if (!fl_valid) begin
          fl_valid = 1;
          fl_id = id;
          fl_bits = bits;
        end else if (older(id, fl_id)) begin
          fl_id = id;
          fl_bits = bits;
        end
      end
    end

    // Store address ready for the next cycle. B and A count every store
    // accepted, discarded or not. Entries squashed by a flush may count as
    // free from the transfer edge or two cycles later, so ready is left
    // unjudged in the cycles where the two counts disagree.
    for (int q = 0; q < 2; q++) begin
      int  room_opt;
      int  room_pes;
      bit  ready_opt;
      bit  ready_pes;
      room_opt = free_early - sta_prev_all - sta_now_all;
      room_pes = free_late - sta_prev_all - sta_now_all;
      ready_opt = room_opt >= 3 || (room_opt >= 1 && held[q]);
      ready_pes = room_pes >= 3 || (room_pes >= 1 && held[q]);
      sta_ready_next[q] = ready_opt;
      sta_care_next[q] = (ready_opt == ready_pes);
    end
    squashed_2 = squashed_1;
    squashed_1 = squashed_now;
    sta_prev_all = sta_now_all;

    // Outputs two cycles after their event
    disp_out_next = disp_next;
    disp_next = group;
    cred_load_out = cred_load_next;
    cred_store_out = cred_store_next;
    cred_load_next = cred_load_now;
    cred_store_next = cred_store_now;
  endtask

  // ==========================================================================
  // Outputs for the next cycle
  // ==========================================================================

  task automatic drive_outputs();
    logic [227:0] fpay;
    logic [227:0] fcare;
    logic [2:0]   fval;
    logic [2:0]   lrdy;
    logic [255:0] counters;
    logic [7:0]   h;

    fpay = 0;
    fcare = 0;
    fval = 0;
    lrdy = 0;
    for (int p = 0; p < 3; p++) begin
      lrdy[p] = ld_out[p] < 8;
      if (fq_count[p] > 0 && fq_due[p][fq_head[p]] <= cyc + 1) begin
        fval[p] = 1;
        fpay[76*p +: 76] = fq_pay[p][fq_head[p]];
        fcare[76*p +: 76] = fq_care[p][fq_head[p]];
      end
    end
    for (int i = 0; i < 8; i++)
      counters[32*i +: 32] = cnt[i];
    h = drain_ptr;

    exp_hold <= hold;
    exp_ld_ready <= hold ? 3'b000 : lrdy;
    exp_sta_ready <= hold ? 2'b00 : sta_ready_next;
    exp_sta_care <= hold ? 2'b11 : sta_care_next;
    exp_std_ready <= hold ? 2'b00 : 2'b11;
    exp_fwd_valid <= hold ? 3'b000 : fval;
    exp_fwd_payload <= fpay;
    exp_fwd_care <= fcare;
    exp_flush_valid <= hold ? 1'b0 : fl_valid;
    exp_flush_payload <= {fl_bits, fl_id};
    exp_disp_id <= hold ? 144'b0 : disp_out_next;
    exp_cred_load <= hold ? 8'd0 : 8'(cred_load_out);
    exp_cred_store <= hold ? 8'd0 : 8'(cred_store_out);
    exp_drn_valid <= !hold && pick_cyc.size() > 0 && pick_cyc[0] + 3 <= cyc + 1;
    exp_drn_payload <= {st_addr[h], st_mask[h], read_word(h)};
    exp_counters <= counters;
    exp_errlog <= {errlog_valid, errlog_double, 22'b0, errlog_id};
    exp_inject <= inject_reg;
    model_idle <= !hold && sq_used == 0 && pick_cyc.size() == 0 && bind_pending.size() == 0 && !fl_valid
                  && vq_edge.size() == 0 && fq_count[0] == 0
                  && fq_count[1] == 0 && fq_count[2] == 0;
    arm_pending <= arm_kind != 0;
    model_sq_used <= sq_used + bind_pending.size();
    model_lq_used <= lq_used;
    model_errors <= errors;
  endtask

endmodule
