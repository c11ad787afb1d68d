{
  "top": "spmspv_engine",
  "files": [
    "build/eco/source/rtl/spmspv_pkg.sv",
    "build/eco/source/rtl/core_pll.sv",
    "build/eco/source/rtl/spmspv_sync.sv",
    "build/eco/source/rtl/spmspv_apb_regs.sv",
    "build/eco/source/rtl/spmspv_clock_gate.sv",
    "build/eco/source/rtl/spmspv_core_control.sv",
    "build/eco/source/rtl/spmspv_load_demux.sv",
    "build/eco/source/rtl/spmspv_merge_node.sv",
    "build/eco/source/rtl/spmspv_merge.sv",
    "build/eco/source/rtl/spmspv_pll_control.sv",
    "build/eco/source/rtl/spmspv_reset_sync.sv",
    "build/eco/source/rtl/spmspv_acc_ram.sv",
    "build/eco/source/rtl/spmspv_fp32_add.sv",
    "build/eco/source/rtl/spmspv_acc_bank.sv",
    "build/eco/source/rtl/spmspv_accumulate.sv",
    "build/eco/source/rtl/spmspv_crossbar.sv",
    "build/eco/source/rtl/spmspv_shift_queue.sv",
    "build/eco/source/rtl/spmspv_fetch.sv",
    "build/eco/source/rtl/spmspv_lane.sv",
    "build/eco/source/rtl/spmspv_nz_ram.sv",
    "build/eco/source/rtl/spmspv_ptr_ram.sv",
    "build/eco/source/rtl/spmspv_tile_load.sv",
    "build/eco/source/rtl/spmspv_tile.sv",
    "build/eco/source/rtl/spmspv_vector_broadcast.sv",
    "build/eco/source/rtl/spmspv_engine.sv"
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
      "build/eco/source/models/*.sv",
      "build/eco/source/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=basic,exception_first",
      "+test=swap_mid_packet",
      "+test=swap_uneven",
      "+test=core_reset,exception_core_reset",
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
  "model": "build/eco/source/model/spmspv_model.py",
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
