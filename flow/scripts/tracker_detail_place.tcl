# Top steps after detailed placement

# Put each engine's boundary registers at its pins, and its boundary reset
# among them
# Placement weighs the far ends of these registers as much as the engine's
# pins, and left engine_ready of engine 2 in the south-west corner of the
# 150 MHz top with its synchronizer by the engine's pins in the east strip.
# Once across the die, the release missed its recovery check by 0.54 ns,
# because repair buffers reset nets every 68 um. Each register that the unit
# releases moves beside the engine pin that it serves, as a boundary
# register must stand, and the unit moves to the register nearest the middle
# of them. Repair then buffers the registers' far ends, which have the
# period, and the routing step buffers the reset net again from there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set room [expr {round(($::env(MACRO_KEEPOUT) + 2.0) * $dbu)}]
set units [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(g_engine.*\.u_boundary_reset)\.} [$inst getName] -> unit]} {
    dict lappend units $unit $inst
  }
}

# Find the engine pin behind a register's D or ahead of its Q, through
# buffers and inverters
proc ::engine_pin {register} {
  set net [[$register findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq {}} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return $driver
    }
    if {![regexp {_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  set nets [list [[$register findITerm Q] getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal]} {
          continue
        }
        if {[[$inst getMaster] isBlock]} {
          return $pin
        }
        if {[regexp {_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
  return {}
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

  # Move each register beside its engine pin, outside the keep-out on the
  # side that the pin faces
  set moved 0
  set loads [lmap load $loads {
    lassign $load x y inst
    if {![[$inst getMaster] isBlock]} {
      set pin [::engine_pin $inst]
      if {$pin ne {}} {
        set engine [[$pin getInst] getBBox]
        set pin_box [$pin getBBox]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {[$pin_box xMin] - [$engine xMin] < [$engine xMax] - [$pin_box xMax]} {
          set x [expr {[$engine xMin] - $room - [[$inst getMaster] getWidth]}]
        } else {
          set x [expr {[$engine xMax] + $room}]
        }
        $inst setLocation $x $y
        incr moved
      }
    }
    list $x $y $inst
  }]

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
  puts "Boundary reset $unit: [llength $loads] loads, $moved registers moved to their engine pins, the unit\
    beside [[lindex $best 1] getName] at ([expr {[lindex $place 0] / $dbu}], [expr {[lindex $place 1] / $dbu}]) um"
}
detailed_placement

source [file join [file dirname [info script]] place_report.tcl]
