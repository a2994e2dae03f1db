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

# Take the repair's buffers off the reset nets
# Each round of repair added buffers to the nets from the two reset pins to
# the synchronizers across the die. rst_core_n reached the east strip's
# synchronizer through 53 of them, in clumps of up to 11 small buffers at
# one place, and missed its bound of 7.0 ns. From the synchronizers on, the
# rounds left pairs of sg13g2_buf_16 every 68 um along the north band, 0.1 ns
# each, and the core reset reached event_close 0.06 ns inside its recovery
# check at 150 MHz, with an engine's boundary reset 0.78 ns outside it. The
# repair below buffers each of these nets once, from its driver. The reset
# trees' own buffers stay. Hold delay cells that the clock tree's repair put
# on these nets go too, because the buffers behind one were left in place.
# At 150 MHz one on rst_core_n kept a chain of the repair's buffers, and an
# engine's boundary reset missed its bound by 1.09 ns at its bypass mux. The
# repair after global routing restores the hold that they gave.
set reset_nets {}
foreach port [get_ports {rst_core_n rst_link_n}] {
  lappend reset_nets [[$block findBTerm [get_full_name $port]] getNet]
}
foreach inst [$block getInsts] {
  if {[string match *.u_release.u_second [$inst getName]]} {
    lappend reset_nets [[$inst findITerm Q] getNet]
  }
}
set reset_buffers {}
# Follow each net through buffers and delay cells, and through the first mux
# after a synchronizer, which bypasses it in test mode
foreach net $reset_nets {
  set nets [list $net 0]
  while {[llength $nets] > 0} {
    set further {}
    foreach {net muxed} $nets {
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        set master_name [[$inst getMaster] getName]
        if {![$pin isInputSignal] || ![regexp {_(buf|dlygate\w+|mux2)_\d+$} $master_name all kind] || [$inst isDoNotTouch]} {
          continue
        }
        if {$kind eq "mux2" && $muxed} {
          continue
        }
        if {$kind ne "mux2" && ![string match reset_tree* [$inst getName]]} {
          lappend reset_buffers [$inst getName]
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend further [$output getNet] [expr {$muxed || $kind eq "mux2"}]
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
