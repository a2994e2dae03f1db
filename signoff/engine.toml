# Follower engine partition, tested in place as u_engine0 by the top's bench
include = "signoff/engine.limits.toml"
design = "designs/engine.json"

# hit map banks
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]
vars = { CORE_GRADE = "137.5" }

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/engine_capture.sdc"]

# Layout results
[files]
synth = "build/synth/engine/engine.v"
def = "build/flow/engine/results/ihp-sg13g2/engine/base/6_final.def"
gds = "build/flow/engine/results/ihp-sg13g2/engine/base/6_final.gds"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers are swapped in after the floorplan and stitched after global placement"

# Port budgets: the top's wires take 4.0 ns of the period, the engine 3.0 ns
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Reset
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift", "capture"]
reason = "while test_mode is 1 the pin's reset passes straight through, so that neither shift nor capture can reset the registers behind it"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset after the top's synchronizer, asserted asynchronously and released by the engine's reset pin register"

# Seed word bit 31
[[allow]]
what = "unread_input"
names = ["seed_data[31]"]
reason = "the dispatcher sends only seed words to an engine, and bit 31 of a seed word is 0 by its format"

# DRC: the main rules, as at a release of a block of over 10,000 cells
[decks]
extra_rules = false

# Release 1.1's step pipeline counts a dead layer as a miss, so every run that
# holds a dead layer fails on it
[[fault]]
name = "release11_pipeline_workload"
patch = "tests/cases/release11_step_pipeline.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "release11_pipeline_latency"
patch = "tests/cases/release11_step_pipeline.patch"
fails = "bench:run/test=latency"

[[fault]]
name = "release11_pipeline_config_1"
patch = "tests/cases/release11_step_pipeline.patch"
fails = "bench:run/test=config,seed=1"

[[fault]]
name = "release11_pipeline_config_2"
patch = "tests/cases/release11_step_pipeline.patch"
fails = "bench:run/test=config,seed=2"

[[fault]]
name = "release11_pipeline_events_1"
patch = "tests/cases/release11_step_pipeline.patch"
fails = "bench:run/test=events,seed=1"

[[fault]]
name = "release11_pipeline_events_2"
patch = "tests/cases/release11_step_pipeline.patch"
fails = "bench:run/test=events,seed=2"

# A track builder that takes a later event's record before the earlier event's end
# marker sends it under that event once the track buffer is full
[[fault]]
name = "early_record_stalls_1"
patch = "tests/cases/early_record.patch"
fails = "bench:run/test=stalls,seed=1"
