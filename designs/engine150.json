{
  "top": "engine",
  "files": [
    "rtl/kft_pkg.sv",
    "rtl/kit/ihp/sram_2port_256x32.sv",
    "rtl/kit/ihp/clock_gate.sv",
    "rtl/kit/ihp/synchronizer.sv",
    "rtl/engine/pipeline_register.sv",
    "rtl/engine/split_multiplier.sv",
    "rtl/engine/seed_table.sv",
    "rtl/engine/reciprocal_seed.sv",
    "rtl/engine/nearest_hit.sv",
    "rtl/engine/step_pipeline.sv",
    "rtl/engine/config_store.sv",
    "rtl/engine/hit_map.sv",
    "rtl/engine/context_store.sv",
    "rtl/engine/issue_schedule.sv",
    "rtl/engine/track_builder.sv",
    "rtl/engine/engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.667,
      "target_ns": 6.667
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tracker_tb",
    "files": [
      "rtl/kit/ihp/clock_mux.sv",
      "rtl/top/reset_synchronizer.sv",
      "rtl/top/link_fifo.sv",
      "rtl/top/link_receiver.sv",
      "rtl/top/hit_binning.sv",
      "rtl/top/config_stage.sv",
      "rtl/top/map_control.sv",
      "rtl/top/ingest.sv",
      "rtl/top/word_fifo.sv",
      "rtl/top/ram_fifo.sv",
      "rtl/top/seed_path.sv",
      "rtl/top/dispatcher.sv",
      "rtl/top/merge_buffer.sv",
      "rtl/top/merge.sv",
      "rtl/top/track_path.sv",
      "rtl/top/tracker.sv",
      "tb/kft_model_pkg.sv",
      "tb/event_ledger.sv",
      "tb/event_source.sv",
      "tb/tracker_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_engine0",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=config +seed=1",
      "+test=config +seed=2",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=edges",
      "+test=events +seed=1",
      "+test=events +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/kft_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "constraints/engine_func.sdc",
      "constraints/engine_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_candidate_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
