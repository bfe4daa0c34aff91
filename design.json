{
  "top": "blencathra_eq",
  "files": [
    "rtl/clk_ctrl.sv",
    "rtl/clock_gate.sv",
    "rtl/complex_product.sv",
    "rtl/csa_tree.sv",
    "rtl/despreader.sv",
    "rtl/eq_lane.sv",
    "rtl/eq_sched.sv",
    "rtl/est_in.sv",
    "rtl/prefix_adder.sv",
    "rtl/reg_port.sv",
    "rtl/regenerator.sv",
    "rtl/reset_sync.sv",
    "rtl/scrambling_step.sv",
    "rtl/slot_timer.sv",
    "rtl/smp_fifo.sv",
    "rtl/smp_in.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sym_out.sv",
    "rtl/sync_2ff.sv",
    "rtl/tap_solver.sv",
    "rtl/tap_solver_adder.sv",
    "rtl/tap_solver_cmul.sv",
    "rtl/tap_solver_csa.sv",
    "rtl/tap_solver_recip.sv",
    "rtl/tap_solver_round.sv",
    "rtl/win_gen.sv",
    "rtl/blencathra_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_smp",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "blencathra_eq_tb",
    "files": [
      "tb/blencathra_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle_active",
      "+test=reset_core",
      "+test=reset_smp",
      "+test=reset_reg",
      "+test=slot_changes",
      "+test=commits_and_late",
      "+test=backpressure",
      "+test=straddled_set",
      "+test=aborted_sets",
      "+test=long_hold"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/__init__.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_chip",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}