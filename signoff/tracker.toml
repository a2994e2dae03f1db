# Track follower top level
include = "signoff/tracker.limits.toml"
design = "design.json"

# hit map banks of the engines, seed buffer and track buffer
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
