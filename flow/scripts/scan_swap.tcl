# Scan register swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each register by its scan twin under the same name, with the scan
# data looped to its own output until the chains are stitched. The swap must
# come before the power grid, which ties the supply pins of every cell.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_df* [$master getName]]} {
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "No scan twin for [$master getName]."
  }
  set name [$inst getName]
  set placement [$inst getPlacementStatus]
  set origin [$inst getOrigin]
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set term [[$pin getMTerm] getName]
    $pin disconnect
    [$scan findITerm $term] connect $net
  }
  odb::dbInst_destroy $inst

  set output [[$scan findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_q"]
    [$scan findITerm Q] connect $output
  }
  [$scan findITerm SCD] connect $output
  [$scan findITerm SCE] connect $scan_enable
  if {$placement ne "NONE"} {
    $scan setOrigin {*}$origin
    $scan setPlacementStatus $placement
  }
  incr swapped
}

puts "Scan swap: $swapped registers now scan registers"

source $::env(SCAN_TIMING_TCL)
