# Track follower top, functional mode

source /opt/signoff/sdc.tcl
source constraints/core_clock.tcl

# Clocks
create_clock -name clk_link -period 16.0 [get_ports clk_link]
set_clock_uncertainty -setup 0.48 [get_clocks clk_link]
set_clock_uncertainty -hold 0.05 [get_clocks clk_link]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Test controls
# Hold scan_en and test_mode low, as in operation, so that the link clock mux passes clk_link and every
# reset goes through its synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Hit streams, west edge (clk_link)
set link_in [get_ports {link0_data* link0_valid link1_data* link1_valid}]
set link_out [get_ports {link0_ready link1_ready}]
set outside [at_mean_arrival clk_link]
set_input_delay {*}$outside -max 7.2 $link_in
set_input_delay {*}$outside -min 0.0 $link_in
set_output_delay {*}$outside -max 7.2 $link_out
set_output_delay {*}$outside -min 0.0 $link_out

# Seeds, west edge (clk_core)
set seed_in [get_ports {seed_data* seed_valid}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3.6 $seed_in
set_input_delay {*}$outside -min 0.0 $seed_in
set_output_delay {*}$outside -max 3.6 [get_ports seed_ready]
set_output_delay {*}$outside -min 0.0 [get_ports seed_ready]

# Tracks, east edge (clk_core)
# track_ready is not registered at the pin. It gates the hold enable of the output register, so this budget
# times a real path of about 4 ns.
set_input_delay {*}$outside -max 2.9 [get_ports track_ready]
set_input_delay {*}$outside -min 0.0 [get_ports track_ready]
set track_out [get_ports {track_data* track_valid}]
set_output_delay {*}$outside -max 2.9 $track_out
set_output_delay {*}$outside -min 0.0 $track_out

# Scan data, south edge (clk_core)
# The scan ports carry nothing in operation, but the chain ends are still timed. The inputs are held still in
# operation, so their budget is only 0.5 ns. That leaves the head of the link domain's chain room, within the
# crossing bound below, for the hold delay that it needs in shift, where it is clocked through the clock mux.
# The outputs keep 2.0 ns, which leaves the top's wires time from the far engines.
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set_input_delay {*}$outside -max 0.5 $scan_in
set_input_delay {*}$outside -min 0.0 $scan_in
set_output_delay {*}$outside -max 2.0 $scan_out
set_output_delay {*}$outside -min 0.0 $scan_out

# Crossings between clk_link and clk_core
# Every crossing is a Gray-coded FIFO pointer or a two-stage synchronizer, so its wire needs only a bound
# below one core period, whatever the latencies of the two trees.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
# The two clocks have no fixed phase, so a hold check between them has no meaning and the first synchronizer
# stage takes any arrival.
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]

# Resets
# Both resets assert without a clock and are released by synchronizers in each domain, so they get a bound
# in place of a budget.
set_max_delay $core_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_link_n}]
# The bound above covers assertion, and the release is timed at the synchronizers, so the reset pins have no
# hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_link_n}]
