# Scan enable buffer tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout 8
set buffer_cell sg13g2_buf_4

# Split loads across the longer side until each group fits the fanout limit,
# cutting at a multiple of the limit so that few groups are left part full
proc ::scan_enable_groups {loads fanout} {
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
    [::scan_enable_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [::scan_enable_groups [lrange $sorted $half end] $fanout]]
}

# Build the tree level by level from the loads up, each buffer at the centre
# of its group. Its nets are kept from later repair, which would take the
# enable for a constant under the functional mode's case analysis.
set net [[$block findBTerm scan_en] getNet]
while {[llength [$net getITerms]] == 1} {
  set port_buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match *buf* [[$port_buffer getMaster] getName]]} {
    break
  }
  set net [[$port_buffer findITerm X] getNet]
}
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
  set groups [::scan_enable_groups $loads $fanout]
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
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] -load_pins $pins \
      -location [list $x $y] -buffer_name scan_enable_${level}_$index -net_name scan_enable_${level}_$index
    incr index
    incr count
  }
  puts "Scan enable: level $level, [llength $loads] loads in [llength $groups] groups"
  incr level
}
foreach tree_net [$block getNets] {
  if {[string match scan_enable_* [$tree_net getName]]} {
    set_dont_touch [get_nets [$tree_net getName]]
  }
}
puts "Scan enable: $count buffers in $level levels"
