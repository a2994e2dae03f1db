# Follower engine, functional mode

source /opt/signoff/sdc.tcl
source constraints/core_clock.tcl

# Clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Test controls
# Hold scan_en and test_mode low, as in operation, so that the clock gates follow their enables and the
# reset pin register is in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Write bus, events, seeds, tracks and scan data (clk_core)
# Every port is a register at the pin on both sides. The top's wires take the outside part of the period, so
# 3.0 ns remain inside after uncertainty.
set from_top [get_ports {wbus_* evt_close evt_release evt_buffer evt_track_credit seed_* scan_in*}]
set to_top [get_ports {evt_ready evt_free track_* scan_out*}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max $engine_outside $from_top
set_input_delay {*}$outside -min 0.0 $from_top
set_output_delay {*}$outside -max $engine_outside $to_top
set_output_delay {*}$outside -min 0.0 $to_top

# Core reset
# rst_core_n asserts without a clock and is released by the reset pin register, so it gets a bound in place
# of a budget.
set_max_delay $core_bound -ignore_clock_latency -from [get_ports rst_core_n]
# The bound above covers assertion, and the release is timed at the pin register, so the reset has no hold
# check.
set_false_path -hold -from [get_ports rst_core_n]
