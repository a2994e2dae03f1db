# Top steps after detailed placement

# Put each engine's boundary reset among the registers that it releases
# Global placement weighs the reset pin's net as much as the loads. In the
# 150 MHz grade it left engine 2's synchronizer in the south band with its
# registers in the north band, about 6 mm of routing away around the engine
# array, and the release missed its recovery check by 0.78 ns. The unit moves
# to the load nearest the middle of its loads, found through the repair's
# buffers, and the routing step buffers the net again from there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set units [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(g_engine.*\.u_boundary_reset)\.} [$inst getName] -> unit]} {
    dict lappend units $unit $inst
  }
}

dict for {unit cells} $units {
  # Follow the release from the second stage through buffers and the test
  # bypass mux to the reset pins, and take the mux along
  set nets {}
  foreach cell $cells {
    if {[string match *.u_second [$cell getName]]} {
      lappend nets [[$cell findITerm Q] getNet]
    }
  }
  set loads {}
  while {[llength $nets] > 0} {
    set further {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || [lsearch -exact $cells $inst] >= 0} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {_(buf|inv|mux2)_\d+$} $master all kind]} {
          if {$kind eq "mux2"} {
            lappend cells $inst
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        } elseif {[[$pin getMTerm] getName] eq "RESET_B" || [[$inst getMaster] isBlock]} {
          set box [$pin getBBox]
          lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
        }
      }
    }
    set nets $further
  }

  # Take the register load nearest the median of all loads
  set middle_x [lindex [lsort -integer [lmap load $loads {lindex $load 0}]] [expr {[llength $loads] / 2}]]
  set middle_y [lindex [lsort -integer [lmap load $loads {lindex $load 1}]] [expr {[llength $loads] / 2}]]
  set best {}
  foreach load $loads {
    lassign $load x y inst
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  set place [[lindex $best 1] getLocation]
  foreach cell $cells {
    $cell setLocation {*}$place
  }
  puts "Boundary reset $unit: [llength $loads] loads, placed beside [[lindex $best 1] getName]\
    at ([expr {[lindex $place 0] / $dbu}], [expr {[lindex $place 1] / $dbu}]) um"
}
detailed_placement

source [file join [file dirname [info script]] place_report.tcl]
