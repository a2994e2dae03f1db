# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::scan_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# Follow a net forward through port buffers
proc ::scan_forward {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match *buf* [[$inst getMaster] getName]] || [$inst findITerm X] eq "NULL"} {
      break
    }
    set net [[$inst findITerm X] getNet]
  }
  return $net
}

# Follow a net back through buffers and inverters to the port that drives it
proc ::scan_source_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [lindex [$net getBTerms] 0]
    }
    set driver [::scan_driver $net]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      return NULL
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

# Follow a net back through buffers to a tie cell
proc ::scan_is_constant {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [::scan_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match *tie* [$master getName]]} {
      return 1
    }
    set inputs [lmap pin [[$driver getInst] getITerms] {
      expr {[$pin isInputSignal] ? $pin : [continue]}
    }]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Remove the tie cells and buffers that held a scan output low
proc ::scan_remove_dead {net} {
  set block [$net getBlock]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    set driver [::scan_driver $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set next NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set next [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Carry each hardened block's chains to the scan outputs numbered like the
# scan inputs that feed them, each through a buffer of its own beside the
# block's pin, because a port must not meet a block's pin bare either. The
# repair buffered most of these outputs for their load, but not all of them.
set block_output_master [[ord::get_db] findMaster sg13g2_buf_2]
set hardened [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $hardened {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || ![regexp {^scan_in\[(\d+)\]$} [[$pin getMTerm] getName] -> bit]} {
      continue
    }
    set feed [::scan_source_port $net]
    if {$feed eq "NULL" || ![regexp {^scan_in\[(\d+)\]$} [$feed getName] -> top_bit]} {
      continue
    }
    set output [$inst findITerm "scan_out\[$bit\]"]
    set port [$block findBTerm "scan_out\[$top_bit\]"]
    set tied [$port getNet]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out_$bit"]
      $output connect $net
    }
    $port disconnect
    set buffer [odb::dbInst_create $block $block_output_master "scan_out_buffer_port_$top_bit"]
    set outer [odb::dbNet_create $block "scan_out_port_$top_bit"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $outer
    $port connect $outer
    set box [$output getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    ::scan_remove_dead $tied
    puts "Scan chain of [$inst getName]: [$feed getName] to [$port getName]"
  }
}

# Find the level's own chain ports: scan inputs that still drive nothing and
# scan outputs still tied low
set scan_inputs {}
set scan_outputs {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$port getNet]
  if {[regexp {^scan_in\[(\d+)\]$} $name -> bit]} {
    set net [::scan_forward $net]
    set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $loads] == 0} {
      lappend scan_inputs [list $bit $port $net]
    }
  } elseif {[regexp {^scan_out\[(\d+)\]$} $name -> bit]} {
    if {$net ne "NULL" && [::scan_is_constant $net]} {
      lappend scan_outputs [list $bit $port]
    }
  }
}
set scan_inputs [lsort -integer -index 0 $scan_inputs]
set scan_outputs [lmap pair [lsort -integer -index 0 $scan_outputs] {lindex $pair 1}]
set chain_count $::env(SCAN_CHAINS)
if {[llength $scan_inputs] != $chain_count || [llength $scan_outputs] != $chain_count} {
  utl::error FLW 931 "Found [llength $scan_inputs] free scan inputs and\
    [llength $scan_outputs] tied scan outputs for $chain_count chains."
}

# Sort the scan registers by clock, since chains never mix clock domains
set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
  set key [lsort [lmap clock $clocks {get_name $clock}]]
  dict lappend domains $key $inst
}
set order [lsort -command {apply {{a b} {
  expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}
}}} -decreasing [lmap {key insts} $domains {list $key $insts}]]
if {[llength $order] > $chain_count} {
  utl::error FLW 932 "[llength $order] clock domains for $chain_count chains."
}

# Give the largest domain all chains but one for each other domain, and cut
# it into bands of equal register count from south to north
set groups {}
set share [expr {$chain_count - [llength $order] + 1}]
foreach domain $order {
  lassign $domain key insts
  set located [lmap inst $insts {
    lassign [$inst getLocation] x y
    list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
  }]
  set located [lsort -real -index 2 $located]
  set size [expr {int(ceil(double([llength $located]) / $share))}]
  for {set part 0} {$part < $share} {incr part} {
    lappend groups [list $key [lrange $located [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]]
  }
  set share 1
}

# Order each chain as a snake through strips across its band, so that no link
# jumps far: east along the first strip, west along the next. The strip
# height that balances the length along the strips against the zigzag within
# them is sqrt(3 A / n), and an even count of strips ends the chain on the
# west side, where its ports are.
proc ::scan_snake {located} {
  set xs [lmap entry $located {lindex $entry 1}]
  set ys [lmap entry $located {lindex $entry 2}]
  set left [tcl::mathfunc::min {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - $left)}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - $bottom)}]
  set strip [expr {sqrt(3.0 * $width * $height / [llength $located])}]
  set strips [expr {max(2, 2 * int(round($height / $strip / 2.0)))}]
  set strip [expr {$height / $strips}]
  set keyed [lmap entry $located {
    lassign $entry inst x y
    set row [expr {min($strips - 1, int(($y - $bottom) / $strip))}]
    set along [expr {$row % 2 == 0 ? $x - $left : $left + $width - $x}]
    list $inst $row $along
  }]
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap entry $keyed {lindex $entry 0}]
}

# A register whose output feeds only the data input of one other register may
# be a synchronizer's first stage, and no chain may end on one. Timing-driven
# placement can put repair buffers or inverter pairs between the two stages
# (an inverter pair on a boundary reset synchronizer ended chain 18 there), so
# follow those.
proc ::scan_may_end {inst} {
  set net [[$inst findITerm Q] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads [lmap pin [$net getITerms] {
      expr {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "SCD" ? $pin : [continue]}
    }]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      break
    }
    set repeater [[lindex $loads 0] getInst]
    set output [$repeater findITerm [expr {[string match *_inv_* [[$repeater getMaster] getName]] ? "Y" : "X"}]]
    if {![regexp {_(buf|inv)_\d+$} [[$repeater getMaster] getName]] || $output eq "NULL"} {
      break
    }
    set net [$output getNet]
  }
  if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} {
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set output_buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set chain 0
foreach group $groups {
  lassign $group key located
  set tour [::scan_snake $located]

  set last [expr {[llength $tour] - 1}]
  while {$last > 0 && ![::scan_may_end [lindex $tour $last]]} {
    incr last -1
  }
  set tour [concat [lreplace $tour $last $last] [list [lindex $tour $last]]]

  lassign [lindex $scan_inputs $chain] bit input previous
  foreach inst $tour {
    set pin [$inst findITerm SCD]
    $pin disconnect
    $pin connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  # Drive the scan output through a buffer of its own, as the last
  # register's output also feeds logic, and a port must not meet logic bare
  set port [lindex $scan_outputs $chain]
  set tied [$port getNet]
  $port disconnect
  set last_inst [lindex $tour end]
  set buffer [odb::dbInst_create $block $output_buffer_master "scan_out_buffer_$chain"]
  set outer [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $outer
  $port connect $outer
  set box [$last_inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  ::scan_remove_dead $tied

  puts "Scan chain $chain: [llength $tour] registers on $key,\
    [$input getName] to [$port getName]"
  incr chain
}

# Buffer each scan input port
# Placement buffers only the ports that drive logic when it runs, which is
# before stitching, so a chain head would otherwise meet its port bare.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> bit]} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  if {[llength $loads] == 0} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$bit"]
  set inner [odb::dbNet_create $block "scan_in_buffered_$bit"]
  foreach pin $loads {
    $pin disconnect
    $pin connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}
global_connect
