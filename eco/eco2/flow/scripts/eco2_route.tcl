# ECO 2: route the changed nets on Metal1 to Metal3

# Read the pruned layout and the nets to join, each with its pins
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]
set routed [dict create]
set file [open $::env(ECO_ROUTE_LIST)]
foreach line [split [read $file] \n] {
  set fields [lsearch -all -inline -not -exact [split [string trim $line] " "] {}]
  if {[llength $fields] > 0} {
    set items {}
    set rest [lrange $fields 1 end]
    while {[llength $rest] > 0} {
      switch [lindex $rest 0] {
        pin {
          lappend items [lrange $rest 0 2]
          set rest [lrange $rest 3 end]
        }
        box {
          lappend items [lrange $rest 0 5]
          set rest [lrange $rest 6 end]
        }
        default {
          error "ECO: cannot read the route list at '$rest'"
        }
      }
    }
    dict set routed [lindex $fields 0] $items
  }
}
close $file
puts "ECO: [dict size $routed] nets to route"

# Hold every net's wiring as special wiring of its own net, so that the
# router moves none of it. A routed net keeps only the pins that the plan
# names, one for each part of its kept wiring and each new pin.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        # A box of odd size both ways is widened by a grid step; it is only
        # an obstacle here
        set x1 [$shape xMax]
        if {($x1 - [$shape xMin]) % 2 && ([$shape yMax] - [$shape yMin]) % 2} {
          incr x1 5
        }
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] $x1 [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
    incr held
  }
  if {![dict exists $routed [$net getName]]} {
    $net setSpecial
    continue
  }
  # A part of the kept wiring is joined at one of its wires, which stands as
  # a pin of the net here
  set keep {}
  set handle 0
  foreach item [dict get $routed [$net getName]] {
    if {[lindex $item 0] eq "pin"} {
      lappend keep "[lindex $item 1]/[lindex $item 2]"
      continue
    }
    lassign $item kind layer_name x0 y0 x1 y1
    set port [odb::dbBTerm_create $net "eco2_join_[incr handle]_[$net getId]"]
    $port setSigType SIGNAL
    $port setIoType INPUT
    set port_pin [odb::dbBPin_create $port]
    odb::dbBox_create $port_pin [[[ord::get_db] getTech] findLayer $layer_name] $x0 $y0 $x1 $y1
    $port_pin setPlacementStatus PLACED
  }
  foreach term [$net getITerms] {
    if {[lsearch -exact $keep "[[$term getInst] getName]/[[$term getMTerm] getName]"] < 0} {
      $term disconnect
    }
  }
  if {[llength [$net getITerms]] != [llength $keep]} {
    error "ECO: net [$net getName] keeps [llength [$net getITerms]] pins of the [llength $keep] planned"
  }
}
puts "ECO: $held nets held"

# Route below Metal4
set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
global_route -verbose
# Antennas are cured with metal bridges alone, since no cell may be added
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(ECO_MAX_LAYER) -bridge_antennas -no_timing \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -output_drc $::env(ECO_DRC_REPORT) -verbose 1
# Cure the antenna violations left with metal bridges, then route again
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(ECO_MAX_LAYER) -bridge_antennas -no_timing \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -output_drc $::env(ECO_DRC_REPORT) -verbose 1
}
check_antennas -verbose
write_def $::env(ECO_ROUTED_DEF)
