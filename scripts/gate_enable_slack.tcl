# Setup slack at the top's clock gate enables

set netlist $::env(GATE_NETLIST)
set spef $::env(GATE_SPEF)
set engine_lib $::env(GATE_ENGINE_LIB)
set table $::env(GATE_TABLE)
set spare_margin 1.1
set stdcell $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
foreach file [list $netlist $spef $engine_lib $stdcell $sram] {
  if {![file readable $file]} {
    puts "gate enable slack: missing file $file"
    exit 1
  }
}
puts "gate enable slack: $netlist at the slow corner, CORE_GRADE $::env(CORE_GRADE)"

if {[catch {

# Read the routed top with the engine's slow view
read_liberty $stdcell
read_liberty $sram
read_liberty $engine_lib
read_verilog $netlist
link_design tracker
read_spef $spef
puts "gate enable slack: linked, parasitics read"

# Time the functional mode on the built tree
set ::clock_tree_built 1
read_sdc constraints/tracker_func.sdc
set_propagated_clock [all_clocks]
# The two clocks are asynchronous and each crossing has its own bound
sta::suppress_msg 1010
puts "gate enable slack: worst setup [format %.3f [worst_slack -max]] ns"

# Find the latest rising clock arrival at a pin, in ns
proc clock_arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set time [[$paths next] arrival]
      if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
  }
  if {$latest eq ""} { return "" }
  expr {$latest * 1e9}
}

# Collect the register clock pins below a gate, through the tree's buffers and inverters
proc gated_sinks {gate} {
  set sinks {}
  set nets [get_nets -of_objects [get_pins $gate/GCLK]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend sinks $pin
      } else {
        error "$gate drives [get_full_name $pin] of $master"
      }
    }
  }
  return $sinks
}

# Measure each functional gate: the spare gates have both enables tied low
set gates {}
foreach cell [get_cells * -filter "ref_name == sg13g2_slgcp_1"] {
  set name [get_full_name $cell]
  if {![string match spare_* $name]} { lappend gates $name }
}
if {![llength $gates]} {
  puts "gate enable slack: no clock gate of the top in $netlist"
  exit 1
}

set rows {}
foreach gate [lsort -dictionary $gates] {
  set ends [find_timing_paths -to [get_pins $gate/GATE] -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts "gate enable slack: $gate/GATE has no timed path"
    exit 1
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set start [get_full_name [get_property $end startpoint]]
  set gate_arrival [clock_arrival [get_pins $gate/CLK]]
  set arrivals {}
  foreach sink [gated_sinks $gate] {
    set arrival [clock_arrival $sink]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  if {$gate_arrival eq "" || ![llength $arrivals]} {
    puts "gate enable slack: no clock arrival at $gate or its registers"
    exit 1
  }
  set tree [expr {[tcl::mathfunc::max {*}$arrivals] - $gate_arrival}]
  set keeps [expr {$slack >= $spare_margin ? "spare" : ($slack >= 0 ? "tree delay only" : "failing")}]
  lappend rows [list [string map {.u_cell {}} $gate] [llength $arrivals] $tree $slack [expr {$slack + $tree}] $keeps $start]
}

# Write the table, worst slack first
set out [open $table w]
puts $out [format "%-60s %5s %7s %7s %9s  %-15s  %s" gate regs tree slack "as select" "keeps" "worst path from"]
set short 0
foreach row [lsort -real -index 3 $rows] {
  lassign $row gate count tree slack select keeps start
  puts $out [format "%-60s %5d %7.3f %+7.3f %+9.3f  %-15s  %s" $gate $count $tree $slack $select $keeps $start]
  if {$keeps ne "spare"} { incr short }
}
close $out
puts "gate enable slack: [llength $rows] gates, $short below the $spare_margin ns that a spare needs, table in $table"

} message]} {
  puts "gate enable slack: $message"
  exit 1
}
