# Top timing adjustments for the flow

source $::env(SCAN_ENABLE_TCL)

# Check no hold at the scan enable. It only changes between shift and
# capture, well away from any edge, and the flow's port delay of 0 against
# the clock tree's latency had hold repair string delay cells on its tree.
set_false_path -hold -from [get_ports scan_en]

# Hold the link-domain inputs longer than func needs
# In shift the link domain is clocked by clk_core through the clock mux,
# about 0.9 ns after the core's mean arrival at the slow corner and 0.4 ns
# at the fast one, and the flow repairs hold in func only. The link and scan
# inputs therefore get a min input delay below zero against clk_link here,
# so that repair gives their paths that much more delay. Sign-off times
# shift with its own constraints. A margin of 1.6 ns on the scan inputs
# gave scan_in[19] 4.5 ns of delay cells, which broke the crossing bound of
# 7.0 ns that sign-off holds that path to in func.
source /opt/signoff/sdc.tcl
set link_hold [at_mean_arrival clk_link]
set_input_delay {*}$link_hold -min -0.4 [get_ports {link0_data* link0_valid link1_data* link1_valid}]
set_input_delay {*}$link_hold -min -0.5 -add_delay [get_ports scan_in*]

# Ask less hold of track_ready than of the other ports
# Its paths need about 4 ns of logic for setup. At the flow's hold margin
# of 0.25 ns, repair put 1.27 ns of delay cells on the port's net for a
# shortfall of 0.014 ns at the fast corner, and setup then missed by
# 0.22 ns. Sign-off checks its hold with the port's own budget.
set core_hold [at_mean_arrival clk_core]
set_input_delay {*}$core_hold -min 0.2 [get_ports track_ready]

# Time the core reset's release at its synchronizers as shift does
# In shift the tester drives rst_core_n against the scan clock, and sign-off
# checks removal at both synchronizer stages from the pin. Func has no such
# check, so the flow repaired nothing there, and sign-off found +0.040 ns at
# the fast corner in run U6. The link reset's synchronizers are clocked by
# clk_link here and keep their exception. The bound stays for assertion.
unset_path_exceptions -hold -from [get_ports {rst_core_n rst_link_n}]
set_false_path -hold -from [get_ports rst_link_n]
set_input_delay {*}$core_hold -min 0.0 [get_ports rst_core_n]
