# Top scan enable timing

source $::env(SCAN_ENABLE_TCL)

# Check no hold at the scan enable. It only changes between shift and
# capture, well away from any edge, and the flow's port delay of 0 against
# the clock tree's latency had hold repair string delay cells on its tree.
set_false_path -hold -from [get_ports scan_en]
