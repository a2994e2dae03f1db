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

# Floorplan utilization of the engine, after the scan swap and without spare cells
if {$level eq "engine"} {
  set block [load_layout $::env(FLOORPLAN_DEF)]
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      continue
    }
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

# Spare cells that a change in metal has put to use, one a line by
# instance name
set using [expr {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""}]
set used [dict create]
if {$using} {
  set used_file $::env(SPARE_USED)
  if {[catch {open $used_file} channel]} {
    fail "used spare cells: cannot read $used_file"
  } else {
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s*([^#\s]\S*)} $line -> name]} {
        dict incr used $name
      }
    }
    close $channel
  }
  puts "Spare cells used: [dict size $used] listed in $used_file"
}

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
set chain_length [dict create]
set instance_count [llength [$block getInsts]]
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
  while {[llength $step] > 0 && [lindex $step 0] ne "port" && $length <= $instance_count} {
    lassign $step kind inst bit
    if {$kind eq "register"} {
      incr length
      dict set on_chain [$inst getName] [list [$port getName] $length]
      set last $inst
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend through [$inst getName]
      set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
    }
    set step [expr {$net eq "NULL" ? {} : [chain_next $net]}]
  }
  dict set chain_length [$port getName] $length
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

# The spare flip-flops belong to no chain, and are checked with their groups.
# Used ones count as scan registers.
proc counts_as_register {name} {
  expr {![string match spare_* $name] || [dict exists $::used $name]}
}
set scan_registers 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [counts_as_register [$inst getName]]} {
    incr scan_registers
  }
}
set chained [llength [lmap name [dict keys $on_chain] {expr {[counts_as_register $name] ? $name : [continue]}}]]
expect {$own == [setting SCAN_CHAINS]} "$own chains of the level's own against [setting SCAN_CHAINS]"
expect {$chained == $scan_registers} "$chained of $scan_registers scan registers on a chain"
expect {$bad_end == 0} "no chain ends on a possible synchronizer first stage ($bad_end found)"

# Spare groups
set spare_start [clock milliseconds]

# Count a list of faults and name the first few
proc counted {items label {plural ""}} {
  set count [llength $items]
  if {$count != 1 && $plural ne ""} {
    set label $plural
  }
  if {$count == 0} {
    return "0 $label"
  }
  set text "$count $label: [join [lrange $items 0 3] ", "]"
  return [expr {$count > 4 ? "$text, ..." : $text}]
}

# Cells of a group by role
set spare_roles {
  flop_0 sg13g2_sdfrbpq_1 flop_1 sg13g2_sdfrbpq_1 inv_0 sg13g2_inv_2 inv_1 sg13g2_inv_2
  nand_0 sg13g2_nand2_2 nand_1 sg13g2_nand2_2 nor_0 sg13g2_nor2_2 nor_1 sg13g2_nor2_2
  aoi sg13g2_a21oi_2 oai sg13g2_o21ai_1 xor sg13g2_xor2_1 mux sg13g2_mux2_2 buf sg13g2_buf_2
  tie sg13g2_tielo
}

# Clock pins of registers, clock gates, memories and engines, by master
set clock_terms [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach term [$master getMTerms] {
      if {[$term getIoType] eq "INPUT" && [regexp {^(CLK|[AB]_CLK|clk_\w+)$} [$term getName]]} {
        dict lappend clock_terms [$master getName] [$term getName]
      }
    }
  }
}

# Sort the standard cells into spare groups and logic cells, and collect the
# nets on the clock pins of everything else. Centres are kept doubled, in
# database units, so that the distances below stay exact integers.
set groups [dict create]
set spare_gates [dict create]
set stray {}
set spare_count 0
set logic {}
set pending {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[dict exists $clock_terms $master_name] && ![string match spare_* $name]} {
    foreach term [dict get $clock_terms $master_name] {
      set net [[$inst findITerm $term] getNet]
      if {$net ne "NULL"} {
        lappend pending $net
      }
    }
  }
  if {[$master isBlock] || ![string match CORE* [$master getType]]} {
    continue
  }
  if {[string match spare_* $name]} {
    incr spare_count
    if {[regexp {^(spare_g\d{3})_(\w+)$} $name -> group role] && [dict exists $spare_roles $role]} {
      dict set groups $group $role $inst
    } elseif {[regexp {^spare_c\d{3}_gate$} $name]} {
      dict set spare_gates $name $inst
    } else {
      lappend stray $name
    }
    continue
  }
  if {[regexp {^sg13g2_(fill|decap|antenna)} $master_name]} {
    continue
  }
  set box [$inst getBBox]
  lappend logic [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}] $inst
}
set logic_count [expr {[llength $logic] / 3}]

# Clock network: from the clock pins back through buffers, inverters, clock
# gates and the clock mux to the clock ports. A buffer or inverter on it
# shows that the clock tree is built.
proc net_driver {net} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [list port $port]
    }
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [list cell [$pin getInst]]
    }
  }
  return {}
}

set clock_nets [dict create]
set tree_built 0
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lreplace $pending end end]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  lassign [net_driver $net] kind driver
  if {$kind ne "cell"} {
    continue
  }
  set master_name [[$driver getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_\d+$} $master_name]} {
    set inputs A
    if {![string match spare_* [$driver getName]]} {
      set tree_built 1
    }
  } elseif {[string match *lgcp* $master_name]} {
    set inputs CLK
  } elseif {[string match sg13g2_mux2_* $master_name]} {
    set inputs {A0 A1}
  } else {
    set inputs {}
  }
  foreach term $inputs {
    set net [[$driver findITerm $term] getNet]
    if {$net ne "NULL"} {
      lappend pending $net
    }
  }
}

# Read the committed list of the level and grade
set grade [expr {[info exists ::env(CORE_GRADE)] ? $::env(CORE_GRADE) : "137.5"}]
if {[info exists ::env(SPARE_GROUPS)]} {
  set group_file $::env(SPARE_GROUPS)
} else {
  set project [file dirname [file dirname [file normalize [info script]]]]
  set group_file [file join $project flow $level spare_groups[expr {$grade eq "137.5" ? "" : "_$grade"}].txt]
}
set listed [dict create]
set expected [dict create]
if {[catch {open $group_file} channel]} {
  puts "Spare groups: cannot read $group_file"
} else {
  foreach line [split [read $channel] \n] {
    if {[regexp {^(spare_g\d{3})\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(place|cts)\s*$} $line -> name x y stage]} {
      dict set listed $name [list $x $y]
      if {$stage eq "place" || $tree_built} {
        dict set expected $name $stage
      }
    }
  }
  close $channel
}
puts "Spare groups: [dict size $groups] groups, [dict size $spare_gates] spare clock gates and $spare_count spare\
  cells among $logic_count logic cells,\
  [dict size $listed] groups listed in $group_file, clock tree [expr {$tree_built ? "built" : "not built"}]"

# Count against the list: the groups of placement, and once the clock tree
# is built, those that its stage added
set missing [lsort [lmap name [dict keys $expected] {expr {[dict exists $groups $name] ? [continue] : $name}}]]
set unlisted [lsort [lmap name [dict keys $groups] {expr {[dict exists $expected $name] ? [continue] : $name}}]]
set late [llength [lsearch -all [dict values $expected] cts]]
expect {[dict size $expected] > 0 && [dict size $groups] == [dict size $expected] && [llength $missing] == 0} \
  "spare groups: [dict size $groups] placed against [dict size $expected] listed, $late of them from the clock\
  tree stage ([counted $missing missing], [counted $unlisted unlisted])"

# Place of each group, its lower left corner, against the list
set moved {}
set loose {}
dict for {group cells} $groups {
  set left Inf
  set bottom Inf
  foreach inst [dict values $cells] {
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    if {![$inst isFixed]} {
      lappend loose [$inst getName]
    }
  }
  if {[dict exists $listed $group]} {
    lassign [dict get $listed $group] x y
    if {abs(double($left) / $dbu - $x) > 0.0005 || abs(double($bottom) / $dbu - $y) > 0.0005} {
      lappend moved "$group at ([format %.3f [expr {double($left) / $dbu}]], [format %.3f [expr {double($bottom) / $dbu}]])"
    }
  }
}
expect {[dict size $groups] > 0 && [llength $moved] == 0 && [llength $loose] == 0} \
  "spare groups at their listed places and fixed ([counted $moved moved],\
  [counted $loose {cell not fixed} {cells not fixed}])"

# Mix: the 14 roles with their cells in every group
set wrong {}
dict for {group cells} $groups {
  foreach {role master_name} $spare_roles {
    if {![dict exists $cells $role] || [[[dict get $cells $role] getMaster] getName] ne $master_name} {
      lappend wrong ${group}_$role
    }
  }
}
expect {[dict size $groups] > 0 && [llength $wrong] == 0 && [llength $stray] == 0} \
  "every spare group holds its 14 cells ([counted $wrong {missing or of another cell}],\
  [counted $stray {stray spare cell} {stray spare cells}])"

# Used cells: each listed once, and each a gate or flip-flop of a group. The
# tie cell is refused, since the group's unused cells stay on its net.
set used_cells [dict create]
if {$using} {
  set unknown {}
  dict for {name count} $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend unknown "$name missing"
    } elseif {![regexp {^(spare_g\d{3})_(\w+)$} $name -> group role] || ![dict exists $groups $group $role]
        || [dict get $groups $group $role] ne $inst} {
      lappend unknown "$name not a spare cell"
    } elseif {$role eq "tie"} {
      lappend unknown "$name is its group's tie cell"
    } else {
      dict set used_cells $name [list $group $role $inst]
    }
    if {$count > 1} {
      lappend unknown "$name listed $count times"
    }
  }
  expect {[dict size $used] > 0 && [llength $unknown] == 0} \
    "used spare cells: [dict size $used] listed, [dict size $used_cells] of them gates or flip-flops of a\
    group ([counted $unknown fault faults])"
}
proc is_used {inst} {
  dict exists $::used_cells [$inst getName]
}

# Reach: bucket the spare cells by the reach, then search the buckets around
# each logic cell ring by ring until no nearer spare can lie further out
proc nearest_spare {x y size extent {buckets spare_bucket}} {
  upvar #0 $buckets spare_bucket
  set column [expr {$x / $size}]
  set row [expr {$y / $size}]
  set best Inf
  for {set ring 0} {$ring <= $extent} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      set step [expr {abs($i - $column) == $ring ? 1 : 2 * $ring}]
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j $step} {
        if {![info exists spare_bucket($i,$j)]} {
          continue
        }
        foreach {a b} $spare_bucket($i,$j) {
          set distance [expr {abs($a - $x) + abs($b - $y)}]
          if {$distance < $best} {
            set best $distance
          }
        }
      }
    }
    if {$best <= $ring * $size} {
      break
    }
  }
  return $best
}
# Leave the clock tree's buffers and inverters out of the logic cells, since
# a change in metal never touches the tree
set all_logic_count $logic_count
set tree_cells 0
set kept {}
foreach {x y inst} $logic {
  if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
    set on_tree 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [dict exists $clock_nets [[$pin getNet] getName]]} {
        set on_tree 1
      }
    }
    if {$on_tree} {
      incr tree_cells
      continue
    }
  }
  lappend kept $x $y $inst
}
set logic $kept
set logic_count [expr {[llength $logic] / 3}]
puts "Spare groups: $tree_cells clock tree cells left out of the $logic_count logic cells"

set reach [setting SPARE_REACH]
if {![string is double -strict $reach] || $reach * $dbu < 1} {
  fail "every logic cell within reach of a spare cell, which SPARE_REACH '$reach' does not give"
} else {
  set size [expr {2 * round($reach * $dbu)}]
  array unset spare_bucket
  array unset unused_bucket
  # A group's tie cell stays cover only while a gate or flip-flop of its group
  # is unused
  foreach cells [dict values $groups] {
    set unused_count [llength [lmap inst [dict values $cells] {expr {[is_used $inst] ? [continue] : $inst}}]]
    dict for {role inst} $cells {
      set box [$inst getBBox]
      set x [expr {[$box xMin] + [$box xMax]}]
      set y [expr {[$box yMin] + [$box yMax]}]
      lappend spare_bucket([expr {$x / $size}],[expr {$y / $size}]) $x $y
      if {![is_used $inst] && ($role ne "tie" || $unused_count > 1)} {
        lappend unused_bucket([expr {$x / $size}],[expr {$y / $size}]) $x $y
      }
    }
  }
  set extent [expr {2 * round(max($die_right - $die_left, $die_top - $die_bottom) * $dbu) / $size + 2}]
  if {[array size spare_bucket] == 0} {
    set extent 0
  }
  set worst -1
  set worst_cell NULL
  set beyond 0
  set lost {}
  foreach {x y inst} $logic {
    set distance [nearest_spare $x $y $size $extent]
    if {$using} {
      set before $distance
      set distance [nearest_spare $x $y $size $extent unused_bucket]
      if {$distance > $size && $before <= $size} {
        lappend lost $inst $distance $before
      }
    }
    if {$distance > $size && ($using == 0 || $before > $size)} {
      incr beyond
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_cell $inst
    }
  }
  if {$worst_cell eq "NULL"} {
    set worst_text "no logic cell"
  } elseif {$worst eq "Inf"} {
    set worst_text "no spare cell"
  } else {
    lassign [box_of $worst_cell] x0 y0 x1 y1
    set worst_text "worst [format %.2f [expr {$worst / 2.0 / $dbu}]] um at [$worst_cell getName]\
      ([format %.2f [expr {($x0 + $x1) / 2}]], [format %.2f [expr {($y0 + $y1) / 2}]])"
  }
  if {!$using} {
    expect {[array size spare_bucket] > 0 && $logic_count > 0 && $beyond == 0} \
      "every logic cell within $reach um of a spare cell ($worst_text, $beyond beyond)"
  } else {
    # A change in metal cannot add a spare, so a cell that only a used spare
    # covered is listed and counted, and does not fail the check
    set lost_count [expr {[llength $lost] / 3}]
    expect {[array size spare_bucket] > 0 && $logic_count > 0 && $beyond == 0} \
      "every logic cell within $reach um of an unused spare cell, or of a used one before the change\
      ($worst_text over the unused ones, $beyond beyond with no cover before, $lost_count lost cover)"
    foreach {inst distance before} $lost {
      lassign [box_of $inst] x0 y0 x1 y1
      puts "spare reach lost cell: [$inst getName] [format %.2f [expr {$distance / 2.0 / $dbu}]] um now,\
        [format %.2f [expr {$before / 2.0 / $dbu}]] um before, at ([format %.2f [expr {($x0 + $x1) / 2}]],\
        [format %.2f [expr {($y0 + $y1) / 2}]])"
    }
    puts "spare reach lost count: $lost_count logic cells beyond $reach um of every unused spare cell, within it\
      before the change (reported, not failed)"
  }
}

# Inputs on the group's tie net, which its own tie cell drives alone
set untied {}
dict for {group cells} $groups {
  set tie_net [$block findNet ${group}_low]
  set drivers {}
  if {$tie_net ne "NULL"} {
    foreach pin [$tie_net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend drivers "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      }
    }
    foreach port [$tie_net getBTerms] {
      lappend drivers [$port getName]
    }
  }
  if {$drivers ne [list ${group}_tie/L_LO]} {
    lappend untied "${group}_low driven by '[join $drivers]'"
  }
  dict for {role inst} $cells {
    if {[is_used $inst]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set term [[$pin getMTerm] getName]
      if {![$pin isInputSignal] || ([string match flop_* $role] && $term eq "CLK")} {
        continue
      }
      set net [$pin getNet]
      if {$net eq "NULL"} {
        lappend untied "[$inst getName]/$term open"
      } elseif {[$net getName] ne "${group}_low"} {
        lappend untied "[$inst getName]/$term on [$net getName]"
      }
    }
  }
}
expect {[dict size $groups] > 0 && [llength $untied] == 0} \
  "every spare input but the flip-flops' CLK on its group's tie net, driven by its tie cell\
  ([counted $untied fault faults][expr {$using ? ", [dict size $used_cells] used cells exempt" : ""}])"

# Outputs left open
set loaded {}
dict for {group cells} $groups {
  dict for {role inst} $cells {
    if {$role eq "tie" || [is_used $inst]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {[$pin isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend loaded "[$inst getName]/[[$pin getMTerm] getName] on [$net getName]"
      }
    }
  }
}
expect {[dict size $groups] > 0 && [llength $loaded] == 0} \
  "every spare output open ([counted $loaded {on a net with other pins}][expr {$using ? ", used cells exempt" : ""}])"

# Used cells: wired in, with no input but CLK left on the tie net or open,
# and the output driving a load
# An inverter whose input stays on the tie net gives a constant 1, which is
# how a change opens a spare clock gate, so an inverter that drives the GATE
# pins of spare clock gates alone may keep its input there.
proc enables_gates {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set loads 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    if {![dict exists $::spare_gates [[$pin getInst] getName]] || [[$pin getMTerm] getName] ne "GATE"} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

if {$using} {
  set idle {}
  dict for {name entry} $used_cells {
    lassign $entry group role inst
    set tied {}
    set faults {}
    foreach pin [$inst getITerms] {
      set term [[$pin getMTerm] getName]
      set net [$pin getNet]
      if {[$pin isInputSignal] && !([string match flop_* $role] && $term eq "CLK")} {
        if {$net eq "NULL"} {
          lappend faults "input $term open"
        } elseif {[$net getName] eq "${group}_low"} {
          lappend tied $term
        }
      } elseif {[$pin isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} {
        lappend faults "output $term open"
      }
    }
    if {[llength $tied] > 0 && !([string match inv_* $role] && [enables_gates $inst])} {
      set faults [linsert $faults 0 "left on its tie net ([join $tied {, }])"]
    }
    puts "Spare cells used: $name ([[$inst getMaster] getName]) [expr {[llength $faults] ? [join $faults {, }] : "wired in"}]"
    lappend idle {*}[lmap fault $faults {expr {"$name $fault"}}]
  }
  expect {[dict size $used_cells] > 0 && [llength $idle] == 0} \
    "[dict size $used_cells] used spare cells wired in, no input but CLK on the group's tie net or open, every\
    output loaded ([counted $idle fault faults])"
}

# Spare clock gates and flip-flops: from each flip-flop's CLK up through
# buffers and inverters to a spare clock gate, and from the gate's CLK up to
# a clock port or the clock mux with no other gate on the way, from a leaf of
# the tree once it is built
proc clock_root {net} {
  set path {}
  while {[llength $path] < 64} {
    if {$net eq "NULL"} {
      return [list "CLK open" $path]
    }
    lappend path [$net getName]
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      if {[dict exists $::clock_nets [$net getName]]} {
        return [list {} $path [$driver getName]]
      }
      return [list "on port [$driver getName], which clocks no register" $path]
    }
    if {$kind eq ""} {
      return [list "on undriven [$net getName]" $path]
    }
    set master_name [[$driver getMaster] getName]
    if {[string match *lgcp* $master_name]} {
      return [list "gated by [$driver getName]" $path]
    }
    if {[string match sg13g2_mux2_* $master_name] && [dict exists $::clock_nets [$net getName]]} {
      return [list {} $path [$driver getName]]
    }
    if {![regexp {^sg13g2_(buf|inv)_\d+$} $master_name]} {
      return [list "driven by [$driver getName] ($master_name)" $path]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list "more than 64 stages from a root" $path]
}

proc gate_above {net} {
  set path {}
  while {[llength $path] < 64} {
    if {$net eq "NULL"} {
      return [list "CLK open" $path]
    }
    lappend path [$net getName]
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [list "on an ungated leaf of port [$driver getName]" $path]
    }
    if {$kind eq ""} {
      return [list "on undriven [$net getName]" $path]
    }
    set name [$driver getName]
    set master_name [[$driver getMaster] getName]
    if {[dict exists $::spare_gates $name]} {
      return [list {} $path $driver]
    }
    if {[string match *lgcp* $master_name]} {
      return [list "gated by $name, no spare clock gate" $path]
    }
    if {[string match sg13g2_mux2_* $master_name] && [dict exists $::clock_nets [$net getName]]} {
      return [list "on an ungated leaf of the clock mux $name" $path]
    }
    if {![regexp {^sg13g2_(buf|inv)_\d+$} $master_name]} {
      return [list "driven by $name ($master_name)" $path]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list "more than 64 stages below a gate" $path]
}

set gate_flops [dict create]
set gated {}
set chained_spares {}
set flops 0
dict for {group cells} $groups {
  foreach role {flop_0 flop_1} {
    if {![dict exists $cells $role]} {
      continue
    }
    set flop [dict get $cells $role]
    incr flops
    lassign [gate_above [[$flop findITerm CLK] getNet]] fault path gate
    if {$fault ne ""} {
      lappend gated "[$flop getName] $fault"
    } else {
      dict lappend gate_flops [$gate getName] $flop
      foreach name $path {
        dict set clock_nets $name 1
      }
    }
    if {[is_used $flop]} {
      continue
    }
    if {[dict exists $on_chain [$flop getName]]} {
      lappend chained_spares "[$flop getName] on a chain"
    }
    set net [[$flop findITerm Q] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend chained_spares "[$flop getName]/Q read on [$net getName]"
    }
    foreach term {SCD SCE} {
      set net [[$flop findITerm $term] getNet]
      if {$net eq "NULL" || [$net getName] ne "${group}_low"} {
        lappend chained_spares "[$flop getName]/$term not tied"
      }
    }
  }
}
set sizes [lsort -integer -unique [lmap served [dict values $gate_flops] {llength $served}]]
set size_text [expr {[llength $sizes] ? "[join $sizes { or }] flip-flops a gate" : "none gated"}]
expect {$flops > 0 && [llength $gated] == 0} \
  "$flops spare flip-flops on gated leaves behind [dict size $gate_flops] spare clock gates, $size_text\
  ([counted $gated fault faults])"
expect {$flops > 0 && [llength $chained_spares] == 0} \
  "spare flip-flops in no scan chain, Q unread, SCD and SCE tied ([counted $chained_spares fault faults][expr {
  $using ? ", used ones exempt" : ""}])"

# A group's tie net, driven by its own tie cell alone
proc tie_low {net} {
  if {$net eq "NULL" || ![regexp {^(spare_g\d{3})_low$} [$net getName] -> group] || ![dict exists $::groups $group]} {
    return 0
  }
  set drivers [lmap pin [$net getITerms] {
    expr {[$pin isOutputSignal] ? "[[$pin getInst] getName]/[[$pin getMTerm] getName]" : [continue]}}]
  return [expr {$drivers eq [list ${group}_tie/L_LO] && [llength [$net getBTerms]] == 0}]
}

# Spare clock gates: the kit's gate with a test enable, on the tree of its
# clock, both enables on a tie net, and spare flip-flops alone below it
# within the kit's fanout limit of 8. A gate that clocks a used flip-flop has
# GATE held high by an inverter whose input is on a tie net.
set fanout_limit 8
set gate_roots [dict create]
set gate_faults {}
dict for {name gate} $spare_gates {
  set master_name [[$gate getMaster] getName]
  if {$master_name ne "sg13g2_slgcp_1"} {
    lappend gate_faults "$name is $master_name"
    continue
  }
  lassign [clock_root [[$gate findITerm CLK] getNet]] fault path root
  if {$fault eq "" && $tree_built && [llength $path] == 1} {
    set fault "on the root net [lindex $path 0] beside the tree"
  }
  if {$fault ne ""} {
    lappend gate_faults "$name/CLK $fault"
  } else {
    dict set gate_roots $name $root
    foreach net_name $path {
      dict set clock_nets $net_name 1
    }
  }

  set opened 0
  if {[dict exists $gate_flops $name]} {
    foreach flop [dict get $gate_flops $name] {
      if {[is_used $flop]} {
        set opened 1
      }
    }
  }
  foreach term {GATE SCE} {
    set net [[$gate findITerm $term] getNet]
    if {$opened && $term eq "GATE"} {
      lassign [net_driver $net] kind driver
      if {$kind ne "cell" || ![regexp {^sg13g2_inv_\d+$} [[$driver getMaster] getName]]
          || ![tie_low [[$driver findITerm A] getNet]]} {
        lappend gate_faults "$name/GATE not held high for its used flip-flops"
      }
    } elseif {$net eq "NULL"} {
      lappend gate_faults "$name/$term open"
    } elseif {![tie_low $net]} {
      lappend gate_faults "$name/$term on [$net getName], not a group's tie net"
    }
  }

  # Walk the gated net and any tree below it
  set nets [list [[$gate findITerm GCLK] getNet]]
  set reached 0
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {$net eq "NULL"} {
      lappend gate_faults "$name/GCLK open"
      continue
    }
    set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $loads] + [llength [$net getBTerms]] > $fanout_limit} {
      lappend gate_faults "$name drives [llength $loads] pins on [$net getName]"
    }
    foreach pin $loads {
      set inst [$pin getInst]
      set term [[$pin getMTerm] getName]
      if {[regexp {^spare_g\d{3}_flop_\d$} [$inst getName]] && $term eq "CLK"} {
        incr reached
      } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]] && $term eq "A"} {
        lappend nets [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
      } else {
        lappend gate_faults "$name clocks [$inst getName]/$term"
      }
    }
    foreach port [$net getBTerms] {
      lappend gate_faults "$name reaches port [$port getName]"
    }
  }
  if {$reached == 0} {
    lappend gate_faults "$name clocks no spare flip-flop"
  }
}
expect {[dict size $spare_gates] > 0 && [llength $gate_faults] == 0} \
  "[dict size $spare_gates] spare clock gates on the tree, GATE and SCE on a group's tie net[expr {
  $using ? " or GATE held high for a used flip-flop" : ""}], clocking spare flip-flops alone, at most $fanout_limit\
  pins a net ([counted $gate_faults fault faults])"

# Used flip-flops: reset from the synchronizer of their own region, through
# buffers or the synchronizer's test mux, shifted by the scan enable, and on
# a chain
proc signal_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind ne "cell"} {
      return [list $kind $driver $inverted]
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate\w+)_\d+$} $master_name -> type]} {
      set inverted [expr {$inverted ^ ($type eq "inv")}]
      set net [[$driver findITerm A] getNet]
      continue
    }
    return [list cell $driver $inverted]
  }
  return {}
}

proc reset_source {net synchronizer} {
  lassign [signal_root $net] kind driver inverted
  if {$kind ne "cell"} {
    return [list "" [expr {$kind eq "port" ? "port [$driver getName]" : "nothing"}]]
  }
  set name [$driver getName]
  if {[string match $synchronizer.* $name] && !$inverted} {
    return [list $name $name]
  }
  if {[string match sg13g2_mux2_* [[$driver getMaster] getName]] && !$inverted} {
    foreach term {A0 A1} {
      lassign [signal_root [[$driver findITerm $term] getNet]] kind source flip
      if {$kind eq "cell" && [string match $synchronizer.* [$source getName]] && !$flip} {
        return [list [$source getName] "$name ([$source getName] on $term)"]
      }
    }
  }
  return [list "" "$name ([[$driver getMaster] getName][expr {$inverted ? ", inverted" : ""}])"]
}

if {$using} {
  set synchronizer [expr {[info exists ::env(SPARE_RESET)] ? $::env(SPARE_RESET)
    : $level eq "tracker" ? "u_east_reset" : "u_reset_sync"}]
  set scan_enable [expr {[info exists ::env(SPARE_SCAN_ENABLE)] ? $::env(SPARE_SCAN_ENABLE) : "scan_en"}]
  set used_flops 0
  set flop_faults {}
  set joined [dict create]
  dict for {name entry} $used_cells {
    lassign $entry group role inst
    if {![string match flop_* $role]} {
      continue
    }
    incr used_flops
    set faults {}
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL"} {
      lappend faults "$name/RESET_B open"
      set reset_text "nothing"
    } elseif {[$net getName] eq "${group}_low"} {
      lappend faults "$name/RESET_B on its tie net"
      set reset_text "its tie net"
    } else {
      lassign [reset_source $net $synchronizer] source reset_text
      if {$source eq ""} {
        lappend faults "$name/RESET_B from $reset_text, not $synchronizer"
      }
    }
    lassign [signal_root [[$inst findITerm SCE] getNet]] kind driver inverted
    set enable_text [expr {$kind eq "" ? "nothing" : "[$driver getName][expr {$inverted ? ", inverted" : ""}]"}]
    if {$kind ne "port" || [$driver getName] ne $scan_enable || $inverted} {
      lappend faults "$name/SCE from $enable_text, not $scan_enable"
    }
    if {[dict exists $on_chain $name]} {
      lassign [dict get $on_chain $name] port position
      set chain_text "on $port as register $position of [dict get $chain_length $port]"
      dict incr joined $port
    } else {
      set chain_text "on no chain"
      lappend faults "$name on no chain"
    }
    puts "Spare flip-flop used: $name $chain_text, RESET_B from $reset_text, SCE from $enable_text"
    lappend flop_faults {*}$faults
  }
  set joined_text [join [lmap {port count} $joined {expr {"$count on $port"}}] ", "]
  expect {[llength $flop_faults] == 0} \
    "$used_flops used spare flip-flops reset from $synchronizer, shifted by $scan_enable and on a chain\
    ([expr {$joined_text eq "" ? "" : "$joined_text, "}][counted $flop_faults fault faults])"
}

# Every register within reach of a spare flip-flop on its own clock: up from
# CLK through the tree and clock gates to the clock port or the clock mux
proc ungated_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [$driver getName]
    }
    if {$kind eq ""} {
      return {}
    }
    set master_name [[$driver getMaster] getName]
    if {[string match *lgcp* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
  return {}
}

set spare_flops [dict create]
dict for {group cells} $groups {
  foreach role {flop_0 flop_1} {
    if {[dict exists $cells $role]} {
      set inst [dict get $cells $role]
      set root [ungated_root [[$inst findITerm CLK] getNet]]
      lassign [box_of $inst] x0 y0 x1 y1
      dict lappend spare_flops $root [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [is_used $inst]
    }
  }
}
set far_registers {}
set lost_registers {}
set worst_register {}
set register_count 0
set register_points {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr register_count
  set root [ungated_root [[$inst findITerm CLK] getNet]]
  lassign [box_of $inst] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  lappend register_points $x $y $root
  set nearest Inf
  set before Inf
  if {[dict exists $spare_flops $root]} {
    foreach {a b taken} [dict get $spare_flops $root] {
      set distance [expr {abs($a - $x) + abs($b - $y)}]
      set before [expr {min($before, $distance)}]
      if {!$taken} {
        set nearest [expr {min($nearest, $distance)}]
      }
    }
  }
  if {$nearest > $reach && $before <= $reach} {
    lappend lost_registers [$inst getName] $nearest $before $root
  } elseif {$nearest > $reach} {
    lappend far_registers "[$inst getName] ([format %.1f $nearest] um from a spare on $root)"
  }
  if {$worst_register eq {} || $nearest > [lindex $worst_register 0]} {
    set worst_register [list $nearest [$inst getName] $root]
  }
}
if {$worst_register eq {}} {
  set worst_text "no register"
} else {
  set worst_text "worst [format %.1f [lindex $worst_register 0]] um at [lindex $worst_register 1] on\
    [lindex $worst_register 2]"
}
if {!$using} {
  expect {$register_count > 0 && [llength $far_registers] == 0} \
    "every register within $reach um of a spare flip-flop on its own clock ($worst_text,\
    [counted $far_registers register registers] beyond)"
} else {
  set lost_count [expr {[llength $lost_registers] / 4}]
  expect {$register_count > 0 && [llength $far_registers] == 0} \
    "every register within $reach um of an unused spare flip-flop on its own clock, or of a used one before the\
    change ($worst_text over the unused ones, [counted $far_registers register registers] beyond with no cover\
    before, $lost_count lost cover)"
  foreach {name distance before root} $lost_registers {
    puts "spare flip-flop reach lost register: $name [format %.1f $distance] um now, [format %.1f $before] um\
      before, on $root"
  }
  puts "spare flip-flop reach lost count: $lost_count registers beyond $reach um of every unused spare\
    flip-flop on their clock, within it before the change (reported, not failed)"
}

# One clock a spare clock gate: a register of the gate's clock within reach
# of the group of every flip-flop that it clocks, or nearest to that group
# The flow picks each flip-flop's clock from the registers around its group
# after global placement, so the margin that it keeps for later moves is
# allowed here too.
set own_reach [expr {$reach + [setting SPARE_MARGIN]}]
set mixed {}
dict for {name flops} $gate_flops {
  set gate_root [ungated_root [[[dict get $spare_gates $name] findITerm CLK] getNet]]
  foreach flop $flops {
    regexp {^(spare_g\d{3})_} [$flop getName] -> group
    set points {}
    foreach member [dict values [dict get $groups $group]] {
      if {[string match *_flop_* [$member getName]]} {
        lassign [box_of $member] x0 y0 x1 y1
        lappend points [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      }
    }
    set own [dict create]
    set nearest {}
    foreach {a b root} $register_points {
      foreach {x y} $points {
        set distance [expr {abs($a - $x) + abs($b - $y)}]
        if {$distance <= $own_reach} {
          dict set own $root 1
        }
        if {$nearest eq {} || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $root]
        }
      }
    }
    if {$nearest ne {}} {
      dict set own [lindex $nearest 1] 1
    }
    if {![dict exists $own $gate_root]} {
      lappend mixed "$name on $gate_root clocks [$flop getName] among registers of [join [dict keys $own] {, }]"
    }
  }
}
expect {[dict size $gate_flops] > 0 && [llength $mixed] == 0} \
  "[dict size $gate_flops] spare clock gates each of one clock, with a register of that clock within $own_reach um of\
  the group of every flip-flop that it clocks, or nearest to it ([counted $mixed fault faults])"

# No spare pin but the flip-flops' CLK on a clock net
set on_clock {}
dict for {group cells} $groups {
  dict for {role inst} $cells {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || ([string match flop_* $role] && [[$pin getMTerm] getName] eq "CLK")} {
        continue
      }
      if {[dict exists $clock_nets [$net getName]]} {
        lappend on_clock "[$inst getName]/[[$pin getMTerm] getName] on [$net getName]"
      }
    }
  }
}
expect {[dict size $clock_nets] > 0 && [dict size $groups] > 0 && [llength $on_clock] == 0} \
  "spare group cells off the clock network of [dict size $clock_nets] nets ([counted $on_clock {pin on it} {pins on it}][expr {
  $using ? ", used cells included" : ""}])"

# Share of the placed cells
set placed_count [expr {$all_logic_count + $spare_count}]
set share [expr {$placed_count > 0 ? 100.0 * $spare_count / $placed_count : 0.0}]
set logic_share [expr {$all_logic_count > 0 ? 100.0 * $spare_count / $all_logic_count : 0.0}]
expect {$share >= 1.5 && $share <= 4.0} \
  "spare share [format %.2f $share]% of $placed_count placed cells, [format %.2f $logic_share]% of\
  $all_logic_count logic cells, against 1.5% to 4% of the placed cells"
puts "Spare groups: checked in [format %.1f [expr {([clock milliseconds] - $spare_start) / 1000.0}]] s"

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
