# Spare gate on a routed path

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(SPARE_TIMING_OUT)

# Read the copy of the routed engine at the slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(SPARE_TIMING_DB)
read_sdc constraints/engine_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give every routing layer sign-off's capacitance for the slow corner, as
# the repair on the routed extraction does, and estimate wires from the
# placement on Metal3 across and Metal2 up
set ::env(PLATFORM_DIR) $platform
set ::env(TECH_LEF) $platform/lef/sg13g2_tech.lef
source flow/scripts/layer_rc.tcl
set scale [dict get $::env(ROUTE_RC_SCALES) slow]
set tech [[ord::get_db] getTech]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set wire_r($name) [expr {[$layer getResistance] / $width / 1000.0}]
  set wire_c($name) [expr {[$layer getCapacitance] * $width * $scale}]
}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set_layer_rc -layer $name -resistance $wire_r($name) -capacitance $wire_c($name)
}
set_wire_rc -h_resistance $wire_r(Metal3) -h_capacitance $wire_c(Metal3) \
  -v_resistance $wire_r(Metal2) -v_capacitance $wire_c(Metal2)

# Route globally with the engine's layers and capacity
source flow/scripts/routing_layers.tcl
global_route

# Report the engine's worst setup on placement estimates
estimate_parasitics -placement
puts "spare timing: [$block getName] from $::env(SPARE_TIMING_DB), worst setup [format %.3f [worst_slack -max]] ns\
  on placement estimates, capacitance x$scale"

proc ::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc ::distance {a b} {
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $::dbu}
}

proc ::arrival {path_end} {
  get_property [lindex [get_property $path_end points] end] arrival
}

# Collect the spare NAND2 gates
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g[0-9]+_nand_0$} [$inst getName]]} {
    lappend spares [list $inst [::centre $inst]]
  }
}
if {[llength $spares] == 0} {
  puts "spare timing: FAIL, no spare NAND2 (spare_g*_nand_0) in $::env(SPARE_TIMING_DB)"
  exit 1
}
puts "spare timing: [llength $spares] spare NAND2 gates"

# Find a register-to-register stage whose driver sits beside its load and
# has a spare NAND2 just inside the reach
# The spare's wire loads the driver for all of its fanout, so every path
# through the driver must have the floor, which covers the largest delay
# that a spare at the reach adds.
set reach 150.0
set slack_floor 1.0
set found {}
set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_min $slack_floor \
  -sort_by_slack]
puts "spare timing: searching [llength $ends] endpoints with at least $slack_floor ns"
foreach end $ends {
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  if {![regexp {/D$} [get_full_name $end_pin]] || ![regexp {/Q$} [get_full_name $start_pin]]} {
    continue
  }
  set pins [lreverse [[$end path] pins]]
  set first [lsearch -exact $pins $start_pin]
  if {$first < 0} {
    continue
  }
  foreach {driver_pin load_pin} [lrange $pins $first end] {
    set driver [sta::sta_to_db_inst [$driver_pin instance]]
    set load [sta::sta_to_db_inst [$load_pin instance]]
    if {[string match spare_* [$driver getName]] || [[$driver getMaster] getType] ne "CORE"} {
      continue
    }
    set driver_at [::centre $driver]
    if {[::distance $driver_at [::centre $load]] > 10.0} {
      continue
    }
    set nearest {}
    foreach spare $spares {
      lassign $spare inst at
      set d [::distance $driver_at $at]
      if {$d <= $reach && $d >= $reach - 10.0 && ($nearest eq {} || $d > [lindex $nearest 0])} {
        set nearest [list $d $inst]
      }
    }
    if {$nearest eq {}} {
      continue
    }
    set through [lindex [find_timing_paths -through $driver_pin -path_delay max] 0]
    if {[get_property $through slack] >= $slack_floor} {
      set found [list [lindex $nearest 0] $end $driver_pin $load_pin [lindex $nearest 1]]
      break
    }
  }
  if {$found ne {}} {
    break
  }
}
if {$found eq {}} {
  puts "spare timing: FAIL, no stage with $slack_floor ns has a spare NAND2 between [expr {$reach - 10.0}] and $reach um\
    from a driver beside its load"
  exit 1
}
lassign $found spare_distance end driver_pin load_pin spare
set start_pin [get_property $end startpoint]
set end_pin [get_property $end endpoint]
set driver [sta::sta_to_db_inst [$driver_pin instance]]
set load [sta::sta_to_db_inst [$load_pin instance]]
puts "spare timing: path [get_full_name $start_pin] to [get_full_name $end_pin]"
puts "spare timing: stage [get_full_name $driver_pin] ([[$driver getMaster] getName]) to [get_full_name $load_pin]\
  ([[$load getMaster] getName]), [format %.1f [::distance [::centre $driver] [::centre $load]]] um apart"
puts "spare timing: [$spare getName] [format %.1f $spare_distance] um from the driver,\
  [format %.1f [::distance [::centre $spare] [::centre $load]]] um from the load"

# Time the path on one source of parasitics
# Estimates made after an extraction in the same session differ from those
# made before it, so extraction comes last, and the flow's own extraction at
# the slow corner stands for the engine before the change.
proc ::time_path {tag source through} {
  if {$source eq "extraction" && $tag eq "before"} {
    read_spef $::env(SPARE_TIMING_SPEF)
  } elseif {$source eq "extraction"} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $::out/engine_$tag.spef
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $::scale PF/" $::out/engine_$tag.spef > $::out/engine_${tag}_slow.spef
    read_spef $::out/engine_${tag}_slow.spef
  } else {
    estimate_parasitics -$source
  }
  set path_end [lindex [find_timing_paths -from $::start_pin -through $through -to $::end_pin -path_delay max] 0]
  if {$path_end eq {}} {
    puts "spare timing: FAIL, no path from [get_full_name $::start_pin] through [get_full_name $through] $tag"
    exit 1
  }
  set arrival [::arrival $path_end]
  set slack [get_property $path_end slack]
  report_checks -from $::start_pin -through $through -to $::end_pin -path_delay max \
    -fields {slew cap input_pin} -digits 3 > $::out/path_${tag}_$source.rpt
  puts "spare timing: $tag, $source: arrival [format %.3f $arrival] ns, slack [format %.3f $slack] ns,\
    worst setup [format %.3f [worst_slack -max]] ns"
  dict set ::timing $source $tag [list $arrival $slack]
}

set sources {placement global_routing extraction}
set timing {}
foreach source $sources {
  ::time_path before $source $load_pin
}

# Put the spare between the driver and the load as an inverter, with both
# inputs on the driver's net
# Every input of the group is tied low, so no NAND2 input can be held high
# without a second spare. The database refuses to rewire a dont_touch
# instance or net, so the marks are taken off this copy's spare and tie net.
global_route -start_incremental
set net [[sta::sta_to_db_pin $driver_pin] getNet]
set load_iterm [sta::sta_to_db_pin $load_pin]
$spare setDoNotTouch 0
foreach name {A B} {
  set iterm [$spare findITerm $name]
  [$iterm getNet] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
}
set spare_net [odb::dbNet_create $block spare_timing_net]
[$spare findITerm Y] connect $spare_net
$load_iterm disconnect
$load_iterm connect $spare_net

# Route the two nets again, globally and then in detail
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
set spare_out [get_pins [$spare getName]/Y]
foreach source {placement global_routing} {
  ::time_path after $source $spare_out
}
detailed_route -output_drc $out/route_drc.rpt -verbose 0
::time_path after extraction $spare_out

# Compare
foreach source $sources {
  lassign [dict get $timing $source before] arrival_before slack_before
  lassign [dict get $timing $source after] arrival_after slack_after
  puts "spare timing: $source: the spare adds [format %.3f [expr {$arrival_after - $arrival_before}]] ns of arrival\
    and costs [format %.3f [expr {$slack_before - $slack_after}]] ns of slack"
}
write_db $out/engine_spare.odb
