// ============================================================================
// lsq_tb.sv
// Self-checking testbench of the load-store queue
// ============================================================================

module lsq_tb;
  import lsq_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAXOP = 16000;
  localparam int MISMATCH_LIMIT = 60;

  // Offsets of the registers
  localparam logic [7:0] REG_INJECT = 8'h00;
  localparam logic [7:0] REG_LOADS  = 8'h10;
  localparam logic [7:0] REG_ERRLOG = 8'h30;

  // ==========================================================================
  // Clocks, resets and run options
  // ==========================================================================

  real   core_period;
  logic  core_clk;
  logic  apb_clk;
  logic  core_rst_n;
  logic  apb_rst_n;
  string test_name;
  int    seed;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic [2:0]   ld_valid;
  logic [203:0] ld_payload;
  logic [1:0]   sta_valid;
  logic [119:0] sta_payload;
  logic [1:0]   std_valid;
  logic [143:0] std_payload;
  logic [2:0]   fwd_ready;
  logic         drn_ready;
  logic         flush_ready;
  logic [79:0]  disp_slot;
  logic [7:0]   ret_load;
  logic [7:0]   ret_store;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [7:0]   apb_paddr;
  logic [31:0]  apb_pwdata;

  wire  [2:0]   ld_ready;
  wire  [1:0]   sta_ready;
  wire  [1:0]   std_ready;
  wire  [2:0]   fwd_valid;
  wire  [227:0] fwd_payload;
  wire          drn_valid;
  wire  [115:0] drn_payload;
  wire          flush_valid;
  wire  [9:0]   flush_payload;
  wire  [143:0] disp_id;
  wire  [7:0]   cred_load;
  wire  [7:0]   cred_store;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [15:0]  scan_out;

  lsq dut (
    .core_clk_i      (core_clk),
    .core_rst_ni     (core_rst_n),
    .ld0_valid_i     (ld_valid[0]),
    .ld0_ready_o     (ld_ready[0]),
    .ld0_payload_i   (ld_payload[67:0]),
    .ld1_valid_i     (ld_valid[1]),
    .ld1_ready_o     (ld_ready[1]),
    .ld1_payload_i   (ld_payload[135:68]),
    .ld2_valid_i     (ld_valid[2]),
    .ld2_ready_o     (ld_ready[2]),
    .ld2_payload_i   (ld_payload[203:136]),
    .sta0_valid_i    (sta_valid[0]),
    .sta0_ready_o    (sta_ready[0]),
    .sta0_payload_i  (sta_payload[59:0]),
    .sta1_valid_i    (sta_valid[1]),
    .sta1_ready_o    (sta_ready[1]),
    .sta1_payload_i  (sta_payload[119:60]),
    .std0_valid_i    (std_valid[0]),
    .std0_ready_o    (std_ready[0]),
    .std0_payload_i  (std_payload[71:0]),
    .std1_valid_i    (std_valid[1]),
    .std1_ready_o    (std_ready[1]),
    .std1_payload_i  (std_payload[143:72]),
    .fwd0_valid_o    (fwd_valid[0]),
    .fwd0_ready_i    (fwd_ready[0]),
    .fwd0_payload_o  (fwd_payload[75:0]),
    .fwd1_valid_o    (fwd_valid[1]),
    .fwd1_ready_i    (fwd_ready[1]),
    .fwd1_payload_o  (fwd_payload[151:76]),
    .fwd2_valid_o    (fwd_valid[2]),
    .fwd2_ready_i    (fwd_ready[2]),
    .fwd2_payload_o  (fwd_payload[227:152]),
    .drn_valid_o     (drn_valid),
    .drn_ready_i     (drn_ready),
    .drn_payload_o   (drn_payload),
    .flush_valid_o   (flush_valid),
    .flush_ready_i   (flush_ready),
    .flush_payload_o (flush_payload),
    .disp_slot_i     (disp_slot),
    .disp_id_o       (disp_id),
    .cred_load_o     (cred_load),
    .cred_store_o    (cred_store),
    .ret_load_i      (ret_load),
    .ret_store_i     (ret_store),
    .apb_clk_i       (apb_clk),
    .apb_rst_ni      (apb_rst_n),
    .apb_psel_i      (apb_psel),
    .apb_penable_i   (apb_penable),
    .apb_pwrite_i    (apb_pwrite),
    .apb_paddr_i     (apb_paddr),
    .apb_pwdata_i    (apb_pwdata),
    .apb_prdata_o    (apb_prdata),
    .apb_pready_o    (apb_pready),
    .apb_pslverr_o   (apb_pslverr),
    .scan_en_i       (1'b0),
    .test_mode_i     (1'b0),
    .scan_in_i       (16'h0000),
    .scan_out_o      (scan_out)
  );

  // ==========================================================================
  // Reference model and contract checks
  // ==========================================================================

  logic         exp_hold;
  logic [2:0]   exp_ld_ready;
  logic [1:0]   exp_sta_ready;
  logic [1:0]   exp_sta_care;
  logic [1:0]   exp_std_ready;
  logic [2:0]   exp_fwd_valid;
  logic [227:0] exp_fwd_payload;
  logic [227:0] exp_fwd_care;
  logic         exp_flush_valid;
  logic [9:0]   exp_flush_payload;
  logic [143:0] exp_disp_id;
  logic [7:0]   exp_cred_load;
  logic [7:0]   exp_cred_store;
  logic         exp_drn_valid;
  logic [115:0] exp_drn_payload;
  logic [255:0] exp_counters;
  logic [31:0]  exp_errlog;
  logic [1:0]   exp_inject;
  logic         model_idle;
  logic         arm_pending;
  int           model_sq_used;
  int           model_lq_used;
  int           model_errors;

  lsq_ref u_ref (
    .core_clk_i        (core_clk),
    .core_rst_ni       (core_rst_n),
    .apb_clk_i         (apb_clk),
    .apb_rst_ni        (apb_rst_n),
    .ld_valid_i        (ld_valid),
    .ld_payload_i      (ld_payload),
    .sta_valid_i       (sta_valid),
    .sta_payload_i     (sta_payload),
    .std_valid_i       (std_valid),
    .std_payload_i     (std_payload),
    .fwd_ready_i       (fwd_ready),
    .drn_ready_i       (drn_ready),
    .flush_ready_i     (flush_ready),
    .disp_slot_i       (disp_slot),
    .ret_load_i        (ret_load),
    .ret_store_i       (ret_store),
    .apb_psel_i        (apb_psel),
    .apb_penable_i     (apb_penable),
    .apb_pwrite_i      (apb_pwrite),
    .apb_paddr_i       (apb_paddr),
    .apb_pwdata_i      (apb_pwdata),
    .ld_ready_o        (ld_ready),
    .sta_ready_o       (sta_ready),
    .std_ready_o       (std_ready),
    .fwd_valid_o       (fwd_valid),
    .drn_valid_o       (drn_valid),
    .flush_valid_o     (flush_valid),
    .flush_payload_o   (flush_payload),
    .apb_pready_o      (apb_pready),
    .apb_pslverr_o     (apb_pslverr),
    .exp_hold          (exp_hold),
    .exp_ld_ready      (exp_ld_ready),
    .exp_sta_ready     (exp_sta_ready),
    .exp_sta_care      (exp_sta_care),
    .exp_std_ready     (exp_std_ready),
    .exp_fwd_valid     (exp_fwd_valid),
    .exp_fwd_payload   (exp_fwd_payload),
    .exp_fwd_care      (exp_fwd_care),
    .exp_flush_valid   (exp_flush_valid),
    .exp_flush_payload (exp_flush_payload),
    .exp_disp_id       (exp_disp_id),
    .exp_cred_load     (exp_cred_load),
    .exp_cred_store    (exp_cred_store),
    .exp_drn_valid     (exp_drn_valid),
    .exp_drn_payload   (exp_drn_payload),
    .exp_counters      (exp_counters),
    .exp_errlog        (exp_errlog),
    .exp_inject        (exp_inject),
    .model_idle        (model_idle),
    .arm_pending       (arm_pending),
    .model_sq_used     (model_sq_used),
    .model_lq_used     (model_lq_used),
    .model_errors      (model_errors)
  );

  lsq_contract u_contract (
    .core_clk_i      (core_clk),
    .core_rst_ni     (core_rst_n),
    .ld_valid_i      (ld_valid),
    .ld_payload_i    (ld_payload),
    .sta_valid_i     (sta_valid),
    .sta_payload_i   (sta_payload),
    .std_valid_i     (std_valid),
    .std_payload_i   (std_payload),
    .fwd_ready_i     (fwd_ready),
    .flush_ready_i   (flush_ready),
    .disp_slot_i     (disp_slot),
    .ret_load_i      (ret_load),
    .ret_store_i     (ret_store),
    .ld_ready_o      (ld_ready),
    .sta_ready_o     (sta_ready),
    .std_ready_o     (std_ready),
    .fwd_valid_o     (fwd_valid),
    .fwd_payload_o   (fwd_payload),
    .flush_valid_o   (flush_valid),
    .flush_payload_o (flush_payload),
    .disp_id_o       (disp_id),
    .cred_load_o     (cred_load),
    .cred_store_o    (cred_store)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that a run does not depend on the simulator's seeding
  logic [31:0] rng;

  function automatic logic [31:0] rnd();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int urange(input int lo, input int hi);
    if (hi <= lo)
      return lo;
    return lo + int'(rnd() % 32'(hi - lo + 1));
  endfunction

  function automatic bit pct(input int p);
    return int'(rnd() % 100) < p;
  endfunction

  function automatic bit older(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] diff;
    diff = a - b;
    return diff[7];
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int cyc;
  int mismatches;

  function automatic void mismatch(input string port, input logic [127:0] expected,
                                   input logic [127:0] seen);
    mismatches++;
    if (mismatches <= MISMATCH_LIMIT)
      $display("MISMATCH cycle %0d %s expected %0h seen %0h", cyc, port, expected, seen);
  endfunction

  // A case fails once, so its line is printed past the limit too
  function automatic void scenario_fail(input string what);
    mismatches++;
    $display("MISMATCH cycle %0d scenario %s", cyc, what);
  endfunction

  task automatic end_run();
    int total;
    #1;
    total = mismatches + model_errors;
    $display("Activity: %0d cycles, %0d loads, %0d store addresses, %0d store data, %0d replays, %0d drains, %0d flushes, %0d store address refusals",
             cyc, loads_accepted, stores_accepted, data_accepted, replays_seen, drains_seen, flushes_seen, sta_refusals);
    $display("FIGURE forward_latency_cycles %0d", latency_max);
    if (total != 0) begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, total);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (mismatches + model_errors > 400) begin
      $display("BENCH FAIL %s: stopped after %0d mismatches", test_name, mismatches + model_errors);
      $finish;
    end
  end

  // ==========================================================================
  // Operations
  // ==========================================================================

  typedef struct {
    bit          store;
    logic [43:0] addr;
    logic [7:0]  mask;
    logic [63:0] data;
    int          port;
    int          dport;
    int          grp;
    int          slot;
    int          disp_at;
    int          addr_at;
    int          addr_delay;
    int          data_delay;
    int          data_at;
    bit          hold;
    bit          data_hold;
    bit          presumed;
    bit          move_on_refusal;
    bit          queued;
    bit          dispatched;
    int          disp_cycle;
    bit          idknown;
    int          id_cycle;
    logic [7:0]  id;
    logic [7:0]  bnd;
    int          ready_at;
    bit          squashed;
    bit          retired;
    bit          inflight;
    bit          done;
    int          first_acc;
    int          acc_edge;
    int          done_edge;
    int          results;
    int          replays;
    int          entry_replays;
    logic [75:0] result;
    bit          addr_acc;
    int          addr_edge;
    bit          data_acc;
    int          data_edge;
    int          data_ready_at;
  } op_t;

  op_t ops [MAXOP];
  int  nops;

  // Program order, not yet dispatched
  int  prog [$];

  // Reorder buffer in program order
  int  rob [$];

  // Address unit queues in program order, the port being a field of the operation
  int  ldq [$];
  int  stq [$];
  int  sdq [$];

  // Loads accepted and waiting for their result, as rings
  localparam int PF_DEPTH = 64;
  int  pf       [3][PF_DEPTH];
  int  pf_acc   [3][PF_DEPTH];
  bit  pf_clean [3][PF_DEPTH];
  int  pf_head  [3];
  int  pf_count [3];

  // Port state
  int  lp_cur [3];
  bit  lp_refused [3];
  int  sp_cur [2];
  bit  sp_refused [2];
  int  dp_cur [2];
  bit  dp_refused [2];

  int  credit_load;
  int  credit_store;
  int  rr_load;
  int  rr_store;
  int  grp_next;
  int  slot_next;
  bit  core_up;

  // Upper address bits from a few well-spread bases, chosen by the low bits.
  // An address whose upper bits are already set is kept, so the mapping can
  // be applied twice.
  logic [19:0] high_base [8];

  function automatic logic [43:0] spread(input logic [43:0] addr);
    logic [2:0] pick;
    if (addr[43:24] != 0)
      return addr;
    pick = addr[2:0] ^ addr[5:3] ^ addr[8:6] ^ addr[11:9] ^ addr[14:12] ^ addr[17:15] ^ addr[20:18];
    return {high_base[pick], addr[23:0]};
  endfunction

  function automatic int new_op(input bit store, input logic [43:0] addr,
                                input logic [7:0] mask, input logic [63:0] data);
    int i;
    if (nops >= MAXOP) begin
      $display("BENCH FAIL %s: operation table full", test_name);
      $finish;
    end
    i = nops;
    nops++;
    ops[i] = '{default: 0};
    ops[i].store = store;
    ops[i].addr = spread(addr);
    ops[i].mask = mask;
    ops[i].data = data;
    ops[i].port = -1;
    ops[i].dport = -1;
    ops[i].grp = 0;
    ops[i].slot = -1;
    ops[i].first_acc = -1;
    ops[i].addr_delay = urange(0, k_addr_delay);
    ops[i].data_delay = urange(0, k_data_delay);
    if (grp_next > 0) begin
      ops[i].grp = grp_next;
      ops[i].slot = slot_next;
      slot_next++;
    end
    prog.push_back(i);
    return i;
  endfunction

  function automatic int add_load(input logic [43:0] addr, input logic [7:0] mask, input int port);
    int i;
    i = new_op(0, addr, mask, 0);
    ops[i].port = port;
    return i;
  endfunction

  function automatic int add_store(input logic [43:0] addr, input logic [7:0] mask,
                                   input logic [63:0] data, input int port);
    int i;
    i = new_op(1, addr, mask, data);
    ops[i].port = port;
    ops[i].dport = port;
    return i;
  endfunction

  // Ops created between these two calls form one dispatch group
  function automatic void group_begin();
    grp_next = nops + 1;
    slot_next = 0;
  endfunction

  function automatic void group_end();
    grp_next = 0;
  endfunction

  function automatic bit settled(input int i);
    return ops[i].retired || ops[i].squashed;
  endfunction

  // ==========================================================================
  // Stimulus settings
  // ==========================================================================

  bit  k_gen;
  int  k_gen_mode;
  int  k_store_pct;
  int  k_addr_span;
  int  k_disp_pct;
  int  k_disp_min;
  int  k_disp_max;
  bit  k_rand_slots;
  int  k_retire_pct;
  int  k_retire_max;
  bit  k_hold_loads;
  bit  k_hold_stores;
  int  k_fwd_ready_pct;
  int  k_drn_ready_pct;
  int  k_flush_ready_pct;
  int  k_force_fwd_ready;
  int  k_force_drn_ready;
  int  k_force_flush_ready;
  int  k_drn_open_at;
  int  k_flush_open_at;
  int  k_withdraw_pct;
  int  k_present_pct;
  int  k_addr_delay;
  int  k_data_delay;
  int  k_disp_in_flush_pct;
  bit  k_std_block;
  int  std_block_until;
  bit  reset_garbage;

  localparam int GEN_RANDOM = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_LOADS = 2;

  task automatic defaults();
    k_gen = 0;
    k_gen_mode = GEN_RANDOM;
    k_store_pct = 40;
    k_addr_span = 16;
    k_disp_pct = 100;
    k_disp_min = 1;
    k_disp_max = 4;
    k_rand_slots = 1;
    k_retire_pct = 100;
    k_retire_max = 8;
    k_hold_loads = 0;
    k_hold_stores = 0;
    k_fwd_ready_pct = 100;
    k_drn_ready_pct = 100;
    k_flush_ready_pct = 100;
    k_force_fwd_ready = -1;
    k_force_drn_ready = -1;
    k_force_flush_ready = -1;
    k_drn_open_at = -1;
    k_flush_open_at = -1;
    k_withdraw_pct = 0;
    k_present_pct = 100;
    k_addr_delay = 0;
    k_data_delay = 0;
    k_disp_in_flush_pct = 50;
    k_std_block = 0;
    std_block_until = 0;
  endtask

  // ==========================================================================
  // Operation generators
  // ==========================================================================

  logic [43:0] store_ring_addr [64];
  logic [7:0]  store_ring_mask [64];
  int          store_count;
  int          workload_loads_only;

  function automatic logic [7:0] random_mask();
    int kind;
    logic [7:0] m;
    kind = urange(0, 3);
    case (kind)
      0: m = 8'hFF;
      1: m = 8'h01 << urange(0, 7);
      2: m = urange(0, 1) ? (8'h0F << (4 * urange(0, 1))) : (8'h03 << (2 * urange(0, 3)));
      default: m = 8'(rnd());
    endcase
    if (m == 0)
      m = 8'h80;
    return m;
  endfunction

  task automatic gen_random();
    int i;
    logic [43:0] addr;
    addr = 44'h0_0000_1000 + 44'(urange(0, k_addr_span - 1));
    if (pct(k_store_pct))
      i = add_store(addr, random_mask(), {rnd(), rnd()}, -1);
    else
      i = add_load(addr, random_mask(), -1);
  endtask

  // Three loads and one store in random slot order. Loads read either a
  // region no store writes or a store at least eight stores back, whose
  // data has long been accepted.
  task automatic gen_workload();
    int store_pos;
    int i;
    store_pos = workload_loads_only ? -1 : urange(0, 3);
    for (int s = 0; s < 4; s++) begin
      logic [43:0] addr;
      logic [7:0]  mask;
      mask = random_mask();
      if (s == store_pos) begin
        addr = 44'h0_0010_0000 + 44'(store_count);
        i = add_store(addr, mask, {rnd(), rnd()}, store_count % 2);
        store_ring_addr[store_count % 64] = addr;
        store_ring_mask[store_count % 64] = mask;
        store_count++;
      end else if (!(workload_loads_only && s == 3)) begin
        addr = 44'h0_0020_0000 + 44'(urange(0, 4095));
        if (store_count > 24 && pct(30)) begin
          int back;
          back = urange(8, 20);
          addr = store_ring_addr[(store_count - back) % 64];
          mask = store_ring_mask[(store_count - back) % 64];
        end
        i = add_load(addr, mask, rr_load);
        rr_load = (rr_load + 1) % 3;
      end
    end
  endtask

  // ==========================================================================
  // Address unit selection
  // ==========================================================================

  function automatic bit load_waiting(input int i);
    return ops[i].idknown && !ops[i].inflight && !ops[i].done && !ops[i].squashed
           && !ops[i].hold && cyc >= ops[i].ready_at && cyc >= ops[i].addr_at;
  endfunction

  function automatic int pick_load(input int p);
    while (ldq.size() > 0 && (ops[ldq[0]].done || ops[ldq[0]].squashed))
      void'(ldq.pop_front());
    foreach (ldq[k])
      if (ops[ldq[k]].port == p && load_waiting(ldq[k]))
        return ldq[k];
    return -1;
  endfunction

  function automatic bit store_waiting(input int i);
    return ops[i].idknown && !ops[i].addr_acc && !ops[i].squashed && !ops[i].hold
           && cyc >= ops[i].ready_at && cyc >= ops[i].addr_at;
  endfunction

  function automatic int pick_store(input int q);
    while (stq.size() > 0 && (ops[stq[0]].addr_acc || ops[stq[0]].squashed))
      void'(stq.pop_front());
    foreach (stq[k])
      if (ops[stq[k]].port == q && store_waiting(stq[k]))
        return stq[k];
    return -1;
  endfunction

  function automatic int pick_data(input int q);
    if (k_std_block || cyc < std_block_until)
      return -1;
    while (sdq.size() > 0 && (ops[sdq[0]].data_acc || ops[sdq[0]].squashed))
      void'(sdq.pop_front());
    foreach (sdq[k]) begin
      int i;
      i = sdq[k];
      if (ops[i].dport == q && !ops[i].data_acc && !ops[i].squashed && !ops[i].data_hold
          && cyc >= ops[i].data_ready_at && cyc >= ops[i].data_at)
        return i;
    end
    return -1;
  endfunction

  // Queues stay in program order when an operation joins late
  localparam int Q_LOAD = 0;
  localparam int Q_STORE = 1;
  localparam int Q_DATA = 2;

  function automatic void enqueue(input int which, input int i);
    int k;
    if (which == Q_LOAD) begin
      k = ldq.size();
      while (k > 0 && ldq[k - 1] > i)
        k--;
      ldq.insert(k, i);
    end else if (which == Q_STORE) begin
      k = stq.size();
      while (k > 0 && stq[k - 1] > i)
        k--;
      stq.insert(k, i);
    end else begin
      k = sdq.size();
      while (k > 0 && sdq[k - 1] > i)
        k--;
      sdq.insert(k, i);
    end
  endfunction

  // ==========================================================================
  // Drivers, changed at the falling edge
  // ==========================================================================

  always @(negedge core_clk) drive();

  task automatic drive();
    bit flush_now;

    if (!core_up && core_rst_n && (|ld_ready || |sta_ready || |std_ready)) begin
      core_up = 1;
      up_cycle = cyc;
    end

    if (!core_up) begin
      idle_drivers();
      if (!core_rst_n && reset_garbage) begin
        ld_valid = 3'b111;
        sta_valid = 2'b11;
        std_valid = 2'b11;
        ld_payload = {rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd()};
        sta_payload = {rnd(), rnd(), rnd(), rnd()};
        std_payload = {rnd(), rnd(), rnd(), rnd(), rnd()};
      end
      return;
    end

    // Receivers
    for (int p = 0; p < 3; p++)
      fwd_ready[p] = k_force_fwd_ready >= 0 ? k_force_fwd_ready[0] : pct(k_fwd_ready_pct);
    drn_ready = k_force_drn_ready >= 0 ? k_force_drn_ready[0] : pct(k_drn_ready_pct);
    flush_ready = k_force_flush_ready >= 0 ? k_force_flush_ready[0] : pct(k_flush_ready_pct);
    if (cyc == k_drn_open_at)
      drn_ready = 1;
    if (cyc == k_flush_open_at)
      flush_ready = 1;
    flush_now = flush_valid && flush_ready;

    rob_step();

    if (k_gen) begin
      while (prog.size() < 12) begin
        if (k_gen_mode == GEN_RANDOM)
          gen_random();
        else
          gen_workload();
      end
    end
    dispatch_step(flush_now);

    for (int p = 0; p < 3; p++)
      load_port_step(p);
    for (int q = 0; q < 2; q++) begin
      store_port_step(q);
      data_port_step(q);
    end

    if (bad_case != "" && !bad_done && cyc >= BAD_CYCLE)
      break_contract();
  endtask

  task automatic idle_drivers();
    ld_valid = 0;
    sta_valid = 0;
    std_valid = 0;
    disp_slot = 0;
    fwd_ready = 3'b111;
    drn_ready = 1;
    flush_ready = 1;
  endtask

  // Reorder buffer: retires in program order
  logic [7:0] ret_load_next;
  logic [7:0] ret_store_next;

  task automatic rob_step();
    int n;
    n = 0;
    while (rob.size() > 0 && n < k_retire_max) begin
      int i;
      i = rob[0];
      if (ops[i].squashed) begin
        void'(rob.pop_front());
        continue;
      end
      if (!ops[i].store) begin
        if (k_hold_loads || !ops[i].done)
          break;
        if (flush_valid && !older(ops[i].id, flush_payload[7:0]))
          break;
      end else begin
        if (k_hold_stores || !ops[i].data_acc || ops[i].data_edge > cyc - 1
            || cyc < ops[i].addr_edge + 4)
          break;
      end
      if (!pct(k_retire_pct))
        break;
      void'(rob.pop_front());
      ops[i].retired = 1;
      if (ops[i].store) begin
        ret_store_next = ops[i].id + 8'd1;
      end else begin
        ret_load_next = ops[i].id + 8'd1;
        last_retired = i;
        last_retired_cycle = cyc;
      end
      n++;
    end
    ret_load = ret_load_next;
    ret_store = ret_store_next;
  endtask

  int discarded_groups;

  // ==========================================================================
  // Contract breaks, each made once to show that its assertion fires
  // ==========================================================================

  // +bad=retired_load    a retired load presented again on an idle port
  // +bad=boundary        a new presentation with the boundary plus one
  // +bad=early_boundary  the same for a load presented before its ID returns,
  //                      which only the first cycle after a core reset has
  // +bad=store_twice     the store address on sta0 also presented on sta1
  // +bad=data_twice      the store data on std0 also presented on std1
  localparam int BAD_CYCLE = 300;

  string bad_case;
  bit    bad_done;
  int    last_retired;
  int    last_retired_cycle;

  task automatic break_contract();
    case (bad_case)
      "retired_load": begin
        if (last_retired >= 0 && cyc > last_retired_cycle) begin
          for (int p = 0; p < 3 && !bad_done; p++) begin
            if (!ld_valid[p] && !lp_refused[p]) begin
              int i;
              i = last_retired;
              ld_valid[p] = 1;
              ld_payload[68 * p +: 68] = {ops[i].id, ops[i].bnd, ops[i].addr, ops[i].mask};
              bad_done = 1;
            end
          end
        end
      end
      "boundary": begin
        for (int p = 0; p < 3 && !bad_done; p++) begin
          if (ld_valid[p] && !lp_refused[p]) begin
            ld_payload[68 * p + 52 +: 8] = ld_payload[68 * p + 52 +: 8] + 8'd1;
            bad_done = 1;
          end
        end
      end
      "early_boundary": begin
        for (int p = 0; p < 3 && !bad_done; p++) begin
          if (ld_valid[p] && !lp_refused[p] && lp_cur[p] >= 0 && ops[lp_cur[p]].presumed) begin
            ld_payload[68 * p + 52 +: 8] = ld_payload[68 * p + 52 +: 8] + 8'd1;
            bad_done = 1;
          end
        end
      end
      "store_twice": begin
        if (sta_valid[0] && !sp_refused[0] && !sta_valid[1] && !sp_refused[1]) begin
          sta_valid[1] = 1;
          sta_payload[119:60] = sta_payload[59:0];
          bad_done = 1;
        end
      end
      "data_twice": begin
        if (std_valid[0] && !dp_refused[0] && !std_valid[1] && !dp_refused[1]) begin
          std_valid[1] = 1;
          std_payload[143:72] = std_payload[71:0];
          bad_done = 1;
        end
      end
      default: begin
        $display("BENCH FAIL %s: unknown contract break %s", test_name, bad_case);
        $finish;
      end
    endcase
    if (bad_done)
      $display("BAD cycle %0d %s", cyc, bad_case);
  endtask

  task automatic dispatch_step(input bit flush_now);
    int members [$];
    int slots [$];
    int loads;
    int stores;
    int head;

    // Empty slots carry noise with their valid bit low
    disp_slot = {rnd(), rnd(), rnd()} & ~80'h00001_00001_00001_00001;
    if (prog.size() == 0)
      return;
    head = prog[0];
    if (ops[head].disp_at > cyc)
      return;
    if (flush_now && !pct(k_disp_in_flush_pct))
      return;

    if (ops[head].grp > 0) begin
      for (int k = 0; k < prog.size() && ops[prog[k]].grp == ops[head].grp; k++) begin
        members.push_back(prog[k]);
        slots.push_back(ops[prog[k]].slot);
      end
    end else begin
      int want;
      if (!pct(k_disp_pct))
        return;
      want = urange(k_disp_min, k_disp_max);
      for (int k = 0; k < prog.size() && members.size() < want; k++) begin
        if (ops[prog[k]].grp > 0 || ops[prog[k]].disp_at > cyc)
          break;
        members.push_back(prog[k]);
      end
      // Trim to the credits held
      forever begin
        loads = 0;
        stores = 0;
        foreach (members[k])
          if (ops[members[k]].store)
            stores++;
          else
            loads++;
        if (loads <= credit_load && stores <= credit_store)
          break;
        void'(members.pop_back());
      end
      if (members.size() == 0)
        return;
      if (k_rand_slots) begin
        int free_slots [$];
        free_slots = '{0, 1, 2, 3};
        while (free_slots.size() > members.size())
          free_slots.delete(urange(0, free_slots.size() - 1));
        slots = free_slots;
      end else begin
        foreach (members[k])
          slots.push_back(k);
      end
    end

    loads = 0;
    stores = 0;
    foreach (members[k])
      if (ops[members[k]].store)
        stores++;
      else
        loads++;
    if (loads > credit_load || stores > credit_store)
      return;

    foreach (members[k]) begin
      int i;
      i = members[k];
      disp_slot[20 * slots[k] +: 20] = {18'(i), ops[i].store, 1'b1};
    end

    // A group in the cycle of a flush transfer is discarded and dispatched again
    if (flush_now) begin
      discarded_groups++;
      return;
    end

    credit_load -= loads;
    credit_store -= stores;
    foreach (members[k]) begin
      int i;
      i = members[k];
      void'(prog.pop_front());
      ops[i].dispatched = 1;
      ops[i].disp_cycle = cyc;
      rob.push_back(i);
      if (!ops[i].queued) begin
        ops[i].queued = 1;
        if (ops[i].store) begin
          if (ops[i].port < 0) begin
            ops[i].port = rr_store;
            rr_store = 1 - rr_store;
          end
          if (ops[i].dport < 0)
            ops[i].dport = urange(0, 1);
          enqueue(Q_STORE, i);
        end else begin
          if (ops[i].port < 0)
            ops[i].port = urange(0, 2);
          enqueue(Q_LOAD, i);
        end
      end
    end
  endtask

  task automatic load_port_step(input int p);
    int cur;
    int pick;
    ld_valid[p] = 0;
    ld_payload[68 * p +: 68] = {rnd(), rnd(), rnd()};
    cur = lp_cur[p];
    pick = pick_load(p);
    if (lp_refused[p] && cur >= 0) begin
      // Rule 2: present again unchanged, or withdraw for a cycle
      if (ops[cur].squashed || pick != cur || pct(k_withdraw_pct)) begin
        lp_cur[p] = -1;
        lp_refused[p] = 0;
        return;
      end
      pick = cur;
    end else begin
      lp_cur[p] = -1;
      if (pick < 0 || !pct(k_present_pct))
        return;
    end
    ld_valid[p] = 1;
    ld_payload[68 * p +: 68] = {ops[pick].id, ops[pick].bnd, ops[pick].addr, ops[pick].mask};
    lp_cur[p] = pick;
  endtask

  task automatic store_port_step(input int q);
    int cur;
    int pick;
    sta_valid[q] = 0;
    sta_payload[60 * q +: 60] = {rnd(), rnd()};
    cur = sp_cur[q];
    pick = pick_store(q);
    if (sp_refused[q] && cur >= 0) begin
      if (ops[cur].squashed || pick != cur || pct(k_withdraw_pct)) begin
        sp_cur[q] = -1;
        sp_refused[q] = 0;
        return;
      end
      pick = cur;
    end else begin
      sp_cur[q] = -1;
      if (pick < 0 || !pct(k_present_pct))
        return;
    end
    sta_valid[q] = 1;
    sta_payload[60 * q +: 60] = {ops[pick].id, ops[pick].addr, ops[pick].mask};
    sp_cur[q] = pick;
  endtask

  task automatic data_port_step(input int q);
    int cur;
    int pick;
    std_valid[q] = 0;
    std_payload[72 * q +: 72] = {rnd(), rnd(), rnd()};
    cur = dp_cur[q];
    pick = pick_data(q);
    if (dp_refused[q] && cur >= 0) begin
      if (ops[cur].squashed || pick != cur) begin
        dp_cur[q] = -1;
        dp_refused[q] = 0;
        return;
      end
      pick = cur;
    end else begin
      dp_cur[q] = -1;
      if (pick < 0)
        return;
    end
    std_valid[q] = 1;
    std_payload[72 * q +: 72] = {ops[pick].id, ops[pick].data};
    dp_cur[q] = pick;
  endtask

  // ==========================================================================
  // Observation at the rising edge
  // ==========================================================================

  int latency_max;
  int fwd_stall_edge [3];
  int loads_accepted;
  int stores_accepted;
  int data_accepted;
  int drains_seen;
  int replays_seen;
  int flushes_seen;
  int sta_refusals;
  int window_full_load;
  int window_full_store;
  bit window_was_full_load;
  bit window_was_full_store;

  bit trace;

  always @(posedge core_clk) begin
    if (trace)
      $display("TRACE %0d up=%b rst=%b cred=%0d/%0d ld=%b/%b sta=%b/%b std=%b/%b fwd=%b/%b drn=%b/%b fl=%b/%b disp=%h id=%h prog=%0d rob=%0d",
               cyc, core_up, core_rst_n, credit_load, credit_store, ld_valid, ld_ready, sta_valid, sta_ready,
               std_valid, std_ready, fwd_valid, fwd_ready, drn_valid, drn_ready, flush_valid, flush_ready,
               disp_slot, disp_id, prog.size(), rob.size());
    observe();
    cyc++;
  end

  task automatic reset_bench_state();
    for (int i = 0; i < nops; i++)
      if (!ops[i].retired)
        ops[i].squashed = 1;
    prog.delete();
    rob.delete();
    ldq.delete();
    stq.delete();
    sdq.delete();
    for (int p = 0; p < 3; p++) begin
      pf_head[p] = 0;
      pf_count[p] = 0;
      lp_cur[p] = -1;
      lp_refused[p] = 0;
    end
    for (int q = 0; q < 2; q++) begin
      sp_cur[q] = -1;
      sp_refused[q] = 0;
      dp_cur[q] = -1;
      dp_refused[q] = 0;
    end
    credit_load = 0;
    credit_store = 0;
    ret_load_next = 0;
    ret_store_next = 0;
    ret_load = 0;
    ret_store = 0;
    last_retired = -1;
    last_retired_cycle = 0;
    core_up = 0;
  endtask

  task automatic observe();
    if (!core_rst_n) begin
      reset_bench_state();
      return;
    end
    if (!core_up)
      return;

    // IDs returned to the dispatcher
    for (int s = 0; s < 4; s++) begin
      logic [35:0] slot;
      int          i;
      slot = disp_id[36 * s +: 36];
      i = int'(slot[19:2]);
      if (slot[0] && i < nops && ops[i].dispatched && !ops[i].squashed) begin
        if (ops[i].presumed) begin
          if (ops[i].id != slot[27:20] || ops[i].bnd != slot[35:28])
            mismatch($sformatf("disp_id_o slot %0d presumed ID", s),
                     {ops[i].bnd, ops[i].id}, slot[35:20]);
        end else if (!ops[i].idknown) begin
          ops[i].idknown = 1;
          ops[i].id = slot[27:20];
          ops[i].bnd = slot[35:28];
          ops[i].id_cycle = cyc;
          ops[i].ready_at = cyc + 1 + ops[i].addr_delay;
        end
      end
    end

    // Credits, spent from the next cycle on
    credit_load += cred_load;
    credit_store += cred_store;
    if (credit_load == 0 && !window_was_full_load)
      window_full_load++;
    if (credit_store == 0 && !window_was_full_store)
      window_full_store++;
    window_was_full_load = credit_load == 0;
    window_was_full_store = credit_store == 0;

    // Loads
    for (int p = 0; p < 3; p++) begin
      if (!fwd_ready[p])
        fwd_stall_edge[p] = cyc;
      if (ld_valid[p] && lp_cur[p] >= 0) begin
        int i;
        i = lp_cur[p];
        if (ld_ready[p]) begin
          ops[i].inflight = 1;
          ops[i].acc_edge = cyc;
          if (ops[i].first_acc < 0)
            ops[i].first_acc = cyc;
          // Latency counts only for loads with no result overdue ahead of them
          if (pf_count[p] < PF_DEPTH) begin
            pf[p][(pf_head[p] + pf_count[p]) % PF_DEPTH] = i;
            pf_acc[p][(pf_head[p] + pf_count[p]) % PF_DEPTH] = cyc;
            pf_clean[p][(pf_head[p] + pf_count[p]) % PF_DEPTH] = pf_count[p] == 0 || pf_acc[p][pf_head[p]] >= cyc - 5;
            pf_count[p]++;
          end
          lp_refused[p] = 0;
          lp_cur[p] = -1;
          loads_accepted++;
        end else begin
          lp_refused[p] = 1;
        end
      end else begin
        lp_refused[p] = 0;
      end
    end

    // Store addresses
    for (int q = 0; q < 2; q++) begin
      if (sta_valid[q] && sp_cur[q] >= 0) begin
        int i;
        i = sp_cur[q];
        if (sta_ready[q]) begin
          ops[i].addr_acc = 1;
          ops[i].addr_edge = cyc;
          ops[i].data_ready_at = cyc + 1 + ops[i].data_delay;
          enqueue(Q_DATA, i);
          sp_refused[q] = 0;
          sp_cur[q] = -1;
          stores_accepted++;
        end else begin
          sp_refused[q] = 1;
          sta_refusals++;
          if (ops[i].move_on_refusal) begin
            // Withdrawn and moved to the other port
            ops[i].move_on_refusal = 0;
            ops[i].port = 1 - q;
          end
        end
      end else begin
        sp_refused[q] = 0;
      end
      if (std_valid[q] && dp_cur[q] >= 0) begin
        int i;
        i = dp_cur[q];
        if (std_ready[q]) begin
          ops[i].data_acc = 1;
          ops[i].data_edge = cyc;
          dp_refused[q] = 0;
          dp_cur[q] = -1;
          data_accepted++;
        end else begin
          dp_refused[q] = 1;
        end
      end else begin
        dp_refused[q] = 0;
      end
    end

    // Results
    for (int p = 0; p < 3; p++) begin
      if (fwd_valid[p] && fwd_ready[p] && pf_count[p] > 0) begin
        int          i;
        int          acc;
        bit          clean;
        logic [75:0] res;
        i = pf[p][pf_head[p]];
        acc = pf_acc[p][pf_head[p]];
        clean = pf_clean[p][pf_head[p]];
        pf_head[p] = (pf_head[p] + 1) % PF_DEPTH;
        pf_count[p]--;
        res = fwd_payload[76 * p +: 76];
        if (clean && fwd_stall_edge[p] < acc + 1 && cyc - acc > latency_max)
          latency_max = cyc - acc;
        ops[i].inflight = 0;
        ops[i].results++;
        ops[i].result = res;
        if (!ops[i].squashed) begin
          if (res[72] || res[73]) begin
            replays_seen++;
            ops[i].replays++;
            if (res[72])
              ops[i].entry_replays++;
            ops[i].ready_at = cyc + 1;
          end else begin
            ops[i].done = 1;
            ops[i].done_edge = cyc;
          end
        end
      end
    end

    if (drn_valid && drn_ready)
      drains_seen++;

    // Flush: the named load and everything after it in program order
    if (flush_valid && flush_ready) begin
      logic [7:0] x;
      int         pos;
      x = flush_payload[7:0];
      flushes_seen++;
      pos = -1;
      foreach (rob[k]) begin
        int i;
        i = rob[k];
        if (!ops[i].store && ops[i].idknown && !ops[i].squashed && ops[i].id == x) begin
          pos = k;
          break;
        end
      end
      if (pos < 0) begin
        scenario_fail($sformatf("flush names load %h, which is not waiting to retire", x));
      end else begin
        logic [7:0] bnd;
        bnd = ops[rob[pos]].bnd;
        for (int k = rob.size() - 1; k >= pos; k--) begin
          int i;
          i = rob[k];
          ops[i].squashed = 1;
          if (ops[i].store && ops[i].idknown && older(ops[i].id, bnd))
            scenario_fail($sformatf("store %h after flushed load %h is older than its boundary", ops[i].id, x));
          rob.delete(k);
        end
      end
    end
  endtask

  // ==========================================================================
  // Comparison with the reference model
  // ==========================================================================

  int           reset_edges;
  int           hold_wait;
  bit           drn_waiting;
  logic [115:0] drn_last;

  function automatic logic [3:0] disp_valid_bits();
    return {disp_id[108], disp_id[72], disp_id[36], disp_id[0]};
  endfunction

  always @(posedge core_clk) compare();

  task automatic compare();
    if (!core_rst_n) begin
      if (|ld_ready || |sta_ready || |std_ready)
        mismatch("ready outputs in core reset", 0, {ld_ready, sta_ready, std_ready});
      if (|fwd_valid || drn_valid || flush_valid)
        mismatch("valid outputs in core reset", 0, {fwd_valid, drn_valid, flush_valid});
      // Registered outputs are judged once the reset has reached them
      if (reset_edges >= 3) begin
        if (cred_load != 0 || cred_store != 0)
          mismatch("credits in core reset", 0, {cred_load, cred_store});
        if (disp_valid_bits() != 0)
          mismatch("disp_id_o valid in core reset", 0, disp_valid_bits());
      end
      reset_edges++;
      hold_wait = 0;
      drn_waiting = 0;
      return;
    end
    reset_edges = 0;

    if (exp_hold) begin
      if (|fwd_valid || drn_valid || flush_valid || disp_valid_bits() != 0)
        mismatch("valid outputs before the first ready cycle", 0,
                 {fwd_valid, drn_valid, flush_valid, disp_valid_bits()});
      if (!(|ld_ready) && !(|sta_ready) && !(|std_ready)) begin
        hold_wait++;
        if (hold_wait == 4)
          mismatch("ready outputs in cycle e + 3 after core reset release", 7'h7F, 0);
        if (cred_load != 0 || cred_store != 0)
          mismatch("credits before the first ready cycle", 0, {cred_load, cred_store});
      end else begin
        if ({ld_ready, sta_ready, std_ready} != 7'h7F)
          mismatch("ready outputs in the first ready cycle", 7'h7F, {ld_ready, sta_ready, std_ready});
        if (hold_wait != 3)
          mismatch("first ready cycle after core reset release, cycles after e", 3, hold_wait);
        if (cred_load != 8'd128)
          mismatch("cred_load_o in the first ready cycle", 128, cred_load);
        if (cred_store != 8'd128)
          mismatch("cred_store_o in the first ready cycle", 128, cred_store);
        hold_wait = 0;
      end
      return;
    end

    for (int p = 0; p < 3; p++) begin
      if (ld_ready[p] != exp_ld_ready[p])
        mismatch($sformatf("ld%0d_ready_o", p), exp_ld_ready[p], ld_ready[p]);
      if (fwd_valid[p] != exp_fwd_valid[p])
        mismatch($sformatf("fwd%0d_valid_o", p), exp_fwd_valid[p], fwd_valid[p]);
      else if (fwd_valid[p]
               && ((fwd_payload[76 * p +: 76] ^ exp_fwd_payload[76 * p +: 76]) & exp_fwd_care[76 * p +: 76]) != 0)
        mismatch($sformatf("fwd%0d_payload_o", p), exp_fwd_payload[76 * p +: 76], fwd_payload[76 * p +: 76]);
    end
    for (int q = 0; q < 2; q++) begin
      if (exp_sta_care[q] && sta_ready[q] != exp_sta_ready[q])
        mismatch($sformatf("sta%0d_ready_o", q), exp_sta_ready[q], sta_ready[q]);
      if (std_ready[q] != exp_std_ready[q])
        mismatch($sformatf("std%0d_ready_o", q), exp_std_ready[q], std_ready[q]);
    end
    if (flush_valid != exp_flush_valid)
      mismatch("flush_valid_o", exp_flush_valid, flush_valid);
    else if (flush_valid && flush_payload != exp_flush_payload)
      mismatch("flush_payload_o", exp_flush_payload, flush_payload);
    for (int s = 0; s < 4; s++) begin
      if (disp_id[36 * s] != exp_disp_id[36 * s])
        mismatch($sformatf("disp_id_o slot %0d valid", s), exp_disp_id[36 * s], disp_id[36 * s]);
      else if (disp_id[36 * s] && disp_id[36 * s +: 36] != exp_disp_id[36 * s +: 36])
        mismatch($sformatf("disp_id_o slot %0d", s), exp_disp_id[36 * s +: 36], disp_id[36 * s +: 36]);
    end
    if (cred_load != exp_cred_load)
      mismatch("cred_load_o", exp_cred_load, cred_load);
    if (cred_store != exp_cred_store)
      mismatch("cred_store_o", exp_cred_store, cred_store);

    // Drain: exact cycle and every payload bit
    if (drn_valid != exp_drn_valid)
      mismatch("drn_valid_o", exp_drn_valid, drn_valid);
    else if (drn_valid && drn_payload != exp_drn_payload)
      mismatch("drn_payload_o", exp_drn_payload, drn_payload);
    if (drn_waiting && (!drn_valid || drn_payload != drn_last))
      mismatch("drn_payload_o held while drn_ready_i is low", drn_last, drn_payload);
    drn_waiting = drn_valid && !drn_ready;
    drn_last = drn_payload;
  endtask

  // Ready and valid outputs fall with the reset, not at the next edge
  always @(negedge core_rst_n) begin
    if (trace)
      $display("TRACE core_rst_ni falls at %0.3f ns", $realtime);
    #0.001;
    if (|ld_ready || |sta_ready || |std_ready || |fwd_valid || drn_valid || flush_valid)
      mismatch("ready or valid output as core reset falls", 0,
               {ld_ready, sta_ready, std_ready, fwd_valid, drn_valid, flush_valid});
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  logic [6:0] syndrome_single;
  logic [6:0] syndrome_double;
  bit         syndrome_single_known;
  bit         syndrome_double_known;

  task automatic apb_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err, output bit lost);
    int  waited;
    real start;
    rdata = 0;
    err = 0;
    lost = 0;
    waited = 0;
    @(negedge apb_clk);
    start = $realtime;
    if (!apb_rst_n) begin
      lost = 1;
      return;
    end
    if (write && addr == REG_INJECT)
      k_std_block = 1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge apb_clk);
    apb_penable = apb_rst_n;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        lost = 1;
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        err = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 300) begin
        scenario_fail($sformatf("apb_pready_o low for 300 APB cycles after an access to %h started at %0.1f ns",
                                addr, start));
        lost = 1;
        break;
      end
    end
    if (write && addr == REG_INJECT) begin
      std_block_until = cyc + 60;
      k_std_block = 0;
    end
    #0.5;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          err;
    bit          lost;
    apb_access(1, addr, wdata, rdata, err, lost);
    if (lost)
      scenario_fail($sformatf("APB write to %h lost", addr));
    else if (err)
      mismatch($sformatf("apb_pslverr_o write %h", addr), 0, 1);
  endtask

  task automatic apb_read(input logic [7:0] addr, output logic [31:0] rdata, output bit err);
    bit lost;
    apb_access(0, addr, 0, rdata, err, lost);
    if (lost)
      scenario_fail($sformatf("APB read of %h lost", addr));
  endtask

  // While the core is in reset every register that needs it answers with an error
  task automatic apb_expect_error(input logic [7:0] addr, input bit data_zero);
    logic [31:0] rdata;
    bit          err;
    apb_read(addr, rdata, err);
    if (!err)
      mismatch($sformatf("apb_pslverr_o read %h", addr), 1, 0);
    else if (data_zero && rdata != 0)
      mismatch($sformatf("apb_prdata_o read %h with error", addr), 0, rdata);
  endtask

  task automatic check_errlog();
    logic [31:0] rdata;
    read_errlog(rdata);
  endtask

  task automatic read_errlog(output logic [31:0] rdata);
    bit err;
    apb_read(REG_ERRLOG, rdata, err);
    if (err) begin
      mismatch("apb_pslverr_o read ERRLOG", 0, 1);
    end else if (!exp_errlog[31]) begin
      // Nothing logged since the core reset, so every bit reads zero
      if (rdata != 0)
        mismatch("ERRLOG with no error logged", 0, rdata);
    end else if (rdata[31:30] != exp_errlog[31:30] || rdata[7:0] != exp_errlog[7:0] || rdata[29:15] != 0) begin
      mismatch("ERRLOG valid, double and store ID", exp_errlog, rdata);
    end else begin
      // The syndrome depends on the code's columns, so only its consistency is checked
      if (rdata[14:8] == 0)
        mismatch("ERRLOG syndrome", 1, 0);
      else if (!rdata[30] && syndrome_single_known && rdata[14:8] != syndrome_single)
        mismatch("ERRLOG syndrome of a single-bit error", syndrome_single, rdata[14:8]);
      else if (rdata[30] && syndrome_double_known && rdata[14:8] != syndrome_double)
        mismatch("ERRLOG syndrome of a double-bit error", syndrome_double, rdata[14:8]);
      if (!rdata[30]) begin
        syndrome_single = rdata[14:8];
        syndrome_single_known = 1;
      end else begin
        syndrome_double = rdata[14:8];
        syndrome_double_known = 1;
      end
    end
  endtask

  // Exact values, read with the core idle
  task automatic check_registers();
    string names [8];
    logic [31:0] rdata;
    bit          err;
    names = '{"LOADS", "FORWARDS", "REPLAYS", "STORES", "DRAINS", "FLUSHES", "CORRECTED", "UNCORRECT"};
    for (int i = 0; i < 8; i++) begin
      apb_read(REG_LOADS + 8'(4 * i), rdata, err);
      if (err)
        mismatch($sformatf("apb_pslverr_o read %s", names[i]), 0, 1);
      else if (rdata != exp_counters[32 * i +: 32])
        mismatch(names[i], exp_counters[32 * i +: 32], rdata);
    end
    check_errlog();
    apb_read(REG_INJECT, rdata, err);
    if (err)
      mismatch("apb_pslverr_o read INJECT", 0, 1);
    else if (rdata != {30'b0, exp_inject})
      mismatch("INJECT", exp_inject, rdata);
  endtask

  // Counters of the model over the last 16 cycles
  logic [255:0] counter_history [16];

  always @(posedge core_clk)
    counter_history[cyc % 16] <= exp_counters;

  // A read during traffic must return a snapshot taken after the access
  // began, with 10 cycles allowed for the counters' lag
  task automatic check_counters_live();
    string       names [8];
    logic [31:0] rdata;
    bit          err;
    names = '{"LOADS", "FORWARDS", "REPLAYS", "STORES", "DRAINS", "FLUSHES", "CORRECTED", "UNCORRECT"};
    for (int i = 0; i < 8; i++) begin
      logic [31:0] low;
      low = counter_history[(cyc - 10) % 16][32 * i +: 32];
      apb_read(REG_LOADS + 8'(4 * i), rdata, err);
      if (err)
        mismatch($sformatf("apb_pslverr_o read %s in traffic", names[i]), 0, 1);
      else if (rdata > exp_counters[32 * i +: 32] || rdata < low)
        mismatch($sformatf("%s read in traffic, between %0d and", names[i], low),
                 exp_counters[32 * i +: 32], rdata);
    end
  endtask

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  task automatic run_cycles(input int n);
    step(n);
  endtask

  task automatic wait_ids(input int first, input int last, input int limit);
    for (int t = 0; t < limit; t++) begin
      bit all;
      all = 1;
      for (int i = first; i <= last; i++)
        if (!ops[i].idknown && !ops[i].squashed)
          all = 0;
      if (all)
        return;
      @(posedge core_clk);
    end
    scenario_fail($sformatf("operations %0d to %0d got no IDs", first, last));
  endtask

  task automatic wait_settled(input int first, input int last, input int limit);
    for (int t = 0; t < limit; t++) begin
      bit all;
      all = 1;
      for (int i = first; i <= last; i++)
        if (!settled(i))
          all = 0;
      if (all)
        return;
      @(posedge core_clk);
    end
    scenario_fail($sformatf("operations %0d to %0d did not retire", first, last));
  endtask

  task automatic quiesce(input int limit);
    int t;
    k_gen = 0;
    k_hold_loads = 0;
    k_hold_stores = 0;
    for (t = 0; t < limit; t++) begin
      @(posedge core_clk);
      if (prog.size() == 0 && rob.size() == 0 && model_idle && !flush_valid && !drn_valid)
        break;
    end
    if (t == limit)
      scenario_fail($sformatf("queues did not empty (%0d to dispatch, %0d to retire)", prog.size(), rob.size()));
    run_cycles(4);
  endtask

  int fresh_next;

  function automatic logic [43:0] fresh_addr();
    fresh_next++;
    return 44'h0_0040_0000 + 44'(fresh_next * 16);
  endfunction

  // Returns just after an edge, once every process of that edge has run
  task automatic step(input int n);
    repeat (n) @(posedge core_clk);
    #0.01;
  endtask

  // ==========================================================================
  // Run workload: throughput and power activity
  // ==========================================================================

  task automatic test_workload();
    int  loads0;
    int  drains0;
    int  cycles;
    real lookups;
    real drains;
    int  first;
    int  a0;
    int  a_prev;
    int  d_prev;
    int  r0;
    int  edges;
    int  addrs;
    int  datas;
    real addr_rate;
    real data_rate;

    defaults();
    k_gen = 1;
    k_gen_mode = GEN_WORKLOAD;
    k_disp_min = 4;
    k_disp_max = 4;
    k_rand_slots = 0;
    workload_loads_only = 0;

    // Phase 1: three loads and one store a cycle
    step(60);
    loads0 = loads_accepted;
    drains0 = drains_seen;
    cycles = 1100;
    step(cycles);
    lookups = real'(loads_accepted - loads0) / real'(cycles);
    drains = real'(drains_seen - drains0) / real'(cycles);

    // Phase 2: the store queue empties while loads go on, then a store burst
    workload_loads_only = 1;
    k_disp_min = 3;
    k_disp_max = 3;
    for (int t = 0; t < 200 && model_sq_used != 0; t++)
      step(1);
    k_gen = 0;
    for (int t = 0; t < 100 && prog.size() != 0; t++)
      step(1);
    k_hold_stores = 1;
    first = nops;
    for (int k = 0; k < 36; k++) begin
      int i;
      i = add_store(44'h0_0030_0000 + 44'(k), random_mask(), {rnd(), rnd()}, k % 2);
      ops[i].hold = 1;
      ops[i].addr_delay = 0;
      ops[i].data_delay = 0;
    end
    wait_ids(first, nops - 1, 100);
    for (int t = 0; t < 100 && model_sq_used != 0; t++)
      step(1);
    if (model_sq_used != 0)
      scenario_fail("store queue not empty before the burst");
    for (int i = first; i < nops; i++) begin
      ops[i].addr_at = cyc + 1;
      ops[i].hold = 0;
    end
    a0 = stores_accepted;
    for (int t = 0; t < 20 && stores_accepted == a0; t++)
      step(1);
    r0 = sta_refusals;
    edges = 1;
    addrs = stores_accepted - a0;
    a_prev = stores_accepted;
    d_prev = data_accepted;
    datas = 0;
    for (int t = 0; t < 60; t++) begin
      step(1);
      datas += data_accepted - d_prev;
      d_prev = data_accepted;
      if (sta_refusals != r0)
        break;
      addrs += stores_accepted - a_prev;
      a_prev = stores_accepted;
      edges++;
    end
    addr_rate = real'(addrs) / real'(edges);
    data_rate = real'(datas) / real'(edges);

    // Back to the mixed workload, then empty
    k_hold_stores = 0;
    workload_loads_only = 0;
    k_disp_min = 4;
    k_disp_max = 4;
    k_gen = 1;
    step(80);
    quiesce(2000);

    $display("FIGURE load_lookups_per_cycle %0.3f", lookups);
    $display("FIGURE drains_per_cycle %0.3f", drains);
    $display("FIGURE store_addresses_per_cycle %0.3f", addr_rate);
    $display("FIGURE store_data_per_cycle %0.3f", data_rate);
    if (lookups < 3.0)
      scenario_fail($sformatf("load lookups per cycle %0.3f below 3", lookups));
    if (drains < 1.0)
      scenario_fail($sformatf("drains per cycle %0.3f below 1", drains));
    if (addr_rate < 2.0 || data_rate < 2.0)
      scenario_fail($sformatf("store burst %0.3f addresses and %0.3f data per cycle", addr_rate, data_rate));
    if (edges < 10)
      scenario_fail($sformatf("store burst lasted only %0d cycles", edges));
  endtask

  // ==========================================================================
  // Runs random: mixed traffic
  // ==========================================================================

  task automatic test_random(input bit heavy);
    defaults();
    k_gen = 1;
    if (heavy) begin
      k_fwd_ready_pct = 55;
      k_drn_ready_pct = 40;
      k_flush_ready_pct = 35;
      k_withdraw_pct = 20;
      k_present_pct = 75;
      k_addr_delay = 10;
      k_data_delay = 8;
      k_retire_pct = 60;
      k_disp_pct = 70;
    end else begin
      k_fwd_ready_pct = 85;
      k_drn_ready_pct = 80;
      k_flush_ready_pct = 70;
      k_withdraw_pct = 5;
      k_present_pct = 95;
      k_addr_delay = 4;
      k_data_delay = 3;
      k_retire_pct = 85;
      k_disp_pct = 85;
    end
    for (int phase = 0; phase < 5; phase++) begin
      k_addr_span = (phase % 2 == 0) ? 6 : 48;
      k_store_pct = 30 + 10 * phase;
      k_hold_loads = (phase == 3);
      step(heavy ? 420 : 450);
      k_hold_loads = 0;
    end
    quiesce(5000);
    if (flushes_seen == 0)
      scenario_fail("no violation flush occurred");
  endtask

  // ==========================================================================
  // Run wrap: ID wraparound through full windows
  // ==========================================================================

  // Case A4: every LQ entry is filled once, the oldest load last, then the
  // load IDs go round once more with few entries in use, and each reissued
  // ID is presented while the entry that last held it stays free
  task automatic wrap_reissue();
    int first;
    int ld [LQ_ENTRIES];
    int t;
    k_gen = 0;
    first = nops;
    for (int k = 0; k < LQ_ENTRIES; k++) begin
      ld[k] = add_load(fresh_addr(), 8'hFF, k % 3);
      ops[ld[k]].hold = 1;
    end
    wait_ids(first, nops - 1, 100);
    k_hold_loads = 1;
    for (int k = 1; k < LQ_ENTRIES; k++)
      ops[ld[k]].hold = 0;
    for (t = 0; t < 100 && model_lq_used != LQ_ENTRIES - 1; t++)
      step(1);
    ops[ld[0]].hold = 0;
    step(12);
    if (model_lq_used != LQ_ENTRIES)
      scenario_fail($sformatf("A4: %0d LQ entries filled", model_lq_used));
    k_hold_loads = 0;
    wait_settled(first, nops - 1, 400);
    first = nops;
    for (int k = 0; k < 256 + 2 * LQ_ENTRIES; k++) begin
      logic [43:0] addr;
      addr = fresh_addr();
      if (k % 4 == 0)
        void'(add_store(addr, 8'h0F, {rnd(), rnd()}, k % 2));
      void'(add_load(addr, 8'hFF, k % 3));
    end
    k_disp_max = 2;
    wait_settled(first, nops - 1, 3000);
    k_disp_max = 4;
  endtask

  task automatic test_wrap();
    int loads0;
    int stores0;
    defaults();
    k_gen = 1;
    k_store_pct = 50;
    k_addr_span = 64;
    k_fwd_ready_pct = 90;
    k_drn_ready_pct = 90;
    loads0 = window_full_load;
    stores0 = window_full_store;
    for (int phase = 0; phase < 4; phase++) begin
      // Alternate mixes so that each window runs out of credits in turn
      k_store_pct = (phase % 2 == 0) ? 20 : 80;
      k_hold_loads = 1;
      k_hold_stores = 1;
      step(120);
      k_hold_loads = 0;
      k_hold_stores = 0;
      step(190);
    end
    quiesce(4000);
    wrap_reissue();
    if (window_full_load - loads0 < 3 || window_full_store - stores0 < 3)
      scenario_fail($sformatf("windows full %0d times for loads, %0d for stores",
                              window_full_load - loads0, window_full_store - stores0));
    if (nops < 1000)
      scenario_fail($sformatf("only %0d operations for the wraparound", nops));
  endtask

  // ==========================================================================
  // Run pools: full load and store pools and the reserved entries
  // ==========================================================================

  // With younger stores on one port only, exactly one unreserved entry and
  // the reserved one are left free when the queue fills. The oldest store
  // comes on port oldest_port, the younger ones on the other.
  task automatic sq_pool_case(input bit move, input int withdraw, input bit one_port,
                              input int oldest_port);
    int          s0;
    int          first;
    logic [43:0] base;
    int          t;
    base = fresh_addr();
    k_withdraw_pct = withdraw;
    first = nops;
    s0 = add_store(base, 8'hFF, {rnd(), rnd()}, oldest_port);
    ops[s0].hold = 1;
    ops[s0].move_on_refusal = move;
    for (int k = 1; k <= SQ_ENTRIES + 8; k++)
      void'(add_store(base + 44'(k), 8'hFF, {rnd(), rnd()}, one_port ? 1 - oldest_port : k % 2));
    wait_ids(first, nops - 1, 100);
    step(60);
    if (one_port && model_sq_used != SQ_ENTRIES - 2)
      scenario_fail($sformatf("%0d stores bound before the oldest, expected %0d",
                              model_sq_used, SQ_ENTRIES - 2));
    if (sta_ready != 0)
      scenario_fail("store address ready with the queue full");
    ops[s0].hold = 0;
    for (t = 0; t < 40 && !ops[s0].addr_acc; t++)
      step(1);
    if (!ops[s0].addr_acc)
      scenario_fail("oldest store refused with the reserved entry free");
    else if (move && ops[s0].port != 1 - oldest_port)
      scenario_fail("oldest store was not moved to the other port");
    wait_settled(first, nops - 1, 800);
    k_withdraw_pct = 0;
  endtask

  // Exactly three entries free and the oldest store not yet presented, then
  // the sequences of R1 (0), S1 (1) and the legal form of S3 (2)
  task automatic sq_three_free_case(input int kind);
    int s0;
    int s1;
    int s2;
    int s3;
    int first;
    int t;
    int c;
    first = nops;
    s0 = add_store(fresh_addr(), 8'hFF, {rnd(), rnd()}, 0);
    ops[s0].hold = 1;
    ops[s0].move_on_refusal = (kind == 2);
    for (int k = 0; k < SQ_ENTRIES - 3; k++)
      void'(add_store(fresh_addr(), 8'hFF, {rnd(), rnd()}, 1));
    s1 = add_store(fresh_addr(), 8'h03, {rnd(), rnd()}, 0);
    s2 = add_store(fresh_addr(), 8'h03, {rnd(), rnd()}, kind == 0 ? 1 : 0);
    s3 = add_store(fresh_addr(), 8'h03, {rnd(), rnd()}, 0);
    ops[s1].hold = 1;
    ops[s2].hold = 1;
    ops[s3].hold = 1;
    wait_ids(first, nops - 1, 100);
    for (t = 0; t < 100 && model_sq_used != SQ_ENTRIES - 3; t++)
      step(1);
    step(3);
    if (model_sq_used != SQ_ENTRIES - 3)
      scenario_fail($sformatf("%0d stores bound before the three-free sequence", model_sq_used));
    c = cyc + 1;
    ops[s1].addr_at = c;
    ops[s1].hold = 0;
    if (kind == 0) begin
      ops[s2].addr_at = c + 2;
      ops[s3].addr_at = c + 2;
      ops[s2].hold = 0;
      ops[s3].hold = 0;
    end else begin
      ops[s0].addr_at = c + 1;
      ops[s0].hold = 0;
      ops[s2].addr_at = c + 3;
      ops[s2].hold = 0;
    end
    step(6);
    if (ops[s1].addr_edge != c)
      scenario_fail("three-free sequence: first store not accepted");
    case (kind)
      0: if (ops[s2].addr_acc || ops[s3].addr_acc)
           scenario_fail("R1: a store took an entry kept for the oldest");
      1: if (ops[s0].addr_edge != c + 3)
           scenario_fail($sformatf("S1: oldest store accepted at %0d, expected %0d", ops[s0].addr_edge, c + 3));
      default:
        if (ops[s0].addr_edge != c + 4 || ops[s0].port != 1 || (ops[s2].addr_acc && ops[s2].addr_edge <= c + 4))
          scenario_fail($sformatf("S3: oldest store accepted at %0d on port %0d", ops[s0].addr_edge, ops[s0].port));
    endcase
    ops[s0].hold = 0;
    ops[s2].hold = 0;
    ops[s3].hold = 0;
    wait_settled(first, nops - 1, 800);
  endtask

  // Load L0, the oldest load not retired, binds and replays on the withheld
  // data of store S. Younger loads then leave one entry free, and load U
  // takes it when the last of them was accepted one edge (mode 0) or two
  // edges (mode 1) before U. In mode 2 the last one binds on a lower port at
  // U's edge, so U replays once. In mode 3 a load younger than U comes first
  // and replays. L0 waits on its own port, so the others use the other two.
  task automatic lq_kept_case(input int mode, input int l0_port, input int u_port);
    int          s;
    int          l0;
    int          fill [LQ_ENTRIES - 2];
    int          last;
    int          u;
    int          v;
    int          other;
    int          first;
    int          t;
    int          c;
    int          c_last;
    logic [43:0] addr;
    string       name;

    name = $sformatf("LQ kept entry, case %0d, U on ld%0d", mode, u_port);
    other = 3 - l0_port - u_port;
    addr = fresh_addr();
    first = nops;
    s = add_store(addr, 8'hFF, {rnd(), rnd()}, 0);
    ops[s].data_hold = 1;
    l0 = add_load(addr, 8'h0F, l0_port);
    ops[l0].hold = 1;
    for (int k = 0; k < LQ_ENTRIES - 2; k++) begin
      fill[k] = add_load(fresh_addr(), 8'hFF, k % 2 ? other : u_port);
      ops[fill[k]].hold = 1;
    end
    last = fill[LQ_ENTRIES - 3];
    ops[last].port = other;
    u = add_load(fresh_addr(), 8'hFF, u_port);
    v = add_load(fresh_addr(), 8'hFF, other);
    ops[u].hold = 1;
    ops[v].hold = 1;
    wait_ids(first, nops - 1, 100);
    for (t = 0; t < 40 && !ops[s].addr_acc; t++)
      step(1);
    step(2);

    // L0 binds, replays and is kept back
    ops[l0].hold = 0;
    for (t = 0; t < 40 && ops[l0].first_acc < 0; t++)
      step(1);
    ops[l0].hold = 1;
    for (t = 0; t < 40 && ops[l0].results == 0; t++)
      step(1);
    if (ops[l0].results == 0 || !ops[l0].result[73] || ops[l0].result[72])
      scenario_fail($sformatf("%s: L0 did not replay on the withheld store data", name));
    if (ret_load != ops[l0].id)
      scenario_fail($sformatf("%s: L0 is not the oldest load not retired", name));

    // All but the last filler
    for (int k = 0; k < LQ_ENTRIES - 3; k++)
      ops[fill[k]].hold = 0;
    for (t = 0; t < 200 && model_lq_used != LQ_ENTRIES - 2; t++)
      step(1);
    step(12);
    if (model_lq_used != LQ_ENTRIES - 2)
      scenario_fail($sformatf("%s: %0d loads bound before the last filler", name, model_lq_used));

    // Last filler, then U or V
    c = cyc + 1;
    c_last = c;
    ops[last].addr_at = c;
    ops[last].hold = 0;
    case (mode)
      0: ops[u].addr_at = c + 1;
      1: ops[u].addr_at = c + 2;
      2: ops[u].addr_at = c;
      default: ops[v].addr_at = c + 1;
    endcase
    if (mode == 3)
      ops[v].hold = 0;
    else
      ops[u].hold = 0;
    step(4);
    if (mode == 3) begin
      ops[v].hold = 1;
      for (t = 0; t < 40 && ops[v].results == 0; t++)
        step(1);
      if (ops[v].first_acc != c + 1)
        scenario_fail($sformatf("%s: V accepted at %0d, expected %0d", name, ops[v].first_acc, c + 1));
      else if (ops[v].entry_replays != 1)
        scenario_fail($sformatf("%s: V, younger than U, took the kept entry", name));
      c = cyc + 1;
      ops[u].addr_at = c;
      ops[u].hold = 0;
    end
    for (t = 0; t < 40 && !ops[u].done; t++)
      step(1);
    if (ops[last].first_acc != c_last)
      scenario_fail($sformatf("%s: last filler accepted at %0d", name, ops[last].first_acc));
    if (ops[u].first_acc != (mode == 0 ? c + 1 : mode == 1 ? c + 2 : c))
      scenario_fail($sformatf("%s: U first accepted at %0d", name, ops[u].first_acc));
    else if (!ops[u].done || ops[u].entry_replays != (mode == 2 ? 1 : 0))
      scenario_fail($sformatf("%s: U returned replay_entry %0d times and %s", name, ops[u].entry_replays,
                              ops[u].done ? "bound" : "did not bind"));

    // Store data, then everything retires
    ops[s].data_hold = 0;
    ops[l0].hold = 0;
    ops[v].hold = 0;
    wait_settled(first, nops - 1, 1500);
  endtask

  // Store S0, the oldest not drained, binds with its data held, and younger
  // stores fill the queue from one port until two entries are free. S1 then
  // binds on the other port after two refusals (mode 0). In mode 1 a younger
  // store is refused for 20 cycles while S1 is kept back, and binds after
  // S1. In mode 2 S0 is kept back too and is presented with S1, so S1 needs
  // two more refusals.
  task automatic sq_kept_case(input int mode, input int fill_port);
    int    s0;
    int    s1;
    int    younger;
    int    first;
    int    t;
    int    c;
    string name;

    name = $sformatf("SQ kept entry, case %0d, fill on sta%0d", mode, fill_port);
    first = nops;
    s0 = add_store(fresh_addr(), 8'hFF, {rnd(), rnd()}, fill_port);
    ops[s0].data_hold = 1;
    ops[s0].hold = (mode == 2);
    s1 = add_store(fresh_addr(), 8'hFF, {rnd(), rnd()}, 1 - fill_port);
    ops[s1].hold = 1;
    for (int k = 0; k < SQ_ENTRIES - (mode == 2 ? 2 : 3); k++)
      void'(add_store(fresh_addr(), 8'hFF, {rnd(), rnd()}, fill_port));
    younger = add_store(fresh_addr(), 8'hFF, {rnd(), rnd()}, fill_port);
    ops[younger].hold = 1;
    wait_ids(first, nops - 1, 100);
    for (t = 0; t < 200 && model_sq_used != SQ_ENTRIES - 2; t++)
      step(1);
    step(4);
    if (model_sq_used != SQ_ENTRIES - 2)
      scenario_fail($sformatf("%s: %0d stores bound after the fill", name, model_sq_used));

    // A younger store alone meets only kept entries
    if (mode == 1) begin
      ops[younger].hold = 0;
      step(20);
      if (ops[younger].addr_acc)
        scenario_fail($sformatf("%s: younger store took a kept entry at %0d", name, ops[younger].addr_edge));
    end

    c = cyc + 1;
    ops[s1].addr_at = c;
    ops[s1].hold = 0;
    if (mode == 2) begin
      ops[s0].addr_at = c;
      ops[s0].hold = 0;
    end
    step(20);
    if (mode == 2 && ops[s0].addr_edge != c + 2)
      scenario_fail($sformatf("%s: S0 accepted at %0d, expected %0d", name, ops[s0].addr_edge, c + 2));
    if (!ops[s1].addr_acc)
      scenario_fail($sformatf("%s: S1 refused for 20 cycles with S0 held", name));
    else if (ops[s1].addr_edge != c + (mode == 2 ? 4 : 2))
      scenario_fail($sformatf("%s: S1 accepted at %0d, expected %0d", name, ops[s1].addr_edge,
                              c + (mode == 2 ? 4 : 2)));
    if (mode == 1 && !ops[younger].addr_acc)
      scenario_fail($sformatf("%s: younger store refused with S1 bound and one entry free", name));

    // S0's data, then everything drains
    ops[s0].data_hold = 0;
    ops[younger].hold = 0;
    wait_settled(first, nops - 1, 1500);
  endtask

  task automatic test_pools();
    int          l0;
    int          first;
    logic [43:0] base;
    bit          replayed;

    defaults();

    // Kept entries taken by the oldest unbound load and store
    lq_kept_case(0, 0, 1);
    lq_kept_case(1, 1, 2);
    lq_kept_case(0, 2, 0);
    lq_kept_case(2, 2, 1);
    lq_kept_case(3, 0, 2);
    sq_kept_case(0, 1);
    sq_kept_case(0, 0);
    sq_kept_case(1, 1);
    sq_kept_case(2, 1);
    sq_kept_case(2, 0);

    // Load pool: younger loads fill it, the oldest comes late
    base = fresh_addr();
    first = nops;
    l0 = add_load(base, 8'hFF, 0);
    ops[l0].hold = 1;
    for (int k = 1; k <= LQ_ENTRIES + 30; k++)
      void'(add_load(base + 44'(k), 8'hFF, k % 3));
    wait_ids(first, nops - 1, 100);
    step(80);
    if (model_lq_used != LQ_ENTRIES - 1)
      scenario_fail($sformatf("%0d loads bound, expected %0d", model_lq_used, LQ_ENTRIES - 1));
    replayed = 0;
    for (int i = first; i < nops; i++)
      if (ops[i].entry_replays > 0)
        replayed = 1;
    if (!replayed)
      scenario_fail("no load replayed for want of an entry");
    ops[l0].hold = 0;
    wait_settled(first, nops - 1, 1500);
    if (ops[l0].entry_replays != 0)
      scenario_fail("oldest load did not take the reserved entry");

    // Store pool: the counterexamples, then bursts into a full queue with the
    // oldest store presented last. Store IDs pass 128 on the way, so the
    // oldest store is also seen with its wrap bit set. The last two cases
    // fill the queue from each port alone.
    sq_three_free_case(0);
    sq_three_free_case(1);
    sq_three_free_case(2);
    sq_pool_case(0, 0, 1, 0);
    sq_pool_case(1, 0, 0, 0);
    sq_pool_case(0, 25, 0, 0);
    sq_three_free_case(1);
    sq_three_free_case(2);
    sq_three_free_case(0);
    sq_pool_case(0, 0, 1, 0);
    sq_pool_case(0, 0, 1, 1);

    quiesce(2000);
  endtask

  // ==========================================================================
  // Run race: load and store to the same bytes, and slot orders
  // ==========================================================================

  task automatic test_race();
    defaults();

    // A younger load accepted -2 to +2 cycles from the store address
    for (int k = -2; k <= 2; k++) begin
      int          s;
      int          l;
      int          t0;
      logic [43:0] addr;
      addr = fresh_addr();
      group_begin();
      s = add_store(addr, 8'hFF, {rnd(), rnd()}, 0);
      l = add_load(addr, 8'h3C, 0);
      group_end();
      ops[s].hold = 1;
      ops[l].hold = 1;
      ops[s].data_delay = 0;
      wait_ids(s, l, 60);
      t0 = cyc + 3;
      ops[s].addr_at = t0;
      ops[l].addr_at = t0 + k;
      ops[s].hold = 0;
      ops[l].hold = 0;
      k_hold_stores = 1;
      for (int t = 0; t < 100 && !ops[l].done && !ops[l].squashed; t++)
        step(1);
      k_hold_stores = 0;
      wait_settled(s, l, 400);
      if (ops[l].first_acc - ops[s].addr_edge != k)
        scenario_fail($sformatf("load at offset %0d accepted at offset %0d", k, ops[l].first_acc - ops[s].addr_edge));
      else if (k <= 0 && !ops[l].squashed)
        scenario_fail($sformatf("load at offset %0d was not flushed", k));
      else if (k > 0 && (ops[l].squashed || ops[l].result[71:64] != 8'h3C || (k == 1) != (ops[l].replays > 0)))
        scenario_fail($sformatf("load at offset %0d: %0d replays, forwarded %h", k, ops[l].replays, ops[l].result[71:64]));
      step(4);
    end

    // A load forwarding from a younger store meets the address of an older
    // store at offsets -2 to 0, with held loads in front so that it binds a
    // different LQ entry each time
    for (int fill = 0; fill < LQ_ENTRIES - 2; fill++) begin
      int          so;
      int          sy;
      int          l;
      int          first;
      int          t0;
      int          k;
      logic [43:0] addr;
      quiesce(500);
      first = nops;
      k = -(fill % 3);
      k_hold_loads = 1;
      for (int f = 0; f < fill; f++)
        void'(add_load(fresh_addr(), 8'hFF, f % 3));
      addr = fresh_addr();
      so = add_store(addr, 8'h0F << (4 * (fill % 2)), {rnd(), rnd()}, 0);
      sy = add_store(addr, 8'hFF, {rnd(), rnd()}, 1);
      l = add_load(addr, 8'hFF, fill % 3);
      ops[so].hold = 1;
      ops[l].hold = 1;
      ops[sy].data_delay = 0;
      wait_ids(first, nops - 1, 60);
      for (int t = 0; t < 60 && !(ops[sy].data_acc && model_lq_used == fill); t++)
        step(1);
      step(3);
      t0 = cyc + 2;
      ops[so].addr_at = t0;
      ops[l].addr_at = t0 + k;
      ops[so].hold = 0;
      ops[l].hold = 0;
      step(12);
      k_hold_loads = 0;
      wait_settled(first, nops - 1, 400);
      if (ops[l].first_acc - ops[so].addr_edge != k)
        scenario_fail($sformatf("load at offset %0d accepted at offset %0d", k, ops[l].first_acc - ops[so].addr_edge));
      else if ((k == 0) != ops[l].squashed)
        scenario_fail($sformatf("load at offset %0d behind a younger source: flushed %0d", k, ops[l].squashed));
    end

    // Store data accepted one edge before to two edges after its load. The
    // load that replays for data one edge after it must leave the macro
    // unread, since that data is written on its read edge.
    for (int k = -1; k <= 2; k++) begin
      int s;
      int l;
      int t0;
      s = add_store(fresh_addr(), 8'hFF, {rnd(), rnd()}, k & 1);
      l = add_load(ops[s].addr, 8'hFF, (k + 1) % 3);
      ops[s].data_hold = 1;
      ops[l].hold = 1;
      k_hold_stores = 1;
      wait_ids(s, l, 60);
      for (int t = 0; t < 60 && !ops[s].addr_acc; t++)
        step(1);
      t0 = cyc + 3;
      ops[l].addr_at = t0;
      ops[l].hold = 0;
      ops[s].data_at = t0 + k;
      ops[s].data_hold = 0;
      step(10);
      k_hold_stores = 0;
      wait_settled(s, l, 300);
      if (ops[s].data_edge - ops[l].first_acc != k || (k >= 0) != (ops[l].replays > 0))
        scenario_fail($sformatf("data at offset %0d from its load: %0d replays", k, ops[l].replays));
    end

    // Every order of loads, stores and empty slots in one group
    for (int batch = 0; batch < 10; batch++) begin
      int first;
      int loads [$];
      int expect_fwd [$];
      first = nops;
      for (int g = 0; g < 8; g++) begin
        int          pat;
        int          kinds [4];
        int          st [4];
        logic [43:0] addrs [4];
        pat = 1 + batch * 8 + g;
        if (pat > 80)
          break;
        for (int s = 0; s < 4; s++) begin
          kinds[s] = pat % 3;
          pat = pat / 3;
          st[s] = -1;
        end
        for (int s = 0; s < 4; s++)
          addrs[s] = fresh_addr();
        group_begin();
        for (int s = 0; s < 4; s++) begin
          if (kinds[s] == 2) begin
            st[s] = add_store(addrs[s], 8'hFF, {rnd(), rnd()}, -1);
            ops[st[s]].slot = s;
            ops[st[s]].addr_delay = 0;
            ops[st[s]].data_delay = 0;
          end else if (kinds[s] == 1) begin
            int i;
            int src;
            src = -1;
            for (int u = 0; u < s; u++)
              if (kinds[u] == 2)
                src = u;
            if (src < 0)
              for (int u = 3; u > s; u--)
                if (kinds[u] == 2)
                  src = u;
            i = add_load((src >= 0) ? addrs[src] : addrs[s], 8'hFF, -1);
            ops[i].slot = s;
            ops[i].addr_delay = 10;
            loads.push_back(i);
            expect_fwd.push_back((src >= 0 && src < s) ? 8'hFF : 8'h00);
          end
        end
        group_end();
      end
      // Stores stay in the queue until every load has its result
      k_hold_stores = 1;
      for (int t = 0; t < 300; t++) begin
        bit all;
        all = 1;
        foreach (loads[k])
          if (!ops[loads[k]].done && !ops[loads[k]].squashed)
            all = 0;
        if (all)
          break;
        step(1);
      end
      k_hold_stores = 0;
      wait_settled(first, nops - 1, 800);
      foreach (loads[k]) begin
        int i;
        i = loads[k];
        if (ops[i].squashed || ops[i].result[71:64] != 8'(expect_fwd[k]))
          scenario_fail($sformatf("group load in slot %0d forwarded %h, expected %h",
                                  ops[i].slot, ops[i].result[71:64], 8'(expect_fwd[k])));
      end
    end
  endtask

  // ==========================================================================
  // Run overlap: partial overlaps and late store addresses
  // ==========================================================================

  localparam int EXP_FORWARD = 0;
  localparam int EXP_REPLAY = 1;
  localparam int EXP_FLUSH = 2;
  localparam int EXP_KEEP = 3;

  // Stores are listed oldest first and a zero mask leaves one out. The store
  // numbered late, and a younger store with mask young, are presented only
  // once the load has its result.
  task automatic overlap_case(input string name, input logic [7:0] m0, input logic [7:0] m1,
                              input logic [7:0] m2, input int late, input logic [7:0] lmask,
                              input logic [7:0] young, input int outcome, input logic [7:0] efwd);
    logic [7:0]  masks [3];
    int          st [3];
    int          l;
    int          y;
    int          first;
    int          t;
    logic [43:0] addr;
    bit          ready;

    masks = '{m0, m1, m2};
    addr = fresh_addr();
    first = nops;
    k_hold_stores = 1;
    for (int k = 0; k < 3; k++) begin
      st[k] = -1;
      if (masks[k] != 0) begin
        st[k] = add_store(addr, masks[k], {rnd(), rnd()}, k % 2);
        ops[st[k]].hold = (k == late);
        ops[st[k]].data_delay = 0;
      end
    end
    l = add_load(addr, lmask, 0);
    ops[l].hold = 1;
    y = -1;
    if (young != 0) begin
      y = add_store(addr, young, {rnd(), rnd()}, 1);
      ops[y].hold = 1;
    end
    wait_ids(first, nops - 1, 60);

    for (t = 0; t < 100; t++) begin
      ready = 1;
      for (int k = 0; k < 3; k++)
        if (st[k] >= 0 && k != late && !ops[st[k]].data_acc)
          ready = 0;
      if (ready)
        break;
      step(1);
    end
    ops[l].hold = 0;
    for (t = 0; t < 100 && ops[l].results == 0; t++)
      step(1);
    k_hold_stores = 0;
    if (late >= 0)
      ops[st[late]].hold = 0;
    if (y >= 0)
      ops[y].hold = 0;
    wait_settled(first, nops - 1, 800);

    case (outcome)
      EXP_FORWARD:
        if (ops[l].squashed || ops[l].replays != 0 || ops[l].result[71:64] != efwd)
          scenario_fail($sformatf("%s: forwarded %h with %0d replays, expected %h", name,
                                  ops[l].result[71:64], ops[l].replays, efwd));
      EXP_REPLAY:
        if (ops[l].replays == 0 || ops[l].result[72])
          scenario_fail($sformatf("%s: no replay_store", name));
      EXP_FLUSH:
        if (!ops[l].squashed)
          scenario_fail($sformatf("%s: no flush", name));
      default:
        if (ops[l].squashed || ops[l].result[71:64] != efwd)
          scenario_fail($sformatf("%s: flushed or forwarded %h", name, ops[l].result[71:64]));
    endcase
    step(3);
  endtask

  // Case R4: the younger partial store's address comes first, the older
  // store's a cycle later with its data long after the load
  task automatic overlap_r4();
    int          s0;
    int          s1;
    int          l;
    int          t0;
    logic [43:0] addr;
    addr = fresh_addr();
    s0 = add_store(addr, 8'h03, {rnd(), rnd()}, 0);
    s1 = add_store(addr, 8'h01, {rnd(), rnd()}, 1);
    l = add_load(addr, 8'h03, 0);
    ops[s0].hold = 1;
    ops[s1].hold = 1;
    ops[l].hold = 1;
    wait_ids(s0, l, 60);
    t0 = cyc + 2;
    ops[s1].addr_at = t0;
    ops[s0].addr_at = t0 + 1;
    ops[s1].data_delay = 0;
    ops[s0].data_delay = 6;
    ops[l].addr_at = t0 + 2;
    ops[s0].hold = 0;
    ops[s1].hold = 0;
    ops[l].hold = 0;
    wait_settled(s0, l, 300);
    // The load replays until both stores drain, then reads the cache
    if (ops[l].replays == 0 || ops[l].entry_replays != 0 || ops[l].squashed)
      scenario_fail($sformatf("R4: %0d replays, squashed %0d", ops[l].replays, ops[l].squashed));
  endtask

  // Each round pairs the SQ entries by one matching of a round-robin
  // schedule and gives each pair its own address, with a one-byte store in
  // one entry and a younger store of all eight bytes in the other. A load of
  // all eight bytes then searches each address and must forward the younger
  // store's data. Were the older store also taken for the youngest, the byte
  // outside its mask would make the load replay. Stores go two a cycle, sta0
  // into the lowest free entry and sta1 into the highest, and the two middle
  // entries go to the last two stores, the older of them first.
  localparam int PAIRS = SQ_ENTRIES / 2;

  task automatic pair_round(input int round, input bit swap);
    int          partner [SQ_ENTRIES];
    int          older_entry [PAIRS];
    int          younger_entry [PAIRS];
    int          entry_store [SQ_ENTRIES];
    int          stores [2 * PAIRS];
    int          loads [PAIRS];
    logic [43:0] addresses [PAIRS];
    int          count;
    int          first;
    int          t;
    int          t0;
    bit          all;

    // Matching of the round
    partner[SQ_ENTRIES - 1] = round;
    partner[round] = SQ_ENTRIES - 1;
    for (int k = 1; k < PAIRS; k++) begin
      int a;
      int b;
      a = (round + k) % (SQ_ENTRIES - 1);
      b = (round - k + SQ_ENTRIES - 1) % (SQ_ENTRIES - 1);
      partner[a] = b;
      partner[b] = a;
    end
    count = 0;
    for (int e = 0; e < SQ_ENTRIES; e++) begin
      if (e < partner[e]) begin
        older_entry[count] = swap ? partner[e] : e;
        younger_entry[count] = swap ? e : partner[e];
        count++;
      end
    end

    // Older stores, younger stores, loads
    quiesce(1000);
    first = nops;
    for (int i = 0; i < PAIRS; i++)
      addresses[i] = fresh_addr();
    for (int i = 0; i < 2 * PAIRS; i++) begin
      int         entry;
      logic [7:0] mask;
      entry = (i < PAIRS) ? older_entry[i] : younger_entry[i - PAIRS];
      mask = (i < PAIRS) ? 8'h01 << (i % 8) : 8'hFF;
      stores[i] = add_store(addresses[i % PAIRS], mask, {rnd(), rnd()}, (entry < PAIRS) ? 0 : 1);
      ops[stores[i]].hold = 1;
      ops[stores[i]].data_delay = 0;
      entry_store[entry] = stores[i];
    end
    for (int i = 0; i < PAIRS; i++) begin
      loads[i] = add_load(addresses[i], 8'hFF, i % 3);
      ops[loads[i]].hold = 1;
    end
    wait_ids(first, nops - 1, 100);

    // Entries k and 31 - k in cycle k
    k_hold_stores = 1;
    t0 = cyc + 2;
    for (int e = 0; e < SQ_ENTRIES; e++) begin
      ops[entry_store[e]].addr_at = t0 + ((e < PAIRS) ? e : SQ_ENTRIES - 1 - e);
      ops[entry_store[e]].hold = 0;
    end
    for (t = 0; t < 100; t++) begin
      all = 1;
      foreach (stores[i])
        if (!ops[stores[i]].data_acc)
          all = 0;
      if (all)
        break;
      step(1);
    end
    if (!all)
      scenario_fail($sformatf("pair round %0d: store data not all accepted", round));

    // Loads before any store retires
    foreach (loads[i]) begin
      ops[loads[i]].addr_at = cyc + 1;
      ops[loads[i]].hold = 0;
    end
    for (t = 0; t < 100; t++) begin
      all = 1;
      foreach (loads[i])
        if (!ops[loads[i]].done)
          all = 0;
      if (all)
        break;
      step(1);
    end
    foreach (loads[i])
      if (!ops[loads[i]].done || ops[loads[i]].replays != 0 || ops[loads[i]].result[71:64] != 8'hFF
          || ops[loads[i]].result[63:0] != ops[stores[PAIRS + i]].data)
        scenario_fail($sformatf("pair round %0d, swap %0d: load meant for entries %0d and %0d returned %h after %0d replays",
                                round, swap, older_entry[i], younger_entry[i],
                                ops[loads[i]].result, ops[loads[i]].replays));
    k_hold_stores = 0;
    wait_settled(first, nops - 1, 400);
  endtask

  task automatic test_overlap();
    defaults();
    overlap_case("one store, part of the load",  8'h0F, 8'h00, 8'h00, -1, 8'hFF, 8'h00, EXP_FORWARD, 8'h0F);
    overlap_case("one store, all of the load",   8'hFF, 8'h00, 8'h00, -1, 8'h3C, 8'h00, EXP_FORWARD, 8'h3C);
    overlap_case("two stores, older covers more", 8'hFF, 8'h0F, 8'h00, -1, 8'hFF, 8'h00, EXP_REPLAY, 8'h00);
    overlap_case("two stores, disjoint halves",  8'h0F, 8'hF0, 8'h00, -1, 8'hFF, 8'h00, EXP_REPLAY, 8'h00);
    overlap_case("two stores, younger covers",   8'hFF, 8'hFF, 8'h00, -1, 8'h3C, 8'h00, EXP_FORWARD, 8'h3C);
    overlap_case("two stores, older outside",    8'hF0, 8'h0F, 8'h00, -1, 8'h0F, 8'h00, EXP_FORWARD, 8'h0F);
    overlap_case("three stores, one byte pair each", 8'h03, 8'h0C, 8'h30, -1, 8'h3F, 8'h00, EXP_REPLAY, 8'h00);
    overlap_case("three stores, youngest covers", 8'h03, 8'h0C, 8'h30, -1, 8'h30, 8'h00, EXP_FORWARD, 8'h30);
    overlap_case("three stores, middle covers",  8'h03, 8'h0C, 8'h30, -1, 8'h0C, 8'h00, EXP_FORWARD, 8'h0C);
    overlap_case("three stores, middle partial", 8'h03, 8'h0C, 8'h30, -1, 8'h0F, 8'h00, EXP_REPLAY, 8'h00);
    overlap_case("three nested stores",          8'hFF, 8'h0F, 8'h03, -1, 8'h07, 8'h00, EXP_REPLAY, 8'h00);
    overlap_case("three nested, youngest covers", 8'hFF, 8'h0F, 8'h03, -1, 8'h03, 8'h00, EXP_FORWARD, 8'h03);
    overlap_case("late older store on cache bytes", 8'h30, 8'h0F, 8'h00, 0, 8'hFF, 8'h00, EXP_FLUSH, 8'h00);
    overlap_case("late older store under forwarded bytes", 8'h02, 8'h0F, 8'h00, 0, 8'hFF, 8'h00, EXP_KEEP, 8'h0F);
    overlap_case("late store between source and load", 8'h0F, 8'h02, 8'h00, 1, 8'hFF, 8'h00, EXP_FLUSH, 8'h00);
    overlap_case("late younger store",           8'h0F, 8'h00, 8'h00, -1, 8'hFF, 8'h30, EXP_KEEP, 8'h0F);
    overlap_case("late store after two sources", 8'h0F, 8'h0F, 8'h01, 2, 8'hFF, 8'h00, EXP_FLUSH, 8'h00);
    overlap_case("late store between two sources", 8'h0F, 8'h01, 8'h0F, 1, 8'hFF, 8'h00, EXP_KEEP, 8'h0F);
    overlap_case("late store outside the load",  8'h0F, 8'hF0, 8'h03, 1, 8'h03, 8'h00, EXP_KEEP, 8'h03);
    overlap_case("late store over cache and forward", 8'h3C, 8'h00, 8'h0F, 0, 8'hFF, 8'h00, EXP_FLUSH, 8'h00);
    overlap_case("late store over forwarded bytes only", 8'h3C, 8'h00, 8'h0F, 0, 8'h0F, 8'h00, EXP_KEEP, 8'h0F);
    overlap_r4();

    // Two older stores in every ordered pair of SQ entries
    for (int r = 0; r < SQ_ENTRIES - 1; r++) begin
      pair_round(r, 0);
      pair_round(r, 1);
    end
    quiesce(1000);
  endtask

  // ==========================================================================
  // Run drain: stalled drain, free and rebind
  // ==========================================================================

  // Stores to one doubleword keep 30 SQ entries in use. The load behind
  // each store must forward all of it, so it ranks the newest store's entry
  // against every other entry in use. After the fill from fill_port, each
  // store waits for the oldest to drain, and the stores come on fill_port
  // twice, on the other port 32 times and on fill_port twice more. With
  // sta0 binding the lowest free entry and sta1 the highest, the newest
  // store meets every ordered pair of entries.
  localparam int WALK_FILL = SQ_ENTRIES - 2;
  localparam int WALK_STORES = WALK_FILL + 36;

  task automatic sq_rebind_walk(input int fill_port);
    int          st [WALK_STORES];
    int          ld [WALK_STORES];
    int          first;
    int          t;
    int          d0;
    logic [43:0] addr;

    quiesce(1000);
    addr = fresh_addr();
    first = nops;
    for (int k = 0; k < WALK_STORES; k++) begin
      int port;
      port = (k >= WALK_FILL + 2 && k < WALK_STORES - 2) ? 1 - fill_port : fill_port;
      st[k] = add_store(addr, 8'hFF, {rnd(), rnd()}, port);
      ops[st[k]].hold = 1;
      ops[st[k]].data_delay = 0;
      ld[k] = add_load(addr, 8'hFF, k % 3);
      ops[ld[k]].hold = 1;
    end
    wait_ids(first, nops - 1, 200);
    k_force_drn_ready = 0;

    for (int k = 0; k < WALK_STORES; k++) begin
      // Free the oldest entry
      if (k >= WALK_FILL) begin
        if (k == WALK_FILL && model_sq_used != WALK_FILL)
          scenario_fail($sformatf("rebind walk: %0d SQ entries in use after the fill", model_sq_used));
        for (t = 0; t < 40 && !drn_valid; t++)
          step(1);
        d0 = drains_seen;
        k_drn_open_at = cyc;
        step(1);
        k_drn_open_at = -1;
        if (drains_seen != d0 + 1)
          scenario_fail($sformatf("rebind walk: store %0d not drained", k - WALK_FILL));
      end

      // Newest store, then its load once the data is in
      ops[st[k]].hold = 0;
      for (t = 0; t < 40 && !ops[st[k]].data_acc; t++)
        step(1);
      ops[ld[k]].addr_at = cyc + 1;
      ops[ld[k]].hold = 0;
      for (t = 0; t < 40 && ops[ld[k]].results == 0; t++)
        step(1);
      if (ops[ld[k]].squashed || ops[ld[k]].replays != 0 || ops[ld[k]].result[71:64] != 8'hFF
          || ops[ld[k]].result[63:0] != ops[st[k]].data)
        scenario_fail($sformatf("rebind walk: load %0d returned %h, expected the data of store %h",
                                k, ops[ld[k]].result, ops[st[k]].id));
    end

    k_force_drn_ready = -1;
    wait_settled(first, nops - 1, 600);
  endtask

  task automatic test_drain();
    int          s;
    int          l;
    int          l2;
    int          t;
    int          d0;
    logic [43:0] addr;

    defaults();

    // Drain held for 20 cycles while a younger load reads the store
    addr = fresh_addr();
    k_force_drn_ready = 0;
    s = add_store(addr, 8'hFF, {rnd(), rnd()}, 0);
    for (t = 0; t < 100 && !drn_valid; t++)
      step(1);
    if (!drn_valid)
      scenario_fail("store not presented for drain");
    l = add_load(addr, 8'hFF, 1);
    step(20);
    if (!ops[l].done || ops[l].result[71:64] != 8'hFF)
      scenario_fail("load did not forward from the stalled drain");
    d0 = drains_seen;
    k_force_drn_ready = -1;
    for (t = 0; t < 20 && drains_seen == d0; t++)
      step(1);
    l2 = add_load(addr, 8'hFF, 2);
    wait_settled(s, l2, 200);
    if (ops[l2].result[71:64] != 8'h00)
      scenario_fail("load after the drain forwarded from the drained store");

    // Case A1: the older of two stores that cover a load drains with the load
    // accepted zero to two edges before, and behind zero to 14 held stores
    for (int v = 0; v < 9; v++) begin
      int sa;
      int sb;
      int first;
      int t0;
      int d;
      d = v % 3;
      addr = fresh_addr();
      first = nops;
      k_force_drn_ready = 0;
      sa = add_store(addr, 8'hFF, {rnd(), rnd()}, 0);
      sb = add_store(addr, 8'hFF, {rnd(), rnd()}, 1);
      for (int k = 0; k < 7 * (v / 3); k++) begin
        int i;
        i = add_store(fresh_addr(), 8'hFF, {rnd(), rnd()}, k % 2);
        ops[i].data_hold = 1;
      end
      l = add_load(addr, 8'hFF, v % 3);
      ops[l].hold = 1;
      wait_ids(first, nops - 1, 100);
      for (t = 0; t < 100 && !(drn_valid && ops[sb].retired); t++)
        step(1);
      t0 = cyc + 3;
      ops[l].addr_at = t0 - d;
      ops[l].hold = 0;
      k_drn_open_at = t0;
      d0 = drains_seen;
      step(4);
      k_drn_open_at = -1;
      if (drains_seen != d0 + 1 || ops[l].first_acc != t0 - d)
        scenario_fail($sformatf("A1: drain and load not at edges %0d and %0d", t0, t0 - d));
      step(8);
      k_force_drn_ready = -1;
      for (int i = first; i < nops; i++)
        ops[i].data_hold = 0;
      wait_settled(first, nops - 1, 600);
      if (ops[l].squashed || ops[l].result[71:64] != 8'hFF || ops[l].result[63:0] != ops[sb].data)
        scenario_fail($sformatf("A1: load across the drain of the older store returned %h", ops[l].result));
    end

    // Drain at edge T, a load that selected the entry at T-1, a new store at T
    for (int v = 0; v < 4; v++) begin
      int fill;
      int first;
      int s2;
      int fillers [$];
      int t0;
      fill = (v == 0) ? 0 : (v == 1) ? 1 : (v == 2) ? SQ_ENTRIES - 6 : SQ_ENTRIES - 3;
      addr = fresh_addr();
      first = nops;
      k_force_drn_ready = 0;
      s = add_store(addr, 8'hFF, {rnd(), rnd()}, 0);
      l = add_load(addr, 8'hFF, 1);
      ops[l].hold = 1;
      for (int k = 0; k < fill; k++) begin
        int i;
        i = add_store(fresh_addr(), 8'hFF, {rnd(), rnd()}, k % 2);
        ops[i].data_hold = 1;
        fillers.push_back(i);
      end
      s2 = add_store(fresh_addr(), 8'hFF, {rnd(), rnd()}, 0);
      ops[s2].hold = 1;
      ops[s2].data_delay = 0;
      wait_ids(first, nops - 1, 100);
      for (t = 0; t < 100 && !(drn_valid && ops[s].retired); t++)
        step(1);
      t0 = cyc + 3;
      ops[l].addr_at = t0 - 1;
      ops[l].hold = 0;
      ops[s2].addr_at = t0;
      ops[s2].hold = 0;
      k_drn_open_at = t0;
      d0 = drains_seen;
      step(8);
      if (drains_seen != d0 + 1 || ops[l].first_acc != t0 - 1)
        scenario_fail($sformatf("drain and load not at edges %0d and %0d", t0, t0 - 1));
      k_force_drn_ready = -1;
      k_drn_open_at = -1;
      for (int k = 0; k < fillers.size(); k++)
        ops[fillers[k]].data_hold = 0;
      wait_settled(first, nops - 1, 600);
      if (ops[l].squashed || ops[l].result[71:64] != 8'hFF)
        scenario_fail($sformatf("load in flight across the drain forwarded %h", ops[l].result[71:64]));
    end

    // Age order between SQ entries across drain and rebind, from each port
    sq_rebind_walk(1);
    sq_rebind_walk(0);
    quiesce(1000);
  endtask

  // ==========================================================================
  // Run flush: collisions of violations, waiting flush, recovery
  // ==========================================================================

  logic [9:0] last_flush;

  always @(posedge core_clk)
    if (flush_valid && flush_ready)
      last_flush <= flush_payload;

  // Loads fill every LQ entry and take every byte from the cache. The load
  // k places younger than the oldest is meant for entry place[k]. Older
  // stores then find them one at a time, youngest load first, while the
  // flush waits, so every store ranks a new offender against the waiting
  // one. The byte that each store writes moves with the entry from round to
  // round, and for placed loads its store port changes every eight rounds.
  // Spread loads go three a cycle on ports place % 3 in the order of place.
  // Placed loads go one a cycle, on ld0 below the oldest's entry in rising
  // order and on ld1 above it in falling order, so with ld0 binding the
  // lowest free entry and ld1 the highest, each load lands in its own entry
  // and the oldest takes the last.
  task automatic flush_age_walk(input int place [LQ_ENTRIES], input bit placed, input int round);
    int ld [LQ_ENTRIES];
    int st [$];
    int first;
    int t;
    int t0;
    logic [43:0] addrs [LQ_ENTRIES];
    first = nops;
    k_hold_loads = 1;
    for (int j = 0; j < LQ_ENTRIES; j++) begin
      int entry;
      int k;
      k = LQ_ENTRIES - 1 - j;
      entry = place[k];
      addrs[k] = fresh_addr();
      st.push_back(add_store(addrs[k], 8'h01 << ((entry + round) % 8), {rnd(), rnd()},
                             placed ? (entry + round / 8) % 2 : j % 2));
      ops[st[j]].hold = 1;
      ops[st[j]].data_delay = 0;
    end
    for (int k = 0; k < LQ_ENTRIES; k++) begin
      ld[k] = add_load(addrs[k], 8'hFF, 0);
      ops[ld[k]].hold = 1;
    end
    wait_ids(first, nops - 1, 100);
    t0 = cyc + 2;
    for (int k = 0; k < LQ_ENTRIES; k++) begin
      int entry;
      entry = place[k];
      if (!placed) begin
        ops[ld[k]].port = entry % 3;
        ops[ld[k]].addr_at = t0 + entry / 3;
      end else if (k == 0) begin
        ops[ld[k]].port = 0;
        ops[ld[k]].addr_at = t0 + LQ_ENTRIES - 1;
      end else if (entry < place[0]) begin
        ops[ld[k]].port = 0;
        ops[ld[k]].addr_at = t0 + entry;
      end else begin
        ops[ld[k]].port = 1;
        ops[ld[k]].addr_at = t0 + place[0] + LQ_ENTRIES - 1 - entry;
      end
      ops[ld[k]].hold = 0;
    end
    for (t = 0; t < 200; t++) begin
      bit all;
      all = 1;
      for (int k = 0; k < LQ_ENTRIES; k++)
        if (!ops[ld[k]].done)
          all = 0;
      if (all)
        break;
      step(1);
    end
    if (t == 200)
      scenario_fail($sformatf("age walk %0d: loads did not all complete", round));
    if (model_lq_used != LQ_ENTRIES)
      scenario_fail($sformatf("age walk %0d: %0d LQ entries in use", round, model_lq_used));
    k_force_flush_ready = 0;
    t0 = cyc + 2;
    foreach (st[j]) begin
      ops[st[j]].addr_at = t0 + j;
      ops[st[j]].hold = 0;
    end
    step(LQ_ENTRIES + 8);
    if (!flush_valid || flush_payload[7:0] != ops[ld[0]].id)
      scenario_fail($sformatf("age walk %0d: flush %h names no oldest load", round, flush_payload));
    k_force_flush_ready = -1;
    k_hold_loads = 0;
    wait_settled(first, nops - 1, 600);
  endtask

  // A flushed load stays in the register of its idle port while the flush
  // hands its ID to a new load on another port. The new load replays and
  // binds its entry again by ID, so its mask and boundary must come from its
  // own port. A late store on the bytes of the old load's mask must not
  // flush it, and the flush by a later store must use its own boundary.
  task automatic bind_stale_case(input int p, input int q);
    int          s0;
    int          a;
    int          src;
    int          off;
    int          hit;
    int          b;
    int          first;
    int          t;
    int          extra;
    logic [7:0]  bnd_a;
    logic [43:0] addr;

    quiesce(1000);
    first = nops;
    addr = fresh_addr();
    s0 = add_store(addr, 8'hFF, {rnd(), rnd()}, 0);
    a = add_load(addr, 8'hF0, p);
    ops[s0].hold = 1;
    wait_ids(first, nops - 1, 60);
    for (t = 0; t < 60 && !ops[a].done; t++)
      step(1);
    ops[s0].hold = 0;
    for (t = 0; t < 60 && !ops[a].squashed; t++)
      step(1);
    if (!ops[a].squashed)
      scenario_fail($sformatf("stale bind on port %0d: first load not flushed", p));
    bnd_a = ops[a].bnd;

    // Stores ahead of the new load, enough that its boundary lacks a bit of the old one
    extra = 0;
    while (extra < 8 && ((bnd_a | (bnd_a + 8'(extra + 3))) == bnd_a + 8'(extra + 3)))
      extra++;
    for (int k = 0; k < extra; k++)
      void'(add_store(fresh_addr(), 8'hFF, {rnd(), rnd()}, k % 2));
    addr = fresh_addr();
    src = add_store(addr, 8'h0F, {rnd(), rnd()}, 0);
    off = add_store(addr, 8'hF0, {rnd(), rnd()}, 1);
    hit = add_store(addr, 8'h01, {rnd(), rnd()}, 0);
    b = add_load(addr, 8'h0F, q);
    ops[src].data_hold = 1;
    ops[src].data_delay = 0;
    ops[off].hold = 1;
    ops[hit].hold = 1;
    ops[b].hold = 1;
    wait_ids(a + 1, nops - 1, 60);
    for (t = 0; t < 60 && !ops[src].addr_acc; t++)
      step(1);
    ops[b].hold = 0;
    if (ops[b].id != ops[a].id || (bnd_a | ops[b].bnd) == ops[b].bnd)
      scenario_fail($sformatf("stale bind on port %0d: load %h boundary %h after load %h boundary %h",
                              p, ops[b].id, ops[b].bnd, ops[a].id, bnd_a));

    // Replays for the source's data, each one a bind by ID
    k_hold_stores = 1;
    for (t = 0; t < 100 && ops[b].replays < 2; t++)
      step(1);
    ops[src].data_hold = 0;
    for (t = 0; t < 100 && !ops[b].done; t++)
      step(1);
    k_hold_stores = 0;
    if (ops[b].replays < 2 || !ops[b].done || ops[b].result[71:64] != 8'h0F)
      scenario_fail($sformatf("stale bind on port %0d: %0d replays, result %h", p, ops[b].replays, ops[b].result));

    // Bytes of the old mask only, then a byte of the new one
    ops[off].hold = 0;
    step(12);
    if (ops[b].squashed)
      scenario_fail($sformatf("stale bind on port %0d: flushed by a store outside its mask", p));
    ops[hit].hold = 0;
    for (t = 0; t < 30 && !ops[b].squashed; t++)
      step(1);
    if (!ops[b].squashed || last_flush[7:0] != ops[b].id)
      scenario_fail($sformatf("stale bind on port %0d: no flush by the store on its bytes", p));
    wait_settled(first, nops - 1, 400);
  endtask

  // A load replays for its source's data and binds its entry again by ID
  // when it is presented the second time. An older store address on its
  // bytes is accepted k edges later. Held loads on the same port go first,
  // so that the load sits in another entry for each fill, and their
  // boundary is older than the load's, so a flush that reads the boundary
  // of the wrong entry squashes stores that it must keep.
  task automatic rebind_race_case(input int p, input int fill, input int k);
    int          first;
    int          src;
    int          late;
    int          l;
    int          q;
    int          t;
    int          t0;
    logic [43:0] addr;

    quiesce(1000);
    first = nops;
    q = (p + k) % 2;
    k_hold_loads = 1;
    for (int f = 0; f < fill; f++)
      void'(add_load(fresh_addr(), 8'hFF, p));
    addr = fresh_addr();
    src = add_store(addr, 8'hFF, {rnd(), rnd()}, 1 - q);
    late = add_store(addr, 8'h3C, {rnd(), rnd()}, q);
    l = add_load(addr, 8'hFF, p);
    ops[src].data_hold = 1;
    ops[src].data_delay = 0;
    ops[late].hold = 1;
    ops[late].data_delay = 0;
    ops[l].hold = 1;
    wait_ids(first, nops - 1, 60);
    for (t = 0; t < 100 && !(ops[src].addr_acc && (fill == 0 || ops[first + fill - 1].first_acc >= 0)); t++)
      step(1);
    step(2);

    // First pass binds a free entry and replays for the data
    ops[l].hold = 0;
    for (t = 0; t < 20 && ops[l].first_acc < 0; t++)
      step(1);
    ops[l].hold = 1;
    for (t = 0; t < 30 && ops[l].replays == 0; t++)
      step(1);
    if (ops[l].replays != 1 || !ops[l].result[73])
      scenario_fail($sformatf("rebind race on ld%0d: first pass gave %h", p, ops[l].result));
    ops[src].data_hold = 0;
    for (t = 0; t < 20 && !ops[src].data_acc; t++)
      step(1);
    step(2);

    // Second pass meets the older store address
    t0 = cyc + 2;
    ops[l].addr_at = t0;
    ops[late].addr_at = t0 + k;
    ops[l].hold = 0;
    ops[late].hold = 0;
    for (t = 0; t < 40 && !ops[l].squashed; t++)
      step(1);
    if (ops[late].addr_edge - ops[l].acc_edge != k || ops[l].replays != 1)
      scenario_fail($sformatf("rebind race on ld%0d: store at offset %0d, %0d replays",
                              p, ops[late].addr_edge - ops[l].acc_edge, ops[l].replays));
    else if (!ops[l].squashed || last_flush != {2'(1 << q), ops[l].id})
      scenario_fail($sformatf("rebind race on ld%0d after %0d loads, offset %0d: flush %h",
                              p, fill, k, last_flush));
    k_hold_loads = 0;
    wait_settled(first, nops - 1, 400);
  endtask

  // Each round puts 16 stores of all eight bytes into SQ entries 0 to 15
  // from sta0, or 31 to 16 from sta1, each at its own address, and a load of
  // all eight bytes forwards from each. A one-byte store on each address
  // then comes late. In a flush round it lies between its source and its
  // load and must flush the load. In a keep round it is older than the
  // source and the load must stay. A round starts at a store ID that is a
  // multiple of 32, and each source and its late store take the next two
  // IDs, so the kth entry filled holds a source ID whose bits 4:1 are k, or
  // 15 - k when the round is reversed, and whose bits 7:5 are the round's
  // slot. The slot table gives each kind and port two slots whose bits
  // differ in every place.
  localparam int SOURCES = SQ_ENTRIES / 2;

  function automatic logic [7:0] store_tail();
    for (int i = nops - 1; i >= 0; i--)
      if (ops[i].store && ops[i].dispatched && ops[i].idknown && !ops[i].squashed)
        return ops[i].id + 8'd1;
    return 8'd0;
  endfunction

  task automatic source_round(input bit flush_kind, input int port, input bit reversed);
    int          sources [SOURCES];
    int          late [SOURCES];
    int          loads [SOURCES];
    logic [43:0] addresses [SOURCES];
    int          pads;
    int          first;
    int          t;
    int          t0;
    bit          all;
    string       name;

    name = $sformatf("source round on sta%0d", port);
    if (reversed)
      name = {"reversed ", name};
    if (flush_kind)
      name = {"flush ", name};
    else
      name = {"keep ", name};

    // Store tail to a multiple of 32
    quiesce(1000);
    first = nops;
    pads = (32 - int'(store_tail()) % 32) % 32;
    for (int k = 0; k < pads; k++)
      void'(add_store(fresh_addr(), 8'hFF, {rnd(), rnd()}, k % 2));
    wait_settled(first, nops - 1, 400);
    quiesce(1000);

    // Source and late store adjacent in ID order
    first = nops;
    for (int j = 0; j < SOURCES; j++) begin
      addresses[j] = fresh_addr();
      if (!flush_kind)
        late[j] = add_store(addresses[j], 8'h01 << (j % 8), {rnd(), rnd()}, j % 2);
      sources[j] = add_store(addresses[j], 8'hFF, {rnd(), rnd()}, port);
      if (flush_kind)
        late[j] = add_store(addresses[j], 8'h01 << (j % 8), {rnd(), rnd()}, j % 2);
      loads[j] = add_load(addresses[j], 8'hFF, j % 3);
      ops[sources[j]].hold = 1;
      ops[sources[j]].data_delay = 0;
      ops[late[j]].hold = 1;
      ops[late[j]].data_delay = 0;
      ops[loads[j]].hold = 1;
    end
    wait_ids(first, nops - 1, 100);
    if (ops[sources[0]].id % 32 != (flush_kind ? 0 : 1))
      scenario_fail($sformatf("%s: first source ID %h", name, ops[sources[0]].id));

    // Sources one a cycle
    k_hold_stores = 1;
    t0 = cyc + 2;
    for (int k = 0; k < SOURCES; k++) begin
      int j;
      j = reversed ? SOURCES - 1 - k : k;
      ops[sources[j]].addr_at = t0 + k;
      ops[sources[j]].hold = 0;
    end
    for (t = 0; t < 100; t++) begin
      all = 1;
      foreach (sources[j])
        if (!ops[sources[j]].data_acc)
          all = 0;
      if (all)
        break;
      step(1);
    end

    // Loads before any store retires
    foreach (loads[j]) begin
      ops[loads[j]].addr_at = cyc + 1;
      ops[loads[j]].hold = 0;
    end
    for (t = 0; t < 100; t++) begin
      all = 1;
      foreach (loads[j])
        if (!ops[loads[j]].done)
          all = 0;
      if (all)
        break;
      step(1);
    end
    foreach (loads[j])
      if (!ops[loads[j]].done || ops[loads[j]].replays != 0 || ops[loads[j]].result[71:64] != 8'hFF
          || ops[loads[j]].result[63:0] != ops[sources[j]].data)
        scenario_fail($sformatf("%s: load %h returned %h after %0d replays", name, ops[loads[j]].id,
                                ops[loads[j]].result, ops[loads[j]].replays));
    k_hold_stores = 0;

    // Late stores. A flush round sends them youngest first and one at a
    // time, so that each flush squashes only the cases already done.
    if (flush_kind) begin
      for (int j = SOURCES - 1; j >= 0; j--) begin
        ops[late[j]].hold = 0;
        for (t = 0; t < 30 && !ops[loads[j]].squashed; t++)
          step(1);
        if (!ops[loads[j]].squashed || last_flush[7:0] != ops[loads[j]].id)
          scenario_fail($sformatf("%s: store %h between source %h and load %h did not flush it",
                                  name, ops[late[j]].id, ops[sources[j]].id, ops[loads[j]].id));
      end
    end else begin
      foreach (late[j])
        ops[late[j]].hold = 0;
    end
    wait_settled(first, nops - 1, 600);
    if (!flush_kind)
      foreach (loads[j])
        if (ops[loads[j]].squashed)
          scenario_fail($sformatf("%s: store %h older than source %h flushed load %h",
                                  name, ops[late[j]].id, ops[sources[j]].id, ops[loads[j]].id));
  endtask

  // Round by bits 7:5 of its first source ID
  task automatic source_sweep();
    bit flush_kinds [8];
    int ports [8];
    bit reversals [8];
    flush_kinds = '{1, 1, 0, 0, 0, 0, 1, 1};
    ports       = '{0, 1, 0, 1, 1, 0, 1, 0};
    reversals   = '{0, 0, 0, 0, 1, 1, 1, 1};
    quiesce(1000);
    for (int r = 0; r < 8; r++) begin
      int slot;
      slot = ((int'(store_tail()) + 31) / 32) % 8;
      source_round(flush_kinds[slot], ports[slot], reversals[slot]);
    end
  endtask

  task automatic test_flush();
    int          sa;
    int          sb;
    int          l1;
    int          l2;
    int          l3;
    int          s1;
    int          s2;
    int          s3;
    int          first;
    int          t;
    int          f0;
    logic [43:0] a1;
    logic [43:0] a2;
    logic [43:0] a3;

    defaults();

    // Both store ports find the same load in one cycle
    a1 = fresh_addr();
    first = nops;
    sa = add_store(a1, 8'h0F, {rnd(), rnd()}, 0);
    sb = add_store(a1, 8'hF0, {rnd(), rnd()}, 1);
    l1 = add_load(a1, 8'hFF, 0);
    ops[sa].hold = 1;
    ops[sb].hold = 1;
    wait_ids(first, nops - 1, 60);
    for (t = 0; t < 60 && !ops[l1].done; t++)
      step(1);
    ops[sa].addr_at = cyc + 1;
    ops[sb].addr_at = cyc + 1;
    ops[sa].hold = 0;
    ops[sb].hold = 0;
    wait_settled(first, nops - 1, 300);
    if (ops[sa].addr_edge != ops[sb].addr_edge || !ops[l1].squashed || last_flush != {2'b11, ops[l1].id})
      scenario_fail($sformatf("two stores in one cycle: flush %h", last_flush));

    // Both ports find loads in one cycle, the oldest found by one port
    a1 = fresh_addr();
    first = nops;
    sa = add_store(a1, 8'h0F, {rnd(), rnd()}, 0);
    sb = add_store(a1, 8'hF0, {rnd(), rnd()}, 1);
    l1 = add_load(a1, 8'hF0, 0);
    l2 = add_load(a1, 8'hFF, 1);
    ops[sa].hold = 1;
    ops[sb].hold = 1;
    wait_ids(first, nops - 1, 60);
    for (t = 0; t < 60 && !(ops[l1].done && ops[l2].done); t++)
      step(1);
    ops[sa].addr_at = cyc + 1;
    ops[sb].addr_at = cyc + 1;
    ops[sa].hold = 0;
    ops[sb].hold = 0;
    wait_settled(first, nops - 1, 300);
    if (!ops[l1].squashed || last_flush != {2'b10, ops[l1].id})
      scenario_fail($sformatf("two offenders in one cycle: flush %h", last_flush));

    // Violations while a flush waits: an older one replaces it, a younger one is dropped
    a1 = fresh_addr();
    a2 = fresh_addr();
    a3 = fresh_addr();
    first = nops;
    s1 = add_store(a1, 8'hFF, {rnd(), rnd()}, 0);
    s2 = add_store(a2, 8'hFF, {rnd(), rnd()}, 1);
    s3 = add_store(a3, 8'hFF, {rnd(), rnd()}, 0);
    l1 = add_load(a2, 8'hFF, 0);
    l2 = add_load(a1, 8'hFF, 1);
    l3 = add_load(a3, 8'hFF, 2);
    ops[s1].hold = 1;
    ops[s2].hold = 1;
    ops[s3].hold = 1;
    wait_ids(first, nops - 1, 60);
    for (t = 0; t < 60 && !(ops[l1].done && ops[l2].done && ops[l3].done); t++)
      step(1);
    k_force_flush_ready = 0;
    ops[s1].hold = 0;
    step(8);
    if (!flush_valid || flush_payload != {2'b01, ops[l2].id})
      scenario_fail($sformatf("first waiting flush %h", flush_payload));
    ops[s3].hold = 0;
    step(8);
    if (!flush_valid || flush_payload != {2'b01, ops[l2].id})
      scenario_fail($sformatf("waiting flush after a younger offender %h", flush_payload));
    ops[s2].hold = 0;
    step(8);
    if (!flush_valid || flush_payload != {2'b10, ops[l1].id})
      scenario_fail($sformatf("waiting flush after an older offender %h", flush_payload));
    k_force_flush_ready = -1;
    wait_settled(first, nops - 1, 300);

    // Recovery: operations at the transfer edge, a group in the transfer cycle,
    // and the flushed load held back from retirement while the flush waits
    begin
      int s;
      int l;
      int young [$];
      int late [$];
      int t0;
      int groups0;
      a1 = fresh_addr();
      first = nops;
      s = add_store(a1, 8'hFF, {rnd(), rnd()}, 0);
      l = add_load(a1, 8'hFF, 0);
      ops[s].hold = 1;
      young.push_back(add_load(fresh_addr(), 8'hFF, 1));
      young.push_back(add_store(fresh_addr(), 8'hFF, {rnd(), rnd()}, 1));
      young.push_back(add_load(fresh_addr(), 8'h0F, 2));
      late.push_back(add_load(fresh_addr(), 8'hFF, 1));
      late.push_back(add_store(fresh_addr(), 8'hFF, {rnd(), rnd()}, 1));
      late.push_back(add_load(fresh_addr(), 8'hFF, 2));
      foreach (late[k])
        ops[late[k]].hold = 1;
      wait_ids(first, nops - 1, 60);
      for (t = 0; t < 60 && !(ops[l].done && ops[young[0]].done && ops[young[2]].done); t++)
        step(1);
      k_force_flush_ready = 0;
      ops[s].hold = 0;
      for (t = 0; t < 20 && !flush_valid; t++)
        step(1);
      step(8);
      if (ops[l].retired || !ops[s].retired)
        scenario_fail("retirement not held at the flushed load");
      t0 = cyc + 2;
      foreach (late[k]) begin
        ops[late[k]].addr_at = t0;
        ops[late[k]].hold = 0;
      end
      f0 = nops;
      for (int k = 0; k < 4; k++) begin
        int i;
        i = (k == 2) ? add_store(fresh_addr(), 8'hFF, {rnd(), rnd()}, 0) : add_load(fresh_addr(), 8'hFF, k % 3);
        ops[i].disp_at = t0;
      end
      k_disp_in_flush_pct = 100;
      k_flush_open_at = t0;
      groups0 = discarded_groups;
      step(4);
      if (discarded_groups != groups0 + 1 || !ops[l].squashed)
        scenario_fail("no group discarded in the flush transfer cycle");
      foreach (late[k])
        if (!ops[late[k]].squashed || (ops[late[k]].store ? ops[late[k]].addr_edge : ops[late[k]].first_acc) != t0)
          scenario_fail("operation of a squashed ID not accepted at the transfer edge");
      k_force_flush_ready = -1;
      k_flush_open_at = -1;
      k_disp_in_flush_pct = 50;
      wait_settled(f0, nops - 1, 300);
    end

    // Case S5: a store address after its younger load's result, and the load
    // kept from retiring until the flush
    begin
      int s;
      int l;
      a1 = fresh_addr();
      first = nops;
      s = add_store(a1, 8'h03, {rnd(), rnd()}, 0);
      l = add_load(a1, 8'h03, 0);
      ops[s].hold = 1;
      ops[s].data_delay = 0;
      wait_ids(first, nops - 1, 60);
      for (t = 0; t < 60 && !ops[l].done; t++)
        step(1);
      ops[s].hold = 0;
      wait_settled(first, nops - 1, 300);
      if (!ops[l].squashed || last_flush[7:0] != ops[l].id)
        scenario_fail("S5: load not flushed by its older store");
    end

    // Case S4: a store dispatched one cycle before the flush transfer
    begin
      int s;
      int l;
      int s1;
      a1 = fresh_addr();
      first = nops;
      s = add_store(a1, 8'h03, {rnd(), rnd()}, 0);
      l = add_load(a1, 8'h03, 0);
      ops[s].hold = 1;
      ops[l].hold = 1;
      wait_ids(first, nops - 1, 60);
      k_force_flush_ready = 0;
      ops[s].addr_at = cyc + 2;
      ops[l].addr_at = cyc + 2;
      ops[s].hold = 0;
      ops[l].hold = 0;
      for (t = 0; t < 20 && !flush_valid; t++)
        step(1);
      s1 = add_store(fresh_addr(), 8'h03, {rnd(), rnd()}, 0);
      f0 = cyc + 2;
      ops[s1].disp_at = f0 - 1;
      k_flush_open_at = f0;
      step(4);
      k_force_flush_ready = -1;
      k_flush_open_at = -1;
      if (!ops[l].squashed || !ops[s1].squashed || ops[s1].disp_cycle != f0 - 1)
        scenario_fail("S4: load or the store dispatched before the transfer not squashed");
      wait_settled(first, nops - 1, 300);
    end

    // Offenders ranked across LQ entries bound three a cycle
    begin
      int strides [8];
      int place [LQ_ENTRIES];
      strides = '{31, 27, 1, 5, 13, 21, 9, 17};
      for (int r = 0; r < 8; r++) begin
        for (int k = 0; k < LQ_ENTRIES; k++)
          place[k] = (LQ_ENTRIES - 1 + strides[r] * k) % LQ_ENTRIES;
        quiesce(1000);
        flush_age_walk(place, 0, r);
      end
    end

    // Offenders ranked in every ordered pair of entries. Each zigzag path
    // i, i + 1, i - 1, i + 2, ... is walked both ways, and the paths of
    // i = 0 to 15 together hold every pair of entries once.
    for (int r = 0; r < LQ_ENTRIES; r++) begin
      int place [LQ_ENTRIES];
      int path [LQ_ENTRIES];
      path[0] = r / 2;
      for (int m = 1; m < LQ_ENTRIES; m++)
        path[m] = (m % 2 == 1) ? (r / 2 + (m + 1) / 2) % LQ_ENTRIES
                                : (r / 2 - m / 2 + LQ_ENTRIES) % LQ_ENTRIES;
      for (int k = 0; k < LQ_ENTRIES; k++)
        place[k] = (r % 2 == 0) ? path[k] : path[LQ_ENTRIES - 1 - k];
      quiesce(1000);
      flush_age_walk(place, 1, r);
    end

    // Entry fields from the binding port alone, with each port left stale
    bind_stale_case(0, 1);
    bind_stale_case(1, 2);
    bind_stale_case(2, 0);

    // Bind by ID in entries 0 or 1, 31, 10 and 21, which hold every index
    // bit both ways, while an older store address arrives
    for (int p = 0; p < 3; p++) begin
      int fills [3];
      fills = (p == 2) ? '{0, 9, 20} : '{0, 10, 21};
      foreach (fills[f])
        for (int k = 0; k <= 1; k++)
          rebind_race_case(p, fills[f], k);
    end

    // Every SQ entry as a forwarding source
    source_sweep();

    // A store retires only after its data and four cycles after its address
    begin
      int s;
      s = add_store(fresh_addr(), 8'hFF, {rnd(), rnd()}, 0);
      ops[s].data_hold = 1;
      step(20);
      if (ops[s].retired)
        scenario_fail("store retired without its data");
      ops[s].data_hold = 0;
      wait_settled(s, s, 200);
    end
    quiesce(1000);
  endtask

  // ==========================================================================
  // Run errors: injected errors and the register view
  // ==========================================================================

  task automatic inject(input logic [1:0] kind);
    logic [31:0] rdata;
    bit          err;
    apb_write(REG_INJECT, {30'b0, kind});
    apb_read(REG_INJECT, rdata, err);
    if (err || rdata != {30'b0, kind})
      mismatch("INJECT read back", kind, rdata);
    step(70);
  endtask

  // One store and loads on the given ports once its data is in
  task automatic error_case(input logic [1:0] kind, input int nloads, input string name);
    int          s;
    int          loads [$];
    logic [43:0] addr;
    logic [63:0] data;
    logic [63:0] expected;
    inject(kind);
    addr = fresh_addr();
    data = {rnd(), rnd()};
    k_hold_stores = 1;
    s = add_store(addr, 8'hFF, data, 0);
    for (int p = 0; p < nloads; p++) begin
      loads.push_back(add_load(addr, 8'hFF, p));
      ops[loads[p]].hold = 1;
    end
    wait_ids(s, nops - 1, 60);
    for (int t = 0; t < 60 && !ops[s].data_acc; t++)
      step(1);
    foreach (loads[p]) begin
      ops[loads[p]].addr_at = cyc + 2;
      ops[loads[p]].hold = 0;
    end
    step(14);
    k_hold_stores = 0;
    wait_settled(s, nops - 1, 300);
    expected = (kind[1]) ? data ^ 64'h3 : data;
    foreach (loads[p]) begin
      logic [75:0] r;
      r = ops[loads[p]].result;
      if (r[63:0] != expected || r[71:64] != 8'hFF || r[74] != !kind[1] || r[75] != kind[1])
        scenario_fail($sformatf("%s: load on port %0d returned %h", name, p, r));
    end
    for (int t = 0; t < 100 && model_sq_used != 0; t++)
      step(1);
    step(10);
    check_errlog();
  endtask

  // A corrected forward on port p alone while ld0 last forwarded from another
  // store, and the error log read before the drain reads the word again
  task automatic error_log_port_case(input int p);
    int first;
    int clean;
    int bad;
    int l0;
    int l;
    first = nops;
    k_hold_stores = 1;
    clean = add_store(fresh_addr(), 8'hFF, {rnd(), rnd()}, 0);
    l0 = add_load(ops[clean].addr, 8'hFF, 0);
    ops[l0].hold = 1;
    wait_ids(first, nops - 1, 60);
    for (int t = 0; t < 60 && !ops[clean].data_acc; t++)
      step(1);
    ops[l0].hold = 0;
    for (int t = 0; t < 60 && !ops[l0].done; t++)
      step(1);
    inject(2'b01);
    bad = add_store(fresh_addr(), 8'hFF, {rnd(), rnd()}, 1);
    l = add_load(ops[bad].addr, 8'hFF, p);
    ops[l].hold = 1;
    wait_ids(bad, l, 60);
    for (int t = 0; t < 60 && !ops[bad].data_acc; t++)
      step(1);
    ops[l].hold = 0;
    for (int t = 0; t < 60 && !ops[l].done; t++)
      step(1);
    step(4);
    if (ops[l0].result[71:64] != 8'hFF || ops[l0].result[74] || !ops[l].result[74] || model_sq_used < 2)
      scenario_fail($sformatf("error log on port %0d: results %h and %h", p, ops[l0].result, ops[l].result));
    check_errlog();
    k_hold_stores = 0;
    wait_settled(first, nops - 1, 300);
  endtask

  task automatic read_counter(input int i, output logic [31:0] value);
    bit err;
    apb_read(REG_LOADS + 8'(4 * i), value, err);
    if (err)
      mismatch($sformatf("apb_pslverr_o read counter %0d", i), 0, 1);
  endtask

  // Errors of several fwd ports, and of the drain, at one edge. Four stores
  // with errors stay in the SQ, and in each round loads on the ports listed
  // read them while every fwd port is held, so that their results leave at
  // one edge. The last round opens the drain for that edge alone, with the
  // oldest store waiting on it. The log must keep the drain's error, else
  // that of the lowest port, and each round's choice differs from the log
  // before it and from what any other order would keep.
  localparam int EDGE_ROUNDS = 4;

  task automatic error_edge_case();
    int          st [4];
    logic [1:0]  kinds [4];
    int          source [EDGE_ROUNDS][3];
    int          t;
    int          counted [3];
    int          grown [3];
    logic [31:0] base [3];
    logic [31:0] rdata;

    kinds = '{2'b10, 2'b01, 2'b10, 2'b01};
    source = '{'{-1, 1, 2}, '{3, 2, 1}, '{2, -1, 3}, '{1, 3, 2}};

    // FORWARDS, CORRECTED and UNCORRECT before the phase
    counted = '{1, 6, 7};
    grown = '{0, 0, 0};
    quiesce(1000);
    for (int c = 0; c < 3; c++)
      read_counter(counted[c], base[c]);

    // Stores with errors, held in the SQ
    k_hold_stores = 1;
    for (int k = 0; k < 4; k++) begin
      inject(kinds[k]);
      st[k] = add_store(fresh_addr(), 8'hFF, {rnd(), rnd()}, k % 2);
      for (t = 0; t < 200 && !ops[st[k]].data_acc; t++)
        step(1);
      if (!ops[st[k]].data_acc || arm_pending)
        scenario_fail($sformatf("errors at one edge: store %0d took no error", k));
    end

    for (int r = 0; r < EDGE_ROUNDS; r++) begin
      int ld [3];
      int first;
      int winner;
      int transfer;
      int d0;
      bit drain;

      drain = (r == EDGE_ROUNDS - 1);
      winner = drain ? 0 : -1;
      first = nops;
      for (int p = 0; p < 3; p++) begin
        ld[p] = -1;
        if (source[r][p] >= 0) begin
          ld[p] = add_load(ops[st[source[r][p]]].addr, 8'hFF, p);
          ops[ld[p]].hold = 1;
          if (winner < 0)
            winner = source[r][p];
          grown[0]++;
          grown[kinds[source[r][p]][1] ? 2 : 1]++;
        end
      end
      wait_ids(first, nops - 1, 60);

      // Results and the drain wait until all are there
      k_force_fwd_ready = 0;
      if (drain) begin
        k_force_drn_ready = 0;
        k_hold_stores = 0;
      end
      for (int p = 0; p < 3; p++)
        if (ld[p] >= 0)
          ops[ld[p]].hold = 0;
      for (t = 0; t < 60; t++) begin
        bit all;
        all = !drain || (drn_valid && ops[st[0]].retired);
        for (int p = 0; p < 3; p++)
          if (ld[p] >= 0 && !(fwd_valid[p] && ops[ld[p]].inflight))
            all = 0;
        if (all)
          break;
        step(1);
      end
      step(2);

      // One edge for every result and the drain
      transfer = cyc;
      d0 = drains_seen;
      k_force_fwd_ready = 1;
      if (drain)
        k_drn_open_at = cyc;
      step(1);
      k_force_fwd_ready = -1;
      k_drn_open_at = -1;
      for (int p = 0; p < 3; p++)
        if (ld[p] >= 0 && (!ops[ld[p]].done || ops[ld[p]].done_edge != transfer))
          scenario_fail($sformatf("errors at one edge, round %0d: fwd%0d result not at edge %0d", r, p, transfer));
      if (drain && drains_seen != d0 + 1)
        scenario_fail($sformatf("errors at one edge, round %0d: no drain at edge %0d", r, transfer));

      // The log, with the drain still held
      step(4);
      read_errlog(rdata);
      if (!rdata[31] || rdata[30] != kinds[winner][1] || rdata[7:0] != ops[st[winner]].id)
        scenario_fail($sformatf("errors at one edge, round %0d: ERRLOG %h, expected store %h", r, rdata,
                                ops[st[winner]].id));
    end

    // The other three stores drain. With the drain of the last round,
    // st[1] and st[3] add two corrected reads and st[0] and st[2] two
    // uncorrectable ones.
    k_force_drn_ready = -1;
    grown[1] += 2;
    grown[2] += 2;
    quiesce(1000);
    check_registers();
    for (int c = 0; c < 3; c++) begin
      logic [31:0] value;
      read_counter(counted[c], value);
      if (value != base[c] + 32'(grown[c]))
        mismatch($sformatf("errors at one edge: counter at %h", REG_LOADS + 8'(4 * counted[c])),
                 base[c] + 32'(grown[c]), value);
    end
  endtask

  task automatic test_errors();
    logic [63:0] data;
    defaults();

    // Traffic, then every counter
    k_gen = 1;
    k_fwd_ready_pct = 90;
    k_drn_ready_pct = 85;
    k_flush_ready_pct = 80;
    k_addr_span = 10;
    step(300);
    check_counters_live();
    step(200);
    check_counters_live();
    quiesce(3000);
    check_registers();

    // Single, double, and both bits written
    error_case(2'b01, 3, "single-bit error");
    error_case(2'b10, 1, "double-bit error");
    error_case(2'b11, 0, "both bits written");

    // A second write straight after the first replaces the armed error
    apb_write(REG_INJECT, 32'h2);
    error_case(2'b01, 2, "double-bit error replaced");

    // Store data on both ports in one cycle: port 0 takes the error
    begin
      int s0;
      int s1;
      int l0;
      int l1;
      int first;
      int t0;
      inject(2'b01);
      first = nops;
      s0 = add_store(fresh_addr(), 8'hFF, {rnd(), rnd()}, 0);
      s1 = add_store(fresh_addr(), 8'hFF, {rnd(), rnd()}, 1);
      ops[s0].data_hold = 1;
      ops[s1].data_hold = 1;
      l0 = add_load(ops[s0].addr, 8'hFF, 0);
      l1 = add_load(ops[s1].addr, 8'hFF, 1);
      ops[l0].hold = 1;
      ops[l1].hold = 1;
      k_hold_stores = 1;
      wait_ids(first, nops - 1, 60);
      for (int t = 0; t < 60 && !(ops[s0].addr_acc && ops[s1].addr_acc); t++)
        step(1);
      t0 = cyc + 2;
      ops[s0].data_at = t0;
      ops[s1].data_at = t0;
      ops[s0].data_hold = 0;
      ops[s1].data_hold = 0;
      ops[l0].addr_at = t0 + 3;
      ops[l1].addr_at = t0 + 3;
      ops[l0].hold = 0;
      ops[l1].hold = 0;
      step(16);
      k_hold_stores = 0;
      wait_settled(first, nops - 1, 300);
      if (ops[s0].data_edge != ops[s1].data_edge || !ops[l0].result[74] || ops[l1].result[74])
        scenario_fail("error injection does not take port 0 first");
    end

    // The error log names the store of the port that found the error
    error_log_port_case(1);
    error_log_port_case(2);

    // Several errors at one edge
    error_edge_case();

    // One write arms one error
    begin
      int s0;
      int s1;
      int first;
      inject(2'b01);
      first = nops;
      s0 = add_store(fresh_addr(), 8'hFF, {rnd(), rnd()}, 0);
      s1 = add_store(fresh_addr(), 8'hFF, {rnd(), rnd()}, 0);
      ops[s1].data_delay = 5;
      wait_settled(first, nops - 1, 300);
    end

    quiesce(1000);
    check_registers();
  endtask

  // ==========================================================================
  // Run reset_core: core reset alone in mid-traffic
  // ==========================================================================

  int up_cycle;

  task automatic test_reset_core();
    int          pre [5];
    logic [31:0] rdata;
    bit          err;

    defaults();
    k_gen = 1;
    k_fwd_ready_pct = 90;
    k_drn_ready_pct = 85;
    k_flush_ready_pct = 80;
    k_addr_span = 10;
    step(500);

    // A double-bit error stands in the log as the reset falls
    quiesce(3000);
    error_case(2'b10, 1, "double-bit error before the core reset");
    read_errlog(rdata);
    if (rdata[31:30] != 2'b11)
      scenario_fail("no double-bit error in the log before the core reset");
    k_gen = 1;
    step(200);

    // Reset falls between edges while operations are presented
    @(posedge core_clk);
    #(core_period * 0.37);
    reset_garbage = 1;
    k_gen = 0;
    core_rst_n = 0;

    // The APB side keeps answering, with an error for core registers
    apb_expect_error(REG_LOADS, 1);
    apb_expect_error(REG_ERRLOG, 1);
    apb_expect_error(REG_INJECT, 1);
    apb_expect_error(8'h3C, 0);
    step(10);

    @(posedge core_clk);
    #(core_period * 0.61);
    core_rst_n = 1;
    reset_garbage = 0;

    // First operations on every port, with the IDs that restart at zero
    group_begin();
    pre[0] = add_load(fresh_addr(), 8'hFF, 0);
    pre[1] = add_load(fresh_addr(), 8'hFF, 1);
    pre[2] = add_load(fresh_addr(), 8'h0F, 2);
    pre[3] = add_store(fresh_addr(), 8'hFF, {rnd(), rnd()}, 0);
    group_end();
    group_begin();
    pre[4] = add_store(fresh_addr(), 8'hFF, {rnd(), rnd()}, 1);
    group_end();
    for (int k = 0; k < 5; k++) begin
      int i;
      i = pre[k];
      ops[i].presumed = 1;
      ops[i].idknown = 1;
      ops[i].queued = 1;
      ops[i].addr_delay = 0;
      ops[i].data_delay = 0;
      ops[i].ready_at = 0;
      ops[i].id = (k < 3) ? 8'(k) : 8'(k - 3);
      ops[i].bnd = (k < 3) ? 8'd0 : 8'(k - 2);
      if (ops[i].store)
        enqueue(Q_STORE, i);
      else
        enqueue(Q_LOAD, i);
    end
    for (int t = 0; t < 20 && !core_up; t++)
      step(1);

    // APB in its first cycle after the core reset ends
    apb_read(REG_LOADS, rdata, err);
    if (!err && rdata > exp_counters[31:0])
      mismatch("LOADS just after core reset", exp_counters[31:0], rdata);

    wait_settled(pre[0], pre[4], 200);
    for (int k = 0; k < 5; k++)
      if (ops[pre[k]].first_acc != up_cycle && ops[pre[k]].addr_edge != up_cycle)
        scenario_fail($sformatf("operation %0d not accepted in the first cycle after reset", k));
    if (ops[pre[3]].data_edge != up_cycle + 1 || ops[pre[4]].data_edge != up_cycle + 1
        || ops[pre[0]].disp_cycle != up_cycle + 1)
      scenario_fail("store data and dispatch not in the second cycle after reset");

    k_gen = 1;
    step(200);
    check_counters_live();
    step(200);
    quiesce(3000);
    check_registers();

    // APB accesses in flight as the core reset falls, -25 to 30 ns apart
    for (int k = 0; k < 46; k++)
      apb_meets_core_reset(k % 2, 2.5 * (k / 2) - 25.0);
    k_gen = 1;
    step(100);
    quiesce(2000);
    check_registers();
  endtask

  // A counter read or an INJECT write meets the start of a core reset in
  // mid-traffic, the reset falling the given time after the access begins
  // (before it when negative). Inside the synchronizer's window the access
  // may see either state, so it must end with an error and data zero, or
  // with a count no larger than the one as the reset fell.
  logic [31:0] count_at_reset;

  task automatic drop_core_reset();
    k_gen = 0;
    count_at_reset = exp_counters[31:0];
    core_rst_n = 0;
  endtask

  task automatic apb_meets_core_reset(input bit write, input real offset);
    logic [31:0] rdata;
    bit          err;
    bit          lost;
    k_gen = 1;
    step(60);
    if (offset < 0) begin
      int cycles;
      cycles = int'($ceil(-offset / 10.0));
      @(negedge apb_clk);
      #(10.0 * cycles + offset);
      drop_core_reset();
      repeat (cycles - 1) @(negedge apb_clk);
      apb_access(write, write ? REG_INJECT : REG_LOADS, 0, rdata, err, lost);
    end else begin
      fork
        apb_access(write, write ? REG_INJECT : REG_LOADS, 0, rdata, err, lost);
        begin
          @(posedge apb_psel);
          #(offset);
          drop_core_reset();
        end
      join
    end
    if (lost)
      scenario_fail($sformatf("APB access %0.1f ns from the core reset lost", offset));
    else if (err && rdata != 0)
      mismatch($sformatf("apb_prdata_o with an error %0.1f ns from the core reset", offset), 0, rdata);
    else if (!err && !write && rdata > count_at_reset)
      mismatch($sformatf("LOADS read %0.1f ns from the core reset", offset), count_at_reset, rdata);
    step(10);
    @(posedge core_clk);
    #(core_period * 0.43);
    core_rst_n = 1;
    for (int t = 0; t < 20 && !core_up; t++)
      step(1);
    step(40);
    apb_read(REG_INJECT, rdata, err);
    if (err || rdata != {30'b0, exp_inject})
      mismatch("INJECT after an access that met a core reset", exp_inject, {err, rdata});
  endtask

  // ==========================================================================
  // Run reset_apb: APB reset alone in mid-traffic
  // ==========================================================================

  // Responses fall with the APB reset pin and stay low while it is low
  always @(negedge apb_rst_n) begin
    #0.001;
    if (!apb_rst_n && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      mismatch("apb_pready_o and apb_pslverr_o as apb_rst_ni falls", 0, {apb_pready, apb_pslverr});
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      mismatch($sformatf("apb_pready_o and apb_pslverr_o in APB reset at %0.3f ns", $realtime), 0,
               {apb_pready, apb_pslverr});
  end

  // An access whose response is registered meets the APB reset 3.1 ns before
  // the closing edge of its first access-phase cycle. The master is outside
  // that reset and keeps the access up while the pin is low, then withdraws
  // it before the release. The same access then completes normally.
  task automatic apb_reset_in_access(input bit write, input logic [7:0] addr);
    string       name;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          err;
    bit          lost;
    int          edges;

    if (write)
      name = $sformatf("APB reset in the access phase of a write of %h", addr);
    else
      name = $sformatf("APB reset in the access phase of a read of %h", addr);
    wdata = rnd();

    // Setup phase
    @(posedge apb_clk);
    #0.5;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;

    // Access phase
    @(posedge apb_clk);
    #0.5;
    apb_penable = 1;
    #6.3;
    if (!apb_pready)
      scenario_fail($sformatf("%s: apb_pready_o low before the reset, case not reached", name));
    #0.1;
    apb_rst_n = 0;

    // Four APB edges with the access held
    edges = 0;
    repeat (4) begin
      @(posedge apb_clk);
      if (apb_pready)
        edges++;
    end
    if (edges != 0)
      mismatch($sformatf("%s: edges at which it completed", name), 0, edges);
    #0.5;
    apb_psel = 0;
    apb_penable = 0;
    #1.8;
    apb_rst_n = 1;

    // First access after the reset
    apb_access(write, addr, wdata, rdata, err, lost);
    if (lost)
      scenario_fail($sformatf("%s: first access after the reset lost", name));
    else if (addr == REG_INJECT && (err || rdata != 0))
      mismatch($sformatf("%s: INJECT after the reset", name), 0, {err, rdata});
    else if (addr != REG_INJECT && !err)
      mismatch($sformatf("%s: apb_pslverr_o of the access after the reset", name), 1, 0);
  endtask

  // An INJECT write whose response stands ready in its second access-phase
  // cycle when the APB reset falls the given time into that cycle. The
  // master is reset too and drops the access as the pin falls. The write
  // must arm nothing, so the next store data, forwarded to three loads and
  // drained, carries no error.
  task automatic inject_write_cut(input logic [1:0] value, input real fall, input int port);
    string       name;
    logic [31:0] rdata;
    bit          err;

    name = $sformatf("INJECT write of %0d cut %0.1f ns into its response cycle", value, fall);
    k_std_block = 1;

    // Setup phase
    @(posedge apb_clk);
    #0.5;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = REG_INJECT;
    apb_pwdata = (rnd() & 32'hFFFF_FFFC) | 32'(value);

    // First access-phase cycle, then the response cycle
    @(posedge apb_clk);
    #0.5;
    apb_penable = 1;
    @(posedge apb_clk);
    if (apb_pready)
      scenario_fail($sformatf("%s: write completed in its first access-phase cycle, case not reached", name));
    #0.5;
    if (!apb_pready)
      scenario_fail($sformatf("%s: no response in the second access-phase cycle, case not reached", name));
    #(fall - 0.5);
    apb_rst_n = 0;
    apb_psel = 0;
    apb_penable = 0;
    repeat (3) @(posedge apb_clk);
    #2.3;
    apb_rst_n = 1;

    apb_read(REG_INJECT, rdata, err);
    if (err || rdata != 0)
      mismatch($sformatf("%s: INJECT after the reset", name), 0, {err, rdata});
    std_block_until = cyc + 40;
    k_std_block = 0;
    forward_next_store(port, 1, name);
  endtask

  // The next store data, forwarded to a load on each port and drained with
  // the core otherwise idle. When clean, no result may report an error.
  task automatic forward_next_store(input int port, input bit clean, input string name);
    logic [43:0] addr;
    logic [7:0]  masks [3];
    int          s;
    int          ld [3];
    int          first;
    int          t;

    masks = '{8'hFF, 8'h0F, 8'hF0};
    addr = fresh_addr();
    first = nops;
    s = add_store(addr, 8'hFF, {rnd(), rnd()}, port);
    for (int p = 0; p < 3; p++) begin
      ld[p] = add_load(addr, masks[p], p);
      ops[ld[p]].hold = 1;
    end
    wait_ids(first, nops - 1, 100);
    for (t = 0; t < 200 && !ops[s].data_acc; t++)
      step(1);
    for (int p = 0; p < 3; p++) begin
      ops[ld[p]].addr_at = cyc + 1;
      ops[ld[p]].hold = 0;
    end
    wait_settled(first, nops - 1, 400);
    for (int p = 0; p < 3; p++)
      if (ops[ld[p]].result[71:64] != masks[p] || ops[ld[p]].result[73:72] != 0
          || (clean && ops[ld[p]].result[75:74] != 0))
        scenario_fail($sformatf("%s: load on ld%0d returned status %h and forwarded %h", name, p,
                                ops[ld[p]].result[75:72], ops[ld[p]].result[71:64]));
    quiesce(500);
  endtask

  task automatic test_reset_apb();
    logic [31:0] rdata;
    bit          err;
    bit          lost;

    defaults();

    // Accesses with their response registered, cut with the core idle. The
    // INJECT read finds a value written and used before.
    apb_write(REG_INJECT, 32'h1);
    forward_next_store(0, 0, "single-bit error before the cut INJECT read");
    apb_read(REG_INJECT, rdata, err);
    if (err || rdata != 1)
      mismatch("INJECT before the cut read", 1, {err, rdata});
    apb_reset_in_access(0, REG_INJECT);
    apb_reset_in_access(0, 8'h04);
    apb_reset_in_access(1, 8'h04);
    apb_reset_in_access(1, REG_LOADS);

    // INJECT writes cut with their response ready
    inject_write_cut(2'd2, 1.0, 0);
    inject_write_cut(2'd2, 3.0, 1);
    inject_write_cut(2'd2, 5.0, 0);
    inject_write_cut(2'd2, 7.0, 1);
    inject_write_cut(2'd2, 9.0, 0);
    inject_write_cut(2'd1, 2.0, 1);
    inject_write_cut(2'd1, 6.0, 0);
    inject_write_cut(2'd1, 8.5, 1);
    check_registers();

    // APB reset in traffic
    k_gen = 1;
    k_fwd_ready_pct = 90;
    k_drn_ready_pct = 85;
    k_flush_ready_pct = 80;
    k_addr_span = 10;
    step(200);
    apb_write(REG_INJECT, 32'h1);
    for (int t = 0; t < 600 && arm_pending; t++)
      step(1);
    if (arm_pending)
      scenario_fail("armed error never used");
    step(100);

    // A counter read that the reset cuts off
    fork
      apb_access(0, REG_LOADS, 0, rdata, err, lost);
      begin
        wait (apb_penable);
        @(posedge apb_clk);
        #3.7;
        apb_rst_n = 0;
      end
    join
    if (!lost)
      scenario_fail("APB read completed before the APB reset");
    repeat (4) @(posedge apb_clk);
    #2.3;
    apb_rst_n = 1;
    $display("APB reset released at %0.1f ns", $realtime);

    // First access after the reset: INJECT is back to zero
    apb_read(REG_INJECT, rdata, err);
    if (err || rdata != 0)
      mismatch("INJECT after APB reset", 0, {err, rdata});
    check_counters_live();
    apb_write(REG_INJECT, 32'h2);
    for (int t = 0; t < 600 && arm_pending; t++)
      step(1);
    step(300);
    quiesce(3000);
    check_registers();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    core_period = 1.176;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    bad_case = "";
    bad_done = 0;
    void'($value$plusargs("bad=%s", bad_case));
    rng = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (rng == 0)
      rng = 1;
    // Complementary pairs, so every upper address bit is set in half of them
    for (int k = 0; k < 4; k++) begin
      high_base[k] = 20'(rnd()) | 20'h00010;
      high_base[k] = (high_base[k] == 20'hFFFFF) ? 20'h5A5A5 : high_base[k];
      high_base[k + 4] = ~high_base[k];
    end

    core_clk = 0;
    apb_clk = 0;
    core_rst_n = 0;
    apb_rst_n = 0;
    cyc = 1;
    mismatches = 0;
    nops = 0;
    grp_next = 0;
    slot_next = 0;
    rr_load = 0;
    rr_store = 0;
    fresh_next = 0;
    store_count = 0;
    workload_loads_only = 0;
    latency_max = 0;
    loads_accepted = 0;
    stores_accepted = 0;
    data_accepted = 0;
    drains_seen = 0;
    replays_seen = 0;
    flushes_seen = 0;
    sta_refusals = 0;
    window_full_load = 0;
    window_full_store = 0;
    window_was_full_load = 0;
    window_was_full_store = 0;
    discarded_groups = 0;
    reset_edges = 0;
    hold_wait = 0;
    drn_waiting = 0;
    drn_last = 0;
    syndrome_single = 0;
    syndrome_double = 0;
    syndrome_single_known = 0;
    syndrome_double_known = 0;
    last_flush = 0;
    up_cycle = 0;
    reset_garbage = 0;
    ret_load_next = 0;
    ret_store_next = 0;
    for (int p = 0; p < 3; p++)
      fwd_stall_edge[p] = 0;
    for (int i = 0; i < 64; i++) begin
      store_ring_addr[i] = 0;
      store_ring_mask[i] = 0;
    end
    for (int i = 0; i < 16; i++)
      counter_history[i] = 0;
    defaults();
    reset_bench_state();
    idle_drivers();
    ld_payload = 0;
    sta_payload = 0;
    std_payload = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;

    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        // APB clock, not a multiple of the core clock, with an odd phase
        #3.331;
        forever begin
          apb_clk = 1;
          #5.0;
          apb_clk = 0;
          #5.0;
        end
      end
      begin
        #(core_period * 30000.0);
        $display("BENCH FAIL %s: watchdog after 30000 cycles", test_name);
        $finish;
      end
    join_none

    #(core_period * 6.3);
    core_rst_n = 1;
    #17.9;
    apb_rst_n = 1;
    for (int t = 0; t < 20 && !core_up; t++)
      step(1);
    if (!core_up)
      scenario_fail("ready outputs never rose after reset");
    step(2);

    case (test_name)
      "workload":   test_workload();
      "random":     test_random(seed >= 2);
      "pools":      test_pools();
      "wrap":       test_wrap();
      "race":       test_race();
      "overlap":    test_overlap();
      "drain":      test_drain();
      "flush":      test_flush();
      "errors":     test_errors();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    if (latency_max > 6)
      scenario_fail($sformatf("forward latency %0d cycles", latency_max));
    end_run();
  end

endmodule
