# Top routing preparation

source $::env(ROUTING_LAYERS_TCL)

# Protect the engines' inputs
# Sign-off's antenna check reads the gate area of the engines' input pins
# from their abstract and failed nets that the router's own check passed.
# A diode beside each engine input, placed before routing, protects them.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || ![$pin isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master "engine_diode_$count"]
    [$diode findITerm A] connect $net
    set box [$pin getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    incr count
  }
}
puts "Antenna diodes at the engines' inputs: $count"
global_connect

# Repair the loads that the diodes add
# One repeater drove 380 fF against the limit of 300 once its diodes were in.
repair_design
global_connect
detailed_placement
check_placement
