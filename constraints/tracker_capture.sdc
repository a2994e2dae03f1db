# Track follower top, scan capture

source /opt/signoff/sdc.tcl

# Clock
# clk_core clocks every register in capture too, because the link clock mux selects it while test_mode is 1.
# The FIFO storage and the Gray pointers between the two domains are therefore timed on one clock here, for
# setup and hold.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Test controls
# Hold test_mode high and scan_en low for the capture cycle. The functional D paths are then live, every
# clock gate follows its functional enable, and every reset synchronizer passes its pin through.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Every port (clk_core)
# The tester drives and samples every pin against the scan clock, the resets included. clk_link reaches no
# register while the mux selects clk_core, so it has no budget.
set inputs [get_ports {rst_* link0_* link1_* seed_* track_* scan_* test_mode} -filter "direction == input"]
set outputs [all_outputs]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 16.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 16.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
