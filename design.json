{
  "top": "eulytite_dpp",
  "files": [
    "rtl/dpp_pkg.sv",
    "rtl/dpp_sync.sv",
    "rtl/dpp_clock_gate.sv",
    "rtl/dpp_sram_512x32.sv",
    "rtl/dpp_sram_256x32.sv",
    "rtl/dpp_front_end_baseline.sv",
    "rtl/dpp_front_end_tracker.sv",
    "rtl/dpp_front_end.sv",
    "rtl/dpp_scheduler.sv",
    "rtl/dpp_energy_lane.sv",
    "rtl/dpp_energy.sv",
    "rtl/dpp_noise_tracker.sv",
    "rtl/dpp_solver_multiplier.sv",
    "rtl/dpp_solver_reciprocal.sv",
    "rtl/dpp_solver.sv",
    "rtl/dpp_event_out.sv",
    "rtl/dpp_cfg_port.sv",
    "rtl/dpp_regfile.sv",
    "rtl/dpp_mem_arbiter.sv",
    "rtl/eulytite_dpp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "cfg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eulytite_dpp_tb",
    "files": [
      "tb/eulytite_dpp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=classes,flags",
      "+test=ready",
      "+test=holdoff",
      "+test=clk_reset",
      "+test=cfg_reset",
      "+test=abandon",
      "+test=registers",
      "+test=noise",
      "+test=solver",
      "+test=baseline",
      "+test=handload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpp_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/eulytite_dpp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_solve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
