{
  "top": "engine",
  "files": [
    "build/eco1/src/rtl/kft_pkg.sv",
    "build/eco1/src/rtl/kit/ihp/sram_2port_256x32.sv",
    "build/eco1/src/rtl/kit/ihp/clock_gate.sv",
    "build/eco1/src/rtl/kit/ihp/synchronizer.sv",
    "build/eco1/src/rtl/engine/pipeline_register.sv",
    "build/eco1/src/rtl/engine/split_multiplier.sv",
    "build/eco1/src/rtl/engine/seed_table.sv",
    "build/eco1/src/rtl/engine/reciprocal_seed.sv",
    "build/eco1/src/rtl/engine/nearest_hit.sv",
    "build/eco1/src/rtl/engine/step_pipeline.sv",
    "build/eco1/src/rtl/engine/config_store.sv",
    "build/eco1/src/rtl/engine/hit_map.sv",
    "build/eco1/src/rtl/engine/context_store.sv",
    "build/eco1/src/rtl/engine/issue_schedule.sv",
    "build/eco1/src/rtl/engine/track_builder.sv",
    "build/eco1/src/rtl/engine/engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.27,
      "target_ns": 7.27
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
      "build/eco1/src/rtl/kit/ihp/clock_mux.sv",
      "build/eco1/src/rtl/top/reset_synchronizer.sv",
      "build/eco1/src/rtl/top/link_fifo.sv",
      "build/eco1/src/rtl/top/link_receiver.sv",
      "build/eco1/src/rtl/top/hit_binning.sv",
      "build/eco1/src/rtl/top/config_stage.sv",
      "build/eco1/src/rtl/top/map_control.sv",
      "build/eco1/src/rtl/top/ingest.sv",
      "build/eco1/src/rtl/top/word_fifo.sv",
      "build/eco1/src/rtl/top/ram_fifo.sv",
      "build/eco1/src/rtl/top/seed_path.sv",
      "build/eco1/src/rtl/top/dispatcher.sv",
      "build/eco1/src/rtl/top/merge_buffer.sv",
      "build/eco1/src/rtl/top/merge.sv",
      "build/eco1/src/rtl/top/track_path.sv",
      "build/eco1/src/rtl/top/tracker.sv",
      "build/eco1/src/tb/kft_model_pkg.sv",
      "build/eco1/src/tb/event_ledger.sv",
      "build/eco1/src/tb/event_source.sv",
      "build/eco1/src/tb/tracker_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
    ],
    "instance": "dut.u_engine0",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=config +seed=1",
      "+test=stalls +seed=1",
      "+test=edges",
      "+test=events +seed=1",
      "+test=workload +dead=00010000",
      "+test=latency +dead=10000000",
      "+test=dead +seed=1",
      "+test=dead +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/tb/kft_model_pkg.sv",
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
