{
  "top": "nectarine_cwb",
  "files": [
    "rtl/cwb_sync.v",
    "rtl/cwb_reset_sync.v",
    "rtl/cwb_icg.v",
    "rtl/cwb_tag_ram.v",
    "rtl/cwb_data_ram.v",
    "rtl/cwb_ingress.v",
    "rtl/cwb_released_table.v",
    "rtl/cwb_tag_pipe.v",
    "rtl/cwb_tracker.v",
    "rtl/cwb_index_fifo.v",
    "rtl/cwb_merge_queue.v",
    "rtl/cwb_merge.v",
    "rtl/cwb_snoop.v",
    "rtl/cwb_link.v",
    "rtl/cwb_ring.v",
    "rtl/cwb_regs.v",
    "rtl/nectarine_cwb.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cwb_tb",
    "files": [
      "models/fakeregfile_128x64.v",
      "models/fakeram_256x128.v",
      "tb/cwb_ref_model.sv",
      "tb/cwb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=spacing +seed=2",
      "+test=snoop +seed=3",
      "+test=reset_core +seed=4 +verilator+rand+reset+2",
      "+test=reset_ring +seed=5",
      "+test=reset_both +seed=6 +verilator+rand+reset+2",
      "+test=directed +seed=7",
      "+test=random +seed=8",
      "+test=random +seed=9 +pressure=50 +snoop_pct=8",
      "+test=random +seed=10 +pressure=0 +snoop_pct=1",
      "+test=ways +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cwb_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "records_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A FIFO buffer with real-time interface (Yakovlev, Kinniment, Xia), section 4"
    ]
  }
}