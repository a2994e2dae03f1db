# Follower engine, scan capture

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Test controls
# Hold test_mode high and scan_en low for the capture cycle. The functional D paths are then live, every
# clock gate follows its functional enable, and rst_core_n passes the reset pin register.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# Leave the drivers out while the partition's timing views are written (ENGINE_VIEWS set), because the
# abstract would count the driver into every arc.
if {![info exists ::env(ENGINE_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Every port (clk_core)
# The tester drives and samples every pin against the scan clock, rst_core_n included.
set from_top [all_inputs -no_clocks]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 16.0 $from_top
set_input_delay {*}$outside -min 0.0 $from_top
set_output_delay {*}$outside -max 16.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
