{
  "top": "lsq",
  "files": [
    "rtl/lsq_pkg.sv",
    "rtl/lsq_reset_sync.sv",
    "rtl/lsq_sync.sv",
    "rtl/lsq_clock_gate.sv",
    "rtl/lsq_sram.sv",
    "rtl/lsq_secded_enc.sv",
    "rtl/lsq_secded_dec.sv",
    "rtl/lsq_inputs.sv",
    "rtl/lsq_alloc.sv",
    "rtl/lsq_bind.sv",
    "rtl/lsq_lq.sv",
    "rtl/lsq_sq.sv",
    "rtl/lsq_sdata.sv",
    "rtl/lsq_fwd.sv",
    "rtl/lsq_drain.sv",
    "rtl/lsq_events.sv",
    "rtl/lsq_csr.sv",
    "rtl/lsq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk_i",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "apb_clk_i",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_ni",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_ni",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lsq_tb",
    "files": [
      "tb/lsq_ref.sv",
      "tb/lsq_contract.sv",
      "tb/lsq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=pools",
      "+test=wrap",
      "+test=race",
      "+test=overlap",
      "+test=drain",
      "+test=flush",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_apb"
    ]
  },
  "spec": "doc/lsq.rst",
  "model": "tb/lsq_ref.sv",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lsq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_load_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
