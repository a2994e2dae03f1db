# Top routing preparation

source $::env(ROUTING_LAYERS_TCL)

# Protect the memories' inputs
# A diode beside each memory input, placed before routing, protects it. The
# engines' inputs have buffers beside them from placement on.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $::env(ENGINE_MASTER)} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || ![$pin isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master "memory_diode_$count"]
    [$diode findITerm A] connect $net
    set box [$pin getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    incr count
  }
}
puts "Antenna diodes at the memories' inputs: $count"
global_connect

# Take the buffers off the reset pins' nets and the engines' boundary resets
# Each round of repair added buffers to the nets from the two reset pins to
# the synchronizers across the die. rst_core_n reached the east strip's
# synchronizer through 53 of them, in clumps of up to 11 small buffers at
# one place, and missed its bound of 7.0 ns. An engine's boundary reset,
# placed in the south band with its registers in the north band, reached
# them through 40 buffers 60 um apart and missed recovery by 0.49 ns at
# 150 MHz. The repair below then buffers each of these nets once, from its
# driver.
set reset_nets {}
foreach port [get_ports {rst_core_n rst_link_n}] {
  lappend reset_nets [[$block findBTerm [get_full_name $port]] getNet]
}
foreach inst [$block getInsts] {
  if {![regexp {^g_engine.*\.u_boundary_reset\.} [$inst getName]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![regexp {\.u_boundary_reset\.} [[$load getInst] getName]]} {
        lappend reset_nets $net
        break
      }
    }
  }
}
set reset_buffers {}
foreach net $reset_nets {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set further {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isInputSignal] && [regexp {_buf_\d+$} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
          lappend reset_buffers [$inst getName]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
}
puts "Buffers taken off [llength $reset_nets] reset nets: [llength $reset_buffers]"
if {[llength $reset_buffers] > 0} {
  remove_buffers {*}$reset_buffers
}

# Repair the loads that the diodes add
# One repeater drove 380 fF against the limit of 300 once its diodes were in.
repair_design
global_connect
detailed_placement
check_placement
