# Floorplan and scan check

set level $::env(LEVEL)
set failures 0

proc pass {message} {
  puts "check: pass  $message"
}

proc fail {message} {
  puts "check: FAIL  $message"
  incr ::failures
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

# Read the flow's settings of this level
set settings [dict create]
set config [open $::env(CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  if {![dict exists $::settings $name]} {
    fail "setting $name is missing"
    return 0
  }
  return [dict get $::settings $name]
}

foreach lef $::env(LEFS) {
  read_lef $lef
}

# Measure a design: core box from rows and macros, areas in square um
proc load_layout {def} {
  if {[[ord::get_db] getChip] ne "NULL"} {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  read_def $def
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach row [$block getRows] {
    lappend boxes [$row getBBox]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set core [list Inf Inf -Inf -Inf]
  foreach box $boxes {
    lassign $core x0 y0 x1 y1
    set core [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  set ::core [lmap value $core {expr {double($value) / $dbu}}]
  set die [$block getDieArea]
  set ::die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
  set ::dbu $dbu
  return $block
}

proc box_of {object} {
  set box [$object getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}]
}

proc pin_box {port} {
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      return [list [expr {double([$shape xMin]) / $::dbu}] [expr {double([$shape yMin]) / $::dbu}] \
        [expr {double([$shape xMax]) / $::dbu}] [expr {double([$shape yMax]) / $::dbu}] \
        [[$shape getTechLayer] getName]]
    }
  }
  return {}
}

proc macros {block} {
  lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}
}

proc near {a b} {
  expr {abs($a - $b) < 0.01}
}

proc signal_ports {block} {
  lmap port [$block getBTerms] {expr {[$port getSigType] in {POWER GROUND} ? [continue] : $port}}
}

# Routing layers
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
expect {[setting MAX_ROUTING_LAYER] eq "Metal5"} "signals route up to Metal5 (MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER])"
expect {[setting MIN_ROUTING_LAYER] in $layers} "signals route from [setting MIN_ROUTING_LAYER]"
expect {[setting CTS_CLUSTER_SIZE] <= 8} "clock tree leaves within the fanout limit of 8 (CTS_CLUSTER_SIZE [setting CTS_CLUSTER_SIZE])"

# Floorplan utilization of the engine, after the scan swap
if {$level eq "engine"} {
  set block [load_layout $::env(FLOORPLAN_DEF)]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  lassign $core x0 y0 x1 y1
  set utilization [expr {100.0 * $area / ($x1 - $x0) / ($y1 - $y0)}]
  set target [expr {100.0 * [setting OUTLINE_UTILIZATION]}]
  expect {abs($utilization - $target) <= 1.0} \
    "engine utilization at the floorplan [format %.2f $utilization]% against [format %.0f $target]% +-1"
}

set block [load_layout $::env(PLACED_DEF)]
lassign $core core_left core_bottom core_right core_top
lassign $die die_left die_bottom die_right die_top
set keepout [setting MACRO_KEEPOUT]

# Keep-outs around macros
set crowded 0
foreach macro [macros $block] {
  lassign [box_of $macro] x0 y0 x1 y1
  set x0 [expr {$x0 - $keepout + 0.01}]
  set y0 [expr {$y0 - $keepout + 0.01}]
  set x1 [expr {$x1 + $keepout - 0.01}]
  set y1 [expr {$y1 + $keepout - 0.01}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    lassign [box_of $inst] a0 b0 a1 b1
    if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
      incr crowded
    }
  }
}
expect {$crowded == 0} "no cell inside the $keepout um keep-out of a macro ($crowded found)"

# Supply pins
set supply_layer [expr {$level eq "engine" ? "TopMetal1" : "TopMetal2"}]
foreach net {VDD VSS} {
  set port [$block findBTerm $net]
  set found [expr {$port eq "NULL" ? {} : [lindex [pin_box $port] 4]}]
  expect {$found eq $supply_layer} "$net pins on $supply_layer (found '$found')"
}

# Signal pins stay within the signal layers
set high 0
foreach port [signal_ports $block] {
  if {[lindex [pin_box $port] 4] ni $layers} {
    incr high
  }
}
expect {$high == 0} "every signal pin on Metal1 to Metal5 ($high elsewhere)"

# Scan chains: follow each scan input through buffers, inverters, scan
# registers and hardened blocks to a scan output
proc chain_next {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      foreach port [$net getBTerms] {
        if {[regexp {^scan_out\[\d+\]$} [$port getName]] && [$port getIoType] eq "OUTPUT"} {
          return [list port $port]
        }
      }
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        set inst [$pin getInst]
        set term [[$pin getMTerm] getName]
        if {$term eq "SCD"} {
          return [list register $inst]
        }
        if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $term -> bit]} {
          return [list block $inst $bit]
        }
        if {[regexp {_(buf|inv|dlygate\w+)_\d+$} [[$inst getMaster] getName] -> kind]} {
          lappend further [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
        }
      }
    }
    set nets $further
  }
  return {}
}

proc first_stage {inst} {
  set loads {}
  foreach pin [[[$inst findITerm Q] getNet] getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "SCD"} {
      lappend loads $pin
    }
  }
  expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"
    && [[[lindex $loads 0] getInst] findITerm SCD] ne "NULL"}
}

set on_chain [dict create]
set own 0
set passed 0
set bad_end 0
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[\d+\]$} [$port getName]]} {
    continue
  }
  set net [$port getNet]
  set last NULL
  set length 0
  set through {}
  set step [expr {$net eq "NULL" ? {} : [chain_next $net]}]
  while {[llength $step] > 0 && [lindex $step 0] ne "port" && $length <= [llength [$block getInsts]]} {
    lassign $step kind inst bit
    if {$kind eq "register"} {
      dict set on_chain [$inst getName] 1
      set last $inst
      incr length
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend through [$inst getName]
      set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
    }
    set step [expr {$net eq "NULL" ? {} : [chain_next $net]}]
  }
  if {[lindex $step 0] ne "port"} {
    fail "[$port getName] reaches no scan output"
    continue
  }
  set end [[lindex $step 1] getName]
  if {[llength $through] > 0} {
    incr passed
    pass "[$port getName] runs through $through to $end"
    continue
  }
  incr own
  pass "[$port getName] runs through $length scan registers to $end"
  if {$last ne "NULL" && [first_stage $last]} {
    incr bad_end
  }
}
set scan_registers 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_registers
  }
}
expect {$own == [setting SCAN_CHAINS]} "$own chains of the level's own against [setting SCAN_CHAINS]"
expect {[dict size $on_chain] == $scan_registers} "[dict size $on_chain] of $scan_registers scan registers on a chain"
expect {$bad_end == 0} "no chain ends on a possible synchronizer first stage ($bad_end found)"

# Engine: banks, pins
if {$level eq "engine"} {
  set north {}
  set south {}
  foreach macro [macros $block] {
    lassign [box_of $macro] x0 y0 x1 y1
    set orient [$macro getOrient]
    set name [string map {\\ {}} [$macro getName]]
    regexp {bank[^./]*?(\d+)} $name -> index
    if {$orient eq "R0" && [near $y1 $core_top]} {
      lappend north $index
    } elseif {$orient eq "MX" && [near $y0 $core_bottom]} {
      lappend south $index
    } else {
      fail "$name is $orient at ([format %.2f $x0], [format %.2f $y0]), neither R0 flush north nor MX flush south"
    }
  }
  expect {[lsort $north] eq {0 1}} "banks [lsort $north] R0 flush with the north edge"
  expect {[lsort $south] eq {2 3}} "banks [lsort $south] MX flush with the south edge"

  set band_bottom $core_bottom
  set band_top $core_top
  foreach macro [macros $block] {
    lassign [box_of $macro] x0 y0 x1 y1
    if {$y0 > ($core_bottom + $core_top) / 2} {
      set band_top [expr {min($band_top, $y0)}]
    } else {
      set band_bottom [expr {max($band_bottom, $y1)}]
    }
  }
  set astray {}
  foreach port [signal_ports $block] {
    lassign [pin_box $port] x0 y0 x1 y1
    if {$x0 eq "" || ![near $x0 $die_left] || $y0 < $band_bottom || $y1 > $band_top} {
      lappend astray [$port getName]
    }
  }
  expect {[llength $astray] == 0} "every port on the west edge between the bank rows ([llength $astray] astray: [lrange $astray 0 4])"
}

# Top: outline, engines, buffers, pins
if {$level eq "tracker"} {
  set ratio [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
  expect {abs($ratio - 1.5) <= 0.01} "outline [format %.1f [expr {$die_right - $die_left}]] x [format %.1f [expr {$die_top - $die_bottom}]] um, [format %.3f $ratio]:1"

  set engines [dict create]
  foreach index {0 1 2 3} {
    set inst [$block findInst u_engine$index]
    if {$inst eq "NULL"} {
      fail "u_engine$index is missing"
      continue
    }
    dict set engines $index [box_of $inst]
    set orient [$inst getOrient]
    set wanted [expr {$index < 2 ? "R0" : "MY"}]
    expect {$orient eq $wanted} "u_engine$index is $orient, wanted $wanted"
  }
  if {[dict size $engines] == 4} {
    lassign [dict get $engines 0] a0 b0 a1 b1
    lassign [dict get $engines 1] c0 d0 c1 d1
    lassign [dict get $engines 2] e0 f0 e1 f1
    expect {$b0 > $d1 && $e0 > $a1} "u_engine0 north-west, u_engine1 below it, u_engine2 east of it"
    set across [expr {$e0 - $a1}]
    set between [expr {$b0 - $d1}]
    expect {$across > 0 && $across <= 25.0} "channel between west and east engines [format %.2f $across] um, at most 25"
    expect {$between > 0 && $between <= 25.0} "channel between north and south engines [format %.2f $between] um, at most 25"

    set middle_y [expr {($die_bottom + $die_top) / 2}]
    set memories [lmap macro [macros $block] {expr {[string match u_engine* [$macro getName]] ? [continue] : $macro}}]
    foreach memory $memories {
      lassign [box_of $memory] x0 y0 x1 y1
      set name [string map {\\ {}} [$memory getName]]
      set orient [$memory getOrient]
      if {[string match -nocase *seed* $name]} {
        expect {$orient eq "R90" && [near $x0 $core_left] && $x1 + $keepout <= $a0 && $y0 > $middle_y} \
          "seed buffer $name $orient on the west edge of the west strip, north half, pins facing east"
      } elseif {[string match -nocase *track* $name]} {
        expect {$orient eq "R270" && $x1 <= $core_right && $core_right - $x1 < 0.48 && $x0 - $keepout >= $e1 && $y1 < $middle_y} \
          "track buffer $name $orient on the east edge of the east strip, south half, pins facing west"
      } else {
        fail "memory $name belongs to no buffer"
      }
    }
  }

  set astray {}
  foreach port [signal_ports $block] {
    set name [$port getName]
    lassign [pin_box $port] x0 y0 x1 y1
    if {$x0 eq ""} {
      lappend astray $name
      continue
    }
    if {[regexp {^(link|seed_|clk_|rst_)} $name]} {
      set good [near $x0 $die_left]
    } elseif {[regexp {^track_} $name]} {
      set good [near $x1 $die_right]
    } elseif {[regexp {^(scan_|test_mode)} $name]} {
      set good [expr {[near $y0 $die_bottom] && $x1 <= ($die_left + $die_right) / 2}]
    } else {
      set good 0
    }
    if {!$good} {
      lappend astray $name
    }
  }
  expect {[llength $astray] == 0} "ports on their edges ([llength $astray] astray: [lrange $astray 0 4])"
  expect {$passed == 16} "$passed engine chains joined to the top's scan ports, against 16"

  # Compare the die and every pin with the first release's, which each grade
  # must keep to drop into the chip's floorplan
  set positions [open [file join [file dirname $::env(CONFIG)] [file tail [setting TOP_PIN_POSITIONS]]]]
  set placed [dict create]
  foreach port [signal_ports $block] {
    lassign [pin_box $port] x0 y0 x1 y1
    if {$x0 ne ""} {
      dict set placed [$port getName] [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
  }
  set moved {}
  set listed 0
  foreach line [split [read $positions] \n] {
    if {[regexp {^# Die 0 0 ([0-9.]+) ([0-9.]+) um} $line -> width height]} {
      expect {[near $die_right $width] && [near $die_top $height]} \
        "die [format %.2f $die_right] x [format %.2f $die_top] um, against the first release's $width x $height um"
    } elseif {[regexp {^place_pin -pin_name \{(\S+)\} .*-location \{([0-9.]+) ([0-9.]+)\}} $line -> name x y]} {
      incr listed
      if {![dict exists $placed $name]} {
        lappend moved $name
        continue
      }
      lassign [dict get $placed $name] px py
      if {abs($px - $x) > 0.001 || abs($py - $y) > 0.001} {
        lappend moved $name
      }
    }
  }
  close $positions
  expect {$listed == [llength [signal_ports $block]] && [llength $moved] == 0} \
    "$listed pins at the first release's positions, of [llength [signal_ports $block]] ([llength $moved] moved: [lrange $moved 0 4])"
}

# Engine: the first release's outline
if {$level eq "engine"} {
  set height [setting OUTLINE_CORE_HEIGHT]
  expect {[near [expr {$core_top - $core_bottom}] $height]} \
    "core height [format %.2f [expr {$core_top - $core_bottom}]] um, against the first release's $height um"
}

if {$failures > 0} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
