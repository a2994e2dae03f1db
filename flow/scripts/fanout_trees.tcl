# Scan enable and reset trees

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout 8
set buffer_cell sg13g2_buf_4

# Split loads across the longer side until each group fits the fanout limit,
# cutting at a multiple of the limit so that few groups are left part full
proc ::tree_groups {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set groups [expr {([llength $sorted] + $fanout - 1) / $fanout}]
  set half [expr {$fanout * (($groups + 1) / 2)}]
  return [concat \
    [::tree_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [::tree_groups [lrange $sorted $half end] $fanout]]
}

# Build a tree on a net level by level from its loads up, each buffer at the
# centre of its group, and keep its nets from later repair, which strings
# repeaters along a large net by slew alone (a reset of the top crossed
# 7 mm of them)
proc ::build_tree {net prefix fanout buffer_cell} {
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
    set groups [::tree_groups $loads $fanout]
    set index 0
    foreach group $groups {
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
      set pins [get_pins [lmap load $group {
        set pin [lindex $load 0]
        string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]
      }]]
      set name ${prefix}_${level}_$index
      insert_buffer -buffer_cell $buffer_cell -net [$net getName] -load_pins $pins \
        -location [list $x $y] -buffer_name $name -net_name $name
      set_dont_touch [get_nets $name*]
      incr index
      incr count
    }
    incr level
  }
  puts "Trees: $prefix has $count buffers in $level levels"
}

# Collect the buffers that fan a net out, and the loads behind them
proc ::fanout_behind {net} {
  set buffers {}
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set further {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        set inst [$pin getInst]
        if {[regexp {_buf_\d+$} [[$inst getMaster] getName]]} {
          lappend buffers [$inst getName]
          lappend further [[$inst findITerm X] getNet]
        } else {
          lappend loads $pin
        }
      }
    }
    set nets $further
  }
  return [list $buffers $loads]
}

# Take out the buffers that placement left on a large net, then build the
# tree anew
proc ::rebuild_tree {net prefix fanout buffer_cell} {
  lassign [::fanout_behind $net] buffers loads
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
  ::build_tree $net $prefix $fanout $buffer_cell
}

# Take the scan enable from behind its port buffer
set net [[$block findBTerm scan_en] getNet]
while {[llength [$net getITerms]] == 1} {
  set port_buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match *buf* [[$port_buffer getMaster] getName]]} {
    break
  }
  set net [[$port_buffer findITerm X] getNet]
}
::rebuild_tree $net scan_enable $fanout $buffer_cell

# Give every net that resets more than 64 registers, through buffers or not,
# a tree of its own
set resets {}
foreach net [$block getNets] {
  set driver NULL
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq "NULL" || [regexp {_buf_\d+$} [[$driver getMaster] getName]]
      || [string match scan_enable_* [$net getName]]} {
    continue
  }
  set registers 0
  foreach pin [lindex [::fanout_behind $net] 1] {
    if {[[$pin getMTerm] getName] eq "RESET_B"} {
      incr registers
    }
  }
  if {$registers > 64} {
    lappend resets $net
  }
}
set index 0
foreach net $resets {
  ::rebuild_tree $net reset_tree$index $fanout $buffer_cell
  incr index
}
