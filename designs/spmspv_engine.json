{
  "top": "spmspv_engine",
  "files": [
    "rtl/spmspv_pkg.sv",
    "rtl/core_pll.sv",
    "rtl/spmspv_sync.sv",
    "rtl/spmspv_apb_regs.sv",
    "rtl/spmspv_clock_gate.sv",
    "rtl/spmspv_core_control.sv",
    "rtl/spmspv_load_demux.sv",
    "rtl/spmspv_merge_node.sv",
    "rtl/spmspv_merge.sv",
    "rtl/spmspv_pll_control.sv",
    "rtl/spmspv_reset_sync.sv",
    "rtl/spmspv_port_gate.sv",
    "rtl/spmspv_acc_ram.sv",
    "rtl/spmspv_fp32_add.sv",
    "rtl/spmspv_acc_bank.sv",
    "rtl/spmspv_accumulate.sv",
    "rtl/spmspv_crossbar.sv",
    "rtl/spmspv_shift_queue.sv",
    "rtl/spmspv_fetch.sv",
    "rtl/spmspv_lane.sv",
    "rtl/spmspv_nz_ram.sv",
    "rtl/spmspv_ptr_ram.sv",
    "rtl/spmspv_tile_load.sv",
    "rtl/spmspv_tile.sv",
    "rtl/spmspv_vector_broadcast.sv",
    "rtl/spmspv_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spmspv_engine_tb",
    "files": [
      "models/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=basic,exception_first",
      "+test=swap_mid_packet",
      "+test=swap_uneven",
      "+test=core_reset,exception_core_reset,core_reset_pulse",
      "+test=apb_reset,exception_apb_reset",
      "+test=pll,exception_divider",
      "+test=backpressure,exception_race",
      "+test=hazards,exception_finite",
      "+test=arith,exception_inf,exception_nan",
      "+test=counters,exception_clear",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/spmspv_model.py",
  "macros": [
    "spmspv_tile",
    "core_pll",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spmspv_engine/config.mk",
    "sdc": [
      "constraints/spmspv_engine.sdc"
    ]
  },
  "goal": {
    "figure": "lane_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
