# Track follower top level with ECO 2 (record count in the end word)
include = "signoff/tracker.limits.toml"
design = "designs/tracker_eco2.json"

# hit map banks of the engines, seed buffer and track buffer
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the hardened engine, placed four times
[[macro]]
name = "engine"
lef = "build/flow/engine/views/engine.lef"
gds = "build/flow/engine/results/ihp-sg13g2/engine/base/6_final.gds"
lib = { slow = "build/flow/engine/views/engine_slow.lib", typical = "build/flow/engine/views/engine_typ.lib", fast = "build/flow/engine/views/engine_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tracker_func.sdc"]
vars = { CORE_GRADE = "137.5" }

[[mode]]
name = "shift"
sdc = ["constraints/tracker_shift.sdc"]

# Layout results
[files]
synth = "build/eco2/synth/tracker/tracker.v"
def = "build/flow/tracker/results/ihp-sg13g2/tracker/eco2/6_final.def"
gds = "build/flow/tracker/results/ihp-sg13g2/tracker/eco2/6_final.gds"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers are swapped in after the floorplan and stitched after global placement"

# Test and other ports in func: scan data is timed against clk_core, and the
# scan inputs are held still in operation
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Resets
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_link_n"]
modes = ["shift"]
reason = "while test_mode is 1 every reset synchronizer passes the pin's reset straight through"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a synchronizer in every domain that it resets"

# DRC: the main rules, as at a release of a block of over 10,000 cells
[decks]
extra_rules = false

# Link FIFOs between clk_link and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_link0.u_fifo.read_gray", "u_link0.u_fifo.write_gray", "u_link1.u_fifo.read_gray", "u_link1.u_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_link0.u_fifo.storage", "u_link1.u_fifo.storage"]
reason = "FIFO words, read only at slots that the synchronized write pointer shows as written"

[[crossing]]
scheme = "reset"
from = ["u_link0.u_fifo.read_running", "u_link1.u_fifo.read_running"]
reason = "the read side's release, synchronized into clk_link, holds the link's ready low until both ends are out of reset"

[[crossing]]
scheme = "other"
from = ["u_link*"]
to = ["scan_out"]
modes = ["func"]
reason = "the link domain's scan chain ends at a scan output, which carries data only in shift, where clk_core clocks every chain"

# Reserved bits of link words
[[allow]]
what = "unread_input"
names = ["link0_data[22]", "link0_data[23]", "link0_data[24]", "link0_data[25]", "link0_data[26]", "link1_data[22]", "link1_data[23]", "link1_data[24]", "link1_data[25]", "link1_data[26]"]
reason = "bits 26 to 22 of a link word are reserved in every word kind and the block ignores them"

# The record count: a merge without it, and a count that misses a record in
# the cycle after an end word
[[fault]]
name = "eco2_unpatched_merge"
patch = "tests/cases/eco2_unpatched_merge.patch"
fails = "bench:run/test=edges"

[[fault]]
name = "eco2_count_after_end"
patch = "tests/cases/eco2_count_after_end.patch"
fails = "bench:run/test=events,seed=1"


# Release 2.0.1's routed top: the change is in Metal1 to Metal3, Via1 and Via2
[frozen]
start = "build/flow/tracker/results/ihp-sg13g2/tracker/base/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Every net that the change touches: the new nets, the existing nets that gain
# a pin and the tie nets of the groups used (specification, section Release 2.1)
[[goal]]
figure = "nets_rerouted"
max = 82
