# Antenna repair with margin

# Repair again with a margin of 30%. The router's own check passed six nets
# into the engines' pins that sign-off's check failed, with ratios up to 600
# against 200, because the two read the engines' abstract differently.
repair_antennas -ratio_margin 30
check_placement
global_connect
