# Follower engine partition, tested in place as u_engine0 by the top's bench
include = "signoff/engine.limits.toml"
design = "designs/engine.json"

# hit map banks
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
