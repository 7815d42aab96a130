{
  "top": "beq",
  "files": [
    "rtl/beq.v",
    "rtl/beq_backsub.v",
    "rtl/beq_booth_mac.v",
    "rtl/beq_buffer.v",
    "rtl/beq_buffer_bank.v",
    "rtl/beq_buffer_channel.v",
    "rtl/beq_clock_gate.v",
    "rtl/beq_complex_mult.v",
    "rtl/beq_csr_front.v",
    "rtl/beq_csr_regs.v",
    "rtl/beq_eq_filter.v",
    "rtl/beq_eq_output.v",
    "rtl/beq_eq_samples.v",
    "rtl/beq_eq_taps.v",
    "rtl/beq_equalizer.v",
    "rtl/beq_factor_rf.v",
    "rtl/beq_ingest.v",
    "rtl/beq_lms.v",
    "rtl/beq_qr_array.v",
    "rtl/beq_qr_schedule.v",
    "rtl/beq_reciprocal.v",
    "rtl/beq_reset_sync.v",
    "rtl/beq_rotator.v",
    "rtl/beq_rotator_shift.v",
    "rtl/beq_scheduler.v",
    "rtl/beq_slicer.v",
    "rtl/beq_solver.v",
    "rtl/beq_sram.v",
    "rtl/beq_store.v",
    "rtl/beq_sync.v",
    "rtl/beq_throughbus.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.35,
      "target_ns": 7.35
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "beq_tb",
    "files": [
      "tb/beq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=backlog",
      "+test=fallback",
      "+test=errors",
      "+test=csr",
      "+test=reset_clk",
      "+test=reset_reg",
      "+test=pause",
      "+test=oddcut"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/beq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/beq_func.sdc"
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
