{
  "top": "esch",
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
    "rtl/slice/esch_writeback.sv",
    "rtl/top/esch.sv",
    "rtl/top/esch_config_engine.sv",
    "rtl/top/esch_fanout.sv",
    "rtl/top/esch_pass_through.sv",
    "rtl/top/esch_pause_bank.sv",
    "rtl/top/esch_pause_tracker.sv",
    "rtl/top/esch_time_base.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "ts_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ts_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "esch_tb",
    "files": [
      "model/esch_model_pkg.sv",
      "tb/esch_tb.sv"
    ],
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
    "esch_slice",
    "fakeram7_2048x39",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/revb/esch.sdc"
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
