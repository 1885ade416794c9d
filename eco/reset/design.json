{
  "top": "kerria_icu",
  "files": [
    "build/reset/source/rtl/icu_pkg.sv",
    "build/reset/source/rtl/icu_sram_256x64.sv",
    "build/reset/source/rtl/icu_clock_gate.sv",
    "build/reset/source/rtl/icu_reset_sync.sv",
    "build/reset/source/rtl/icu_input_stage.sv",
    "build/reset/source/rtl/icu_window_lookup.sv",
    "build/reset/source/rtl/icu_match_cell.sv",
    "build/reset/source/rtl/icu_select_top2.sv",
    "build/reset/source/rtl/icu_arbiter.sv",
    "build/reset/source/rtl/icu_pt_lookup.sv",
    "build/reset/source/rtl/icu_output_stage.sv",
    "build/reset/source/rtl/icu_axi_slave.sv",
    "build/reset/source/rtl/icu_regs.sv",
    "build/reset/source/rtl/icu_table_loader.sv",
    "build/reset/source/rtl/icu_control.sv",
    "build/reset/source/rtl/kerria_icu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.98,
      "target_ns": 0.98
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 1.96,
      "target_ns": 1.96
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kerria_icu_tb",
    "files": [
      "build/reset/source/tb/icu_model_pkg.sv",
      "build/reset/source/tb/kerria_icu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=r1_stale +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_axi +seed=4",
      "+test=table_rmw +seed=5",
      "+test=rw_collide +seed=6",
      "+test=beyond_lane +seed=7",
      "+test=load_mode +seed=8",
      "+test=counters +seed=9",
      "+test=axi_errors +seed=10",
      "+test=arbitration +seed=11",
      "+test=match_edges +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/icu_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kerria_icu_reset.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frames_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Simulation of the CSC Track Finder (CSC Sector Processor Review, July 1999)",
      "Status of the CSC Track-Finder"
    ]
  }
}
