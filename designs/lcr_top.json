{
  "top": "lcr_top",
  "files": [
    "rtl/lcr_pkg.sv",
    "rtl/lcr_clock_gate.sv",
    "rtl/lcr_sync.sv",
    "rtl/lcr_reset_sync.sv",
    "rtl/lcr_reset_ctrl.sv",
    "rtl/lcr_ring_station.sv",
    "rtl/lcr_slice_regs.sv",
    "rtl/lcr_pool_bank.sv",
    "rtl/lcr_queue_bank.sv",
    "rtl/lcr_intake.sv",
    "rtl/lcr_prefix.sv",
    "rtl/lcr_crossbar.sv",
    "rtl/lcr_retire.sv",
    "rtl/lcr_refill_merge.sv",
    "rtl/lcr_pool.sv",
    "rtl/lcr_queue.sv",
    "rtl/lcr_slice.sv",
    "rtl/lcr_skid_buffer.sv",
    "rtl/lcr_spine.sv",
    "rtl/lcr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
    "top": "lcr_top_tb",
    "files": [
      "model/lcr_model.sv",
      "tb/lcr_bench_pkg.sv",
      "tb/lcr_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=starve +seed=2",
      "+test=partial +seed=3",
      "+test=backpressure +seed=4",
      "+test=refill_off +seed=5",
      "+test=ring +seed=6",
      "+test=reset_traffic +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_sweep_main +seed=8",
      "+test=reset_sweep_ring +seed=9",
      "+test=reset_sweep_both +seed=10",
      "+test=xcheck +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lcr_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "lcr_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lcr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ray_steps_per_cycle",
    "claimed": 64.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
