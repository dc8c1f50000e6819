{
  "top": "hau_bank",
  "files": [
    "rtl/hau_pkg.sv",
    "build/eco/src/rtl/hau_bank.sv",
    "build/eco/src/rtl/hau_bank_cache.sv",
    "rtl/hau_bank_dispatch.sv",
    "rtl/hau_bank_hit_queue.sv",
    "rtl/hau_bank_lookup.sv",
    "rtl/hau_bank_miss.sv",
    "rtl/hau_bank_ready.sv",
    "rtl/hau_bank_request.sv",
    "rtl/hau_bank_station.sv",
    "rtl/hau_clock_gate.sv",
    "rtl/hau_evaluator.sv",
    "rtl/hau_fp_add.sv",
    "rtl/hau_fp_mul.sv",
    "rtl/hau_lerp_lane.sv",
    "rtl/hau_sram_256x128.sv",
    "rtl/hau_sram_256x34.sv",
    "rtl/hau_sram_64x256.sv",
    "rtl/hau_sram_64x28.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hau_tb",
    "files": [
      "rtl/hau_finish.sv",
      "rtl/hau_finish_delay.sv",
      "rtl/hau_finish_fifo.sv",
      "rtl/hau_finish_park.sv",
      "rtl/hau_finish_pipe.sv",
      "rtl/hau_finish_result.sv",
      "rtl/hau_recip.sv",
      "rtl/hau_reset_sync.sv",
      "rtl/hau_rf_64x64.sv",
      "rtl/hau_top.sv",
      "rtl/hau_top_distributor.sv",
      "rtl/hau_top_fill.sv",
      "rtl/hau_top_intake.sv",
      "rtl/hau_top_request.sv",
      "rtl/hau_top_request_fifo.sv",
      "rtl/hau_top_reset.sv",
      "rtl/hau_top_slots.sv",
      "build/eco/src/tb/hau_tb_pkg.sv",
      "build/eco/src/tb/hau_tb_intake.sv",
      "build/eco/src/tb/hau_tb_l1.sv",
      "build/eco/src/tb/hau_tb_result.sv",
      "build/eco/src/tb/hau_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gathered",
      "+test=misses",
      "+test=config",
      "+test=invalidate",
      "+test=reset",
      "+test=backpressure",
      "+test=taper",
      "+test=special",
      "+test=lanes",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/interface.rst",
  "model": "model/hau_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hau_bank/setup.tcl",
    "sdc": [
      "constraints/hau_bank_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
