# Top scan enable timing

source $::env(SCAN_ENABLE_TCL)

# Check no hold at the scan enable. It only changes between shift and
# capture, well away from any edge, and the flow's port delay of 0 against
# the clock tree's latency had hold repair string delay cells on its tree.
set_false_path -hold -from [get_ports scan_en]

# Hold the link-domain inputs longer than func needs
# In shift the link domain is clocked by clk_core through the clock mux,
# about 0.8 ns after the core's mean arrival, and the flow repairs hold in
# func only. The link and scan inputs therefore get a min input delay below
# zero against clk_link here, so that repair gives their paths that much
# more delay. Sign-off times shift with its own constraints.
source /opt/signoff/sdc.tcl
set link_hold [at_mean_arrival clk_link]
set_input_delay {*}$link_hold -min -0.4 [get_ports {link0_data* link0_valid link1_data* link1_valid}]
set_input_delay {*}$link_hold -min -1.6 -add_delay [get_ports scan_in*]
