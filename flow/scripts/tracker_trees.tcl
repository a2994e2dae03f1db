# Top reset and scan enable trees

set block [ord::get_db_block]

proc ::repeater_kind {inst} {
  if {[regexp {_(buf|inv)_\d+$} [[$inst getMaster] getName] all kind]} {
    return $kind
  }
  return ""
}

proc ::output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

proc ::net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

# Collect the buffers and inverters behind a net, and its loads by the
# number of inversions on the way (even or odd)
proc ::repeaters_behind {net} {
  set repeaters {}
  set even {}
  set odd {}
  set nets [list $net 0]
  while {[llength $nets] > 0} {
    set further {}
    foreach {net parity} $nets {
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0 && [llength $repeaters] > 0} {
        return [list {} {} {port}]
      }
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        set inst [$pin getInst]
        set kind [::repeater_kind $inst]
        if {$kind eq "buf"} {
          lappend repeaters $inst
          lappend further [::output_net $inst] $parity
        } elseif {$kind eq "inv"} {
          lappend repeaters $inst
          lappend further [::output_net $inst] [expr {1 - $parity}]
        } elseif {$parity} {
          lappend odd $pin
        } else {
          lappend even $pin
        }
      }
    }
    set nets $further
  }
  return [list $repeaters $even $odd]
}

# Find the large reset and scan enable nets by their first driver, a port,
# a register or logic, and take out every buffer and inverter behind them.
# Timing-driven placement strings inverter pairs on them, with buffers in
# between, which the tree script does not follow. Left in, they hid the core
# reset's 350 registers from it, and repair then chained about 50 repeaters
# across the die on that net.
set roots {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [::net_driver $net]
  if {$driver ne "NULL" && [::repeater_kind $driver] ne ""} {
    continue
  }
  lassign [::repeaters_behind $net] repeaters even odd
  if {[llength $repeaters] == 0 || [llength $odd] > 0} {
    continue
  }
  set controls 0
  foreach pin $even {
    if {[[$pin getMTerm] getName] in {RESET_B SCE}} {
      incr controls
    }
  }
  if {$controls > 64} {
    lappend roots $net $controls
  }
}
foreach {net controls} $roots {
  lassign [::repeaters_behind $net] repeaters even
  foreach pin $even {
    $pin disconnect
    $pin connect $net
  }
  foreach inst $repeaters {
    set output [::output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  puts "Trees: [$net getName] drives $controls control pins, freed of [llength $repeaters] repeaters"
}

# Split loads across the longer side, at a wide gap where there is one (the
# two regions, the engine array between them), else at a multiple of the
# fanout
proc ::top_tree_groups {loads fanout gap} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set widest 0
  set cut 0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set step [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$step > $widest} {
      set widest $step
      set cut $i
    }
  }
  if {$widest < $gap} {
    set groups [expr {([llength $sorted] + $fanout - 1) / $fanout}]
    set cut [expr {$fanout * (($groups + 1) / 2)}]
  }
  return [concat \
    [::top_tree_groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout $gap] \
    [::top_tree_groups [lrange $sorted $cut end] $fanout $gap]]
}

# Build a tree on a net from its loads up, each buffer at the centre of its
# group. Keep the short nets from later repair, and leave the long ones,
# which cross the die, for repair to buffer by length.
proc ::top_tree {net prefix fanout buffer_cell gap reach} {
  set block [$net getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set level 0
  set count 0
  while {1} {
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        set box [[$pin getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lappend loads [list $pin $x $y]
      }
    }
    if {[llength $loads] <= $fanout} {
      break
    }
    set index 0
    foreach group [::top_tree_groups $loads $fanout $gap] {
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set pins [get_pins [lmap load $group {
        set pin [lindex $load 0]
        string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]
      }]]
      set name ${prefix}_${level}_$index
      insert_buffer -buffer_cell $buffer_cell -net [$net getName] -load_pins $pins \
        -location [list $x $y] -buffer_name $name -net_name $name
      if {$span <= $reach} {
        set_dont_touch [get_nets $name*]
      }
      incr index
      incr count
    }
    incr level
  }
  puts "Trees: $prefix has $count buffers in $level levels"
}

set index 0
foreach {net controls} $roots {
  set prefix [expr {[$net getName] eq "scan_en" ? "scan_enable" : "reset_tree$index"}]
  ::top_tree $net $prefix 8 sg13g2_buf_4 400 400
  incr index
}

# Delay the scan inputs
# In shift the link chain's first register is clocked through the clock mux
# and its tree, and the port's data reached it 0.18 ns inside the hold
# window at the slow corner. Each scan input buffer becomes a delay cell,
# which the 40 ns shift cycle has ample room for.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
foreach inst [$block getInsts] {
  if {[string match scan_in_buffer_* [$inst getName]]} {
    $inst swapMaster $delay_master
  }
}
