# Track follower top level with ECO 1, dead layers (tracker_eco1): the same limits as tracker
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                        # twice the top's own planned 12,000 cells; the engines are hardened

[timing]
max_delay_ns = 7.0                   # crossings between clk_link and clk_core, and the asynchronous resets

# Functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

# Scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Hit streams, west edge
[[timing.port]]
name = "link*"
modes = ["func"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]
driver = "sg13g2_buf_4"
load_ff = 20

# Seeds, west edge; the seed finder sits across the die
[[timing.port]]
name = "seed_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

# Tracks, east edge; the serializer is adjacent
[[timing.port]]
name = "track_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 1.0                    # the top's share of 2.5% per rail; the engine has 1.5%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Block throughput: one 8-layer candidate per 4 cycles
[[goal]]
figure = "bench_candidate_interval_cycles"
max = 4.0

# Per-layer step: at most 16 cycles from one prediction to the next
[[goal]]
figure = "bench_max_step_cycles"
max = 16

# Seed in to track out without contention
[[goal]]
figure = "bench_max_seed_to_track_cycles"
max = 140

# Outline at RTL freeze: a 1.5:1 rectangle around the 2 x 2 engine array
# (2,912.64 x 2,424.24 um with its channels) and routing bands of about
# 120 um; the top's own cells and both buffer memories fit the strips
[[goal]]
figure = "die_area_um2"
max = 11000000
