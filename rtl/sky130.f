rtl/kft_pkg.sv
rtl/kit/sky130/sram_2port_256x32.sv
rtl/kit/sky130/clock_gate.sv
rtl/kit/sky130/clock_mux.sv
rtl/kit/sky130/synchronizer.sv
rtl/engine/pipeline_register.sv
rtl/engine/split_multiplier.sv
rtl/engine/seed_table.sv
rtl/engine/reciprocal_seed.sv
rtl/engine/nearest_hit.sv
rtl/engine/step_pipeline.sv
rtl/engine/config_store.sv
rtl/engine/hit_map.sv
rtl/engine/context_store.sv
rtl/engine/issue_schedule.sv
rtl/engine/track_builder.sv
rtl/engine/engine.sv
rtl/top/reset_synchronizer.sv
rtl/top/link_fifo.sv
rtl/top/link_receiver.sv
rtl/top/hit_binning.sv
rtl/top/config_stage.sv
rtl/top/map_control.sv
rtl/top/ingest.sv
rtl/top/word_fifo.sv
rtl/top/ram_fifo.sv
rtl/top/seed_path.sv
rtl/top/dispatcher.sv
rtl/top/merge_buffer.sv
rtl/top/merge.sv
rtl/top/track_path.sv
rtl/top/tracker.sv
