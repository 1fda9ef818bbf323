{
  "top": "esch_slice",
  "files": [
    "rtl/common/esch_pkg.sv",
    "rtl/common/esch_clock_gate.sv",
    "rtl/common/esch_ram_leaf.sv",
    "rtl/common/esch_ram_param.sv",
    "rtl/common/esch_ram_pause.sv",
    "rtl/common/esch_ram_state.sv",
    "rtl/common/esch_reset_sync.sv",
    "rtl/common/esch_sync.sv",
    "rtl/slice/esch_command_buffer.sv",
    "rtl/slice/esch_config.sv",
    "rtl/slice/esch_decision.sv",
    "rtl/slice/esch_holder_update.sv",
    "rtl/slice/esch_ingress.sv",
    "rtl/slice/esch_init_sweep.sv",
    "rtl/slice/esch_param_tables.sv",
    "rtl/slice/esch_prefetch.sv",
    "rtl/slice/esch_refill.sv",
    "rtl/slice/esch_restamp.sv",
    "rtl/slice/esch_search_pending.sv",
    "rtl/slice/esch_search_queue.sv",
    "rtl/slice/esch_slice.sv",
    "rtl/slice/esch_slice_search.sv",
    "rtl/slice/esch_state_banks.sv",
    "rtl/slice/esch_writeback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "esch_tb",
    "files": [
      "rtl/top/esch.sv",
      "rtl/top/esch_config_engine.sv",
      "rtl/top/esch_fanout.sv",
      "rtl/top/esch_pass_through.sv",
      "rtl/top/esch_pause_bank.sv",
      "rtl/top/esch_pause_tracker.sv",
      "rtl/top/esch_time_base.sv",
      "model/esch_model_pkg.sv",
      "tb/esch_tb.sv"
    ],
    "instance": "dut.u_slice0",
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_busy",
      "+test=one_frame",
      "+test=one_bank",
      "+test=long_frames",
      "+test=search_race",
      "+test=pause",
      "+test=shaping",
      "+test=answers",
      "+test=config",
      "+test=core_reset",
      "+test=token_wakeup"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/esch_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/revb/esch_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decisions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
