# Follower engine partition with ECO 1 (dead layers), 150 MHz grade, tested in place as u_engine0 by the top's bench
include = "signoff/engine150_eco1.limits.toml"
design = "designs/engine150_eco1.json"

# hit map banks
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]
vars = { CORE_GRADE = "150" }

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

# Release 1.1's routed engine, which the ECO edits in place
[frozen]
start = "build/grade150/flow/engine/results/ihp-sg13g2/engine/base/6_final.def"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = [
  "u_step_pipeline.u_stage8.q[50]$_DFF_P_",
  "u_step_pipeline.u_stage10.q[50]$_DFF_P_",
  "u_step_pipeline.u_stage12.q[85]$_DFF_P_",
  "u_step_pipeline.u_stage14.q[65]$_DFF_P_",
  "_21326_",
  "_21329_",
  "_21330_",
  "_36729_",
  "_36730_",
  "_36731_",
  "_36732_",
]
reason = "the four dead-flag registers join their stages' gated clocks; the listed gates lay between the stage 14 hit register and the miss count, prune and finish registers, and no longer drive anything once their copies read hit or dead (flow/scripts/eco1_dead_layers.tcl)"

# Layout results
[files]
synth = "build/grade150/eco1/synth/engine/engine.v"
def = "build/grade150/flow/engine/results/ihp-sg13g2/engine/eco1/6_final.def"
gds = "build/grade150/flow/engine/results/ihp-sg13g2/engine/eco1/6_final.gds"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers are swapped in after the floorplan and stitched after global placement"

# Port budgets: the top's wires take 3.4 ns of the period, the engine 3.0 ns
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Reset
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "while test_mode is 1 the pin's reset passes straight through, so that shifting cannot reset the registers"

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

# ECO targets, derived in the specification (section ECO 1: dead layers)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 27

[[goal]]
figure = "nets_rerouted"
max = 100
