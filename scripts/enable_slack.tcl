# Setup slack at the hold mux selects

set netlist $::env(ENABLE_NETLIST)
set views $::env(ENABLE_VIEWS)
set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
puts "enable slack: $netlist at the slow corner, CORE_GRADE $::env(CORE_GRADE)"

# Read the routed top with the engine's views
read_liberty $stdcell/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $views/engine_slow.lib
read_verilog $netlist
link_design tracker
# Nets of the filler and diode cells are not in the netlist
sta::suppress_msg 1650
read_spef [file rootname $netlist].spef

# Source the functional constraints on the built tree
set ::clock_tree_built 1
source constraints/tracker_func.sdc
set_propagated_clock [all_clocks]
# The two clocks are asynchronous and each crossing has its own bound
sta::suppress_msg 1010
puts "enable slack: worst setup [format %.3f [worst_slack -max]] ns"

# Report each pin of the list
set pins [open $::env(ENABLE_PINS)]
set out [open $::env(ENABLE_SLACKS) w]
set count 0
while {[gets $pins name] >= 0} {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    error "enable slack: no single pin $name"
  }
  set worst ""
  foreach path [find_timing_paths -through $pin -path_delay max] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]]]
    }
  }
  if {$worst eq ""} {
    puts $out "$name untimed -"
  } else {
    lassign $worst slack start
    puts $out "$name [format %.4f $slack] [string map {" " _} $start]"
  }
  incr count
}
close $pins
close $out
puts "enable slack: $count pins to $::env(ENABLE_SLACKS)"
