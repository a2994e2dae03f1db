# ECO 1: dead layers, on the routed engine

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_cells {}
set eco_nets {}
set touched_nets {}

proc ::eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name in the start database"
  }
  return $inst
}

proc ::eco_pin {inst_name pin_name} {
  set pin [[::eco_inst $inst_name] findITerm $pin_name]
  if {$pin eq "NULL"} {
    error "ECO: $inst_name has no pin $pin_name"
  }
  return $pin
}

proc ::eco_touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

proc ::eco_net {name} {
  set net [odb::dbNet_create $::block "${name}_net"]
  $net setSigType SIGNAL
  lappend ::eco_nets $net
  ::eco_touch $net
  return $net
}

# Scan enable and clock nets are dont_touch for the repair tools, so the
# mark is lifted for the connection alone
proc ::eco_connect {pin net} {
  set old [$pin getNet]
  ::eco_touch $old
  if {$old ne "NULL"} {
    set keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $pin disconnect
    $old setDoNotTouch $keep
  }
  set keep [$net isDoNotTouch]
  $net setDoNotTouch 0
  $pin connect $net
  $net setDoNotTouch $keep
  ::eco_touch $net
}

# Centre of the cells that a new cell joins: the drivers of its inputs and
# the loads of its output, leaving out new cells that are not placed yet
proc ::eco_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      if {([$pin isInputSignal] && [$other isOutputSignal]) || ([$pin isOutputSignal] && [$other isInputSignal])} {
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    error "ECO: no placed cell next to [$inst getName]"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Make a cell, connect its pins and put it at the centre of what it joins
proc ::eco_cell {master_name name connections {near NULL}} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell type $master_name"
  }
  # Bus brackets in a name are escaped, as in the cells of synthesis
  set inst [odb::dbInst_create $::block $master [string map {\[ \\\[ \] \\\]} $name]]
  foreach {pin_name net} $connections {
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL"} {
      error "ECO: $master_name has no pin $pin_name"
    }
    ::eco_connect $pin $net
  }
  if {$near ne "NULL"} {
    lassign [$near getLocation] x y
  } else {
    lassign [::eco_centre $inst] x y
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
  puts "ECO: added $name ($master_name) at [format {%.1f %.1f} [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] um"
  return $inst
}

proc ::eco_output {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  error "ECO: [$inst getName] has no output"
}

proc ::eco_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master getType] eq "BLOCK"}]
}

# Scan input that a register's output reaches, directly or through the
# delay cells of hold repair
proc ::eco_scan_link {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set next NULL
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set name [[$pin getMTerm] getName]
      if {$name eq "SCD"} {
        return $pin
      }
      set master [[$pin getInst] getMaster]
      if {[string match {sg13g2_dlygate*} [$master getName]] || [string match {sg13g2_buf*} [$master getName]]} {
        set output [::eco_output [$pin getInst]]
        set candidate [$output getNet]
        foreach sink [$candidate getITerms] {
          if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "SCD"} {
            set next $candidate
          }
        }
        if {$next eq "NULL"} {
          set next $candidate
        }
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  error "ECO: no scan input after [$net getName]"
}

# Clock leaf for a new register: its neighbour's, unless that leaf already
# drives the most sinks that the fanout limit allows. Then the nearest leaf
# of the same gated clock with room is taken, since the tree builder names
# every leaf of one clock after that clock's net.
proc ::eco_clock_leaf {sibling} {
  set net [[$sibling findITerm CLK] getNet]
  set limit $::env(ECO_MAX_FANOUT)
  if {[llength [$net getITerms]] - 1 < $limit} {
    return $net
  }
  if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> root]} {
    error "ECO: [$net getName] is full and is not a leaf of the clock tree"
  }
  lassign [$sibling getLocation] x y
  set best NULL
  set best_distance 0
  foreach candidate [$::block getNets] {
    if {![string match "clknet_leaf_*_$root" [$candidate getName]]
        || [llength [$candidate getITerms]] - 1 >= $limit} {
      continue
    }
    set driver [::scan_driver_of $candidate]
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "ECO: every leaf of $root drives $limit sinks"
  }
  puts "ECO: [$net getName] is full, so [$sibling getName]'s new neighbour takes [$best getName]"
  return $best
}

proc ::scan_driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  error "ECO: [$net getName] has no driver"
}

# Registers: the stage's own instance names, as synthesis gives them
set stage7 u_step_pipeline.u_stage7
set hit8 {u_step_pipeline.u_stage8.q[49]$_DFF_P_}
set hit14 {u_step_pipeline.u_stage14.q[0]$_DFF_P_}
set dead_registers [list \
  {u_step_pipeline.u_stage8.q[50]$_DFF_P_} \
  {u_step_pipeline.u_stage10.q[50]$_DFF_P_} \
  {u_step_pipeline.u_stage12.q[85]$_DFF_P_} \
  {u_step_pipeline.u_stage14.q[65]$_DFF_P_}]
set dead_siblings [list $hit8 \
  {u_step_pipeline.u_stage10.q[49]$_DFF_P_} \
  {u_step_pipeline.u_stage12.q[32]$_DFF_P_} \
  $hit14]
set miss_registers [list \
  {u_step_pipeline.u_stage15.q[12]$_DFF_P_} \
  {u_step_pipeline.u_stage15.q[13]$_DFF_P_} \
  {u_step_pipeline.result_pruned$_DFF_PP0_} \
  {u_step_pipeline.result_finished$_DFF_PP0_}]
set window_bits $::env(ECO_WINDOW_BITS)

# Keep the start cells where they are
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Set up incremental global routing on the routed wires
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Flag a dead layer: the window of stage 7 is zero
set window_nets {}
foreach bit $window_bits {
  lappend window_nets [[::eco_pin "$stage7.q\[$bit\]\$_DFF_P_" Q] getNet]
}
set quarter_nets {}
foreach quarter {0 1 2 3} {
  set net [::eco_net eco1_window_zero_$quarter]
  set inputs [lrange $window_nets [expr {$quarter * 4}] [expr {$quarter * 4 + 3}]]
  ::eco_cell sg13g2_nor4_1 eco1_window_zero_$quarter \
    [list A [lindex $inputs 0] B [lindex $inputs 1] C [lindex $inputs 2] D [lindex $inputs 3] Y $net]
  lappend quarter_nets $net
}
set dead_net [::eco_net eco1_dead_layer]
::eco_cell sg13g2_and4_1 eco1_dead_layer \
  [list A [lindex $quarter_nets 0] B [lindex $quarter_nets 1] C [lindex $quarter_nets 2] D [lindex $quarter_nets 3] X $dead_net]

# Take no hit on a dead layer
set hit_pin [::eco_pin $hit8 D]
set window_hit [$hit_pin getNet]
set live_hit [::eco_net eco1_live_hit]
::eco_connect $hit_pin $live_hit
::eco_cell sg13g2_nor2b_1 eco1_live_hit [list A $dead_net B_N $window_hit Y $live_hit]

# Carry the flag with the hit through stages 8 to 14, each register on its
# neighbour's gated clock, scan enable and reset tie, and linked into the
# scan chain right after that neighbour
set flag $dead_net
set new_links {}
foreach register $dead_registers sibling $dead_siblings {
  set sibling_inst [::eco_inst $sibling]
  set sibling_q [[$sibling_inst findITerm Q] getNet]
  set link [::eco_scan_link $sibling_q]
  set flag_q [::eco_net "eco1_[string map {u_step_pipeline. {} {$_DFF_P_} {} . _ \[ _ \] {}} $register]"]
  ::eco_cell [[$sibling_inst getMaster] getName] $register [list \
    CLK [::eco_clock_leaf $sibling_inst] \
    RESET_B [[$sibling_inst findITerm RESET_B] getNet] \
    SCE [[$sibling_inst findITerm SCE] getNet] \
    SCD [$link getNet] \
    D $flag \
    Q $flag_q] $sibling_inst
  ::eco_connect $link $flag_q
  lappend new_links $link
  set flag $flag_q
}

# Count no miss on a dead layer: the miss count, prune and finish take
# hit or dead where they took hit. The gates between the hit register and
# these registers are copied with that input, and the originals that no
# longer drive anything are removed.
set counted [::eco_net eco1_counted]
::eco_cell sg13g2_or2_1 eco1_counted [list A [[::eco_pin $hit14 Q] getNet] B $flag X $counted] [::eco_inst $hit14]
set hit_net [[::eco_pin $hit14 Q] getNet]

set forward {}
set pending [list $hit_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || [::eco_is_register $inst] || [lsearch -exact $::eco_cells $inst] >= 0} {
      continue
    }
    if {[dict exists $forward [$inst getName]]} {
      continue
    }
    dict set forward [$inst getName] $inst
    lappend pending [[::eco_output $inst] getNet]
  }
}
set backward {}
set pending {}
foreach register $miss_registers {
  lappend pending [[::eco_pin $register D] getNet]
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[::eco_is_register $inst] || [dict exists $backward [$inst getName]]} {
      continue
    }
    dict set backward [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
}
set cone {}
dict for {name inst} $forward {
  if {[dict exists $backward $name]} {
    lappend cone $inst
  }
}
puts "ECO: [llength $cone] gates lie between $hit14 and the miss count"

# Copy the cone, inputs first, so that each copy reads the copies before it
set copies [dict create [$hit_net getName] $counted]
set remaining $cone
while {[llength $remaining] > 0} {
  set progress 0
  set later {}
  foreach inst $remaining {
    set ready 1
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      set driver NULL
      foreach other [[$pin getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver ne "NULL" && [lsearch -exact $cone $driver] >= 0 && ![dict exists $copies [[$pin getNet] getName]]} {
        set ready 0
      }
    }
    if {!$ready} {
      lappend later $inst
      continue
    }
    set output [::eco_output $inst]
    set copy_net [::eco_net "eco1_counted_[$inst getName]"]
    set connections {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$pin getSigType] in {POWER GROUND}} {
        continue
      }
      if {$pin eq $output} {
        lappend connections [[$pin getMTerm] getName] $copy_net
      } elseif {[dict exists $copies [$net getName]]} {
        lappend connections [[$pin getMTerm] getName] [dict get $copies [$net getName]]
      } else {
        lappend connections [[$pin getMTerm] getName] $net
      }
    }
    ::eco_cell [[$inst getMaster] getName] "eco1_counted_[$inst getName]" $connections
    dict set copies [[$output getNet] getName] $copy_net
    set progress 1
  }
  if {!$progress} {
    error "ECO: the cone between $hit14 and the miss count has a loop"
  }
  set remaining $later
}

# Move the miss count, prune and finish onto the copies
foreach register $miss_registers {
  set pin [::eco_pin $register D]
  set net [$pin getNet]
  if {[dict exists $copies [$net getName]]} {
    ::eco_connect $pin [dict get $copies [$net getName]]
  } else {
    error "ECO: $register does not depend on $hit14"
  }
}

# Remove the originals that now drive nothing
set removed_cells {}
set cone_names [lmap inst $cone {$inst getName}]
set changed 1
while {$changed} {
  set changed 0
  foreach name $cone_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output_net [[::eco_output $inst] getNet]
    set loads 0
    foreach pin [$output_net getITerms] {
      if {[$pin isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$output_net getBTerms]] == 0} {
      puts "ECO: removed $name ([[$inst getMaster] getName])"
      foreach pin [$inst getITerms] {
        ::eco_touch [$pin getNet]
      }
      set touched_nets [lmap net $touched_nets {expr {$net eq $output_net ? [continue] : $net}}]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      lappend removed_cells $name
      set changed 1
    }
  }
}
set removed [llength $removed_cells]
puts "ECO: [llength $eco_cells] cells added, $removed removed"

# Place new cells beside the start cells, which stay locked, and route the
# nets whose pins changed. The fillers are taken out first, and those clear
# of the new cells go back as they were.
set removed_fillers {}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1]
proc ::eco_place_and_route {cells} {
  set block $::block
  set fillers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match {sg13g2_fill_*} [$master getName]]} {
      lappend fillers [list [$inst getName] $master [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    }
  }
  puts "ECO: [llength $fillers] fillers taken out"

  # Place the new cells, with every other cell locked
  set status {}
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[lsearch -exact $cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
  foreach inst $cells {
    lassign [$inst getLocation] x y
    puts "ECO: [$inst getName] placed at [format {%.2f %.2f} [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] um"
  }

  # Put back every filler that no new cell overlaps, then fill the rest
  set boxes [lmap inst $cells {$inst getBBox}]
  foreach filler $fillers {
    lassign $filler name master location orient filler_status
    lassign $location x y
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set clear 1
    foreach box $boxes {
      if {$x1 > [$box xMin] && $x < [$box xMax] && $y1 > [$box yMin] && $y < [$box yMax]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $filler_status
    } else {
      lappend ::removed_fillers $name
    }
  }
  puts "ECO: [llength $::removed_fillers] fillers give way to the new cells"
  filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # Route the nets whose pins changed
  foreach net $::touched_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [llength $::touched_nets] nets to route again"
  global_route -end_incremental
  detailed_route {*}$::route_args

  # Repair antennas on the new wires, and route again, until none is left
  for {set round 0} {$round < 3} {incr round} {
    if {[check_antennas] == 0} {
      break
    }
    repair_antennas
    detailed_route {*}$::route_args
  }
}

::eco_place_and_route $eco_cells

# Time the routed ECO at sign-off's RC scales
proc ::eco_time {tag} {
  set nominal $::env(RESULTS_DIR)/5_eco1_$tag.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $nominal
  foreach {corner scale} $::env(ROUTE_RC_SCALES) {
    set spef [file rootname $nominal]_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $nominal > $spef
    read_spef -corner $corner $spef
  }
  puts "ECO: routed timing $tag: setup [format %.3f [worst_slack -max]] ns,\
    hold [format %.3f [worst_slack -min]] ns"
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
}
::eco_time routed

# Delay the new scan links that fall short of the flow's hold margin. A new
# flag register can sit on a clock leaf later than the next register of its
# chain, so its link may need a delay cell that the sibling's did not.
set short_links {}
foreach link $new_links {
  set pin_name "[[$link getInst] getName]/[[$link getMTerm] getName]"
  set slack [get_property [get_pins $pin_name] slack_min]
  puts "ECO: hold at $pin_name [format %.3f $slack] ns"
  if {$slack < $::env(ROUTE_HOLD_MARGIN)} {
    lappend short_links $link
  }
}
set routed_nets $touched_nets
set delay_cells {}
if {[llength $short_links] > 0} {
  set touched_nets {}
  global_route -start_incremental
  foreach link $short_links {
    set source [$link getNet]
    set index [llength $delay_cells]
    set delayed [::eco_net eco1_scan_delay_$index]
    ::eco_connect $link $delayed
    lappend delay_cells [::eco_cell $::env(ECO_HOLD_CELL) eco1_scan_delay_$index [list A $source X $delayed]]
  }
  ::eco_place_and_route $delay_cells
  ::eco_time delayed
  foreach net $touched_nets {
    if {[lsearch -exact $routed_nets $net] < 0} {
      lappend routed_nets $net
    }
  }
}

# Report the netlist's change for the record
set report [open $::env(REPORTS_DIR)/eco1.txt w]
puts $report "cells added [llength $eco_cells]: [lmap inst $eco_cells {$inst getName}]"
puts $report "cells removed [llength $removed_cells]: $removed_cells"
puts $report "fillers removed [llength $removed_fillers]: $removed_fillers"
puts $report "nets routed again [llength $routed_nets]: [lmap net $routed_nets {$net getName}]"
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
