# Follower engine partition with ECO 1, dead layers (engine_eco1): the same limits as engine
kind = "block"
kit = "ihp-sg13g2"
cells = 33000                        # twice the planned 16,500 cells of one engine

# Functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]

# Scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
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
