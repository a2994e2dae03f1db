# Engine timing adjustments for the flow

source $::env(SCAN_ENABLE_TCL)

# Time the core reset's release at the reset synchronizer as shift does
# In shift the tester drives rst_core_n against the scan clock, and
# sign-off checks removal at both synchronizer stages from the pin. Func
# has no such check, so the flow repaired nothing there, and sign-off found
# +0.012 ns at the fast corner. The bound stays for assertion.
source /opt/signoff/sdc.tcl
unset_path_exceptions -hold -from [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports rst_core_n]
