# Follower engine partition (engine): limits from the block implementation specification
kind = "block"
kit = "ihp-sg13g2"
cells = 33000                        # twice the planned 16,500 cells of one engine

# Functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]

# Scan shift and scan capture at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[limits]
ir_drop_pct = 1.5                    # the engine's share of 2.5% per rail; the top has 1.0%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline at RTL freeze: a rectangle at 52% starting utilization with its four
# banks (1,446.24 x 1,202.04 um from the first synthesis after the scan swap)
[[goal]]
figure = "die_area_um2"
max = 1740000

# Power on the workload, 2% below release 2.1's 32.65 mW: spare flip-flops
# behind gated sub-trees, read data captured only after a read
[[goal]]
figure = "power_mw"
max = 32.0
