{
  "top": "rru",
  "files": [
    "rtl/rru_pkg.sv",
    "rtl/rru_sram_256x128.sv",
    "rtl/rru_sram_256x32.sv",
    "rtl/rru_sram_64x256.sv",
    "rtl/rru_clock_gate.sv",
    "rtl/rru_sync.sv",
    "rtl/rru_reset_sync.sv",
    "rtl/rru_regfile.sv",
    "rtl/rru_sad_lane.sv",
    "rtl/rru_refine_seq.sv",
    "rtl/rru_interp.sv",
    "rtl/rru_intake.sv",
    "rtl/rru_classifier.sv",
    "rtl/rru_scaler.sv",
    "rtl/rru_mb_queue.sv",
    "rtl/rru_fetch.sv",
    "rtl/rru_pix_in.sv",
    "rtl/rru_win_in.sv",
    "rtl/rru_decision.sv",
    "rtl/rru_tables.sv",
    "rtl/rru_ring_node.sv",
    "rtl/rru_frame_count.sv",
    "rtl/rru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "rru_tb",
    "files": [
      "tb/rru_tb_pkg.sv",
      "tb/rru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1 +cases=tests/cases/release12",
      "+test=stalls +seed=2",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets +verilator+rand+reset+2",
      "+test=frames",
      "+test=ring",
      "+test=ties",
      "+test=layouts",
      "+test=errors",
      "+test=counts"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rru_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rru_flow.sdc",
      "constraints/rru_func_1200.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
