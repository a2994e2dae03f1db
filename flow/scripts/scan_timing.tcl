# Scan enable timing in the flow

# Free the scan enable from the functional mode's case analysis, so that the
# scan data inputs are timed and the shift paths get hold repair. Its input
# delay is small because in shift it settles over a 40 ns cycle, and the
# functional clock would otherwise make its buffer tree the worst path.
# Sign-off times shift in its own mode.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk_core -max $::env(SCAN_ENABLE_DELAY) [get_ports scan_en]
set_input_delay -clock clk_core -min 0.0 [get_ports scan_en]
