# Scan chains and large fanout trees

# Stitch by the final global placement, before repair and legalization, so
# that the links follow where the registers stay
source $::env(SCAN_STITCH_TCL)
source $::env(FANOUT_TREES_TCL)
