# Track follower top level with ECO 1 (dead layers) in its engines
include = "signoff/tracker_eco1.limits.toml"
design = "designs/tracker_eco1.json"

# hit map banks of the engines, seed buffer and track buffer
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the hardened engine, placed four times
[[macro]]
name = "engine"
lef = "build/flow/engine/views_eco1/engine.lef"
gds = "build/flow/engine/results/ihp-sg13g2/engine/eco1/6_final.gds"
lib = { slow = "build/flow/engine/views_eco1/engine_slow.lib", typical = "build/flow/engine/views_eco1/engine_typ.lib", fast = "build/flow/engine/views_eco1/engine_fast.lib" }
report = "build/signoff/engine_eco1/report.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tracker_func.sdc"]
vars = { CORE_GRADE = "137.5" }

[[mode]]
name = "shift"
sdc = ["constraints/tracker_shift.sdc"]

# Release 1.1's routed top: only the engines' views and GDS change
[frozen]
start = "build/flow/tracker/results/ihp-sg13g2/tracker/base/6_final.def"
keep = ["netlist", "placement", "clock_tree", "ports", "pins", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Layout results
[files]
synth = "build/synth/tracker/tracker.v"
def = "build/flow/tracker/results/ihp-sg13g2/tracker/eco1/6_final.def"
gds = "build/flow/tracker/results/ihp-sg13g2/tracker/eco1/6_final.gds"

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

# ECO targets, derived in the specification (section ECO 1: dead layers):
# the top takes no repair, so it adds and moves no cell
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 0
