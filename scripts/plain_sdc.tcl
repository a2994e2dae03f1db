# Plain hand-off constraints

set script scripts/plain_sdc.tcl
set sdc_file [file normalize $::env(SDC)]
set plain_file [expr {[info exists ::env(PLAIN)] ? $::env(PLAIN) : ""}]
set own_file [file normalize [info script]]
puts "plain sdc: $::env(SDC) on $::env(DEF) at $::env(CORNER)"

# Read the routed level at one corner
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# Record each constraint that a line of the SDC file sets, with that line.
# What the sign-off helper sets itself is left out, as the helper is.
namespace eval plain {
  variable calls {}
}

proc plain::site {} {
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {![dict exists $frame file]} {
      continue
    }
    set file [file normalize [dict get $frame file]]
    if {$file eq $::own_file} {
      continue
    }
    if {$file eq $::sdc_file} {
      return [dict get $frame line]
    }
    return ""
  }
  return ""
}

set recorded {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_clock_groups set_propagated_clock set_case_analysis
  set_timing_derate set_driving_cell set_input_transition set_load
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing set_max_transition set_max_fanout
  set_max_capacitance
}
proc plain::called {command words} {
  set line [site]
  set result [eval [linsert $words 0 ::plain::real_$command]]
  if {$line ne ""} {
    lappend ::plain::calls [list $line $command $words]
  }
  return $result
}

# The timer reads the frames of a warning's caller as lists, so each wrapper
# is one plain command
foreach command $recorded {
  rename ::$command ::plain::real_$command
  proc ::$command {args} "::plain::called $command \$args"
}

# Source the committed constraints with the routed clock tree
set clock_tree_built 1
source $sdc_file

# Report the worst slack of the level and at each port
proc ns {seconds} {
  format %.4f [sta::time_sta_ui $seconds]
}

# A port held by case analysis or without a load has no path, although
# the timer can still give it a slack from its input delay
proc port_slack {port side} {
  set pin [sta::get_port_pin $port]
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return untimed
  }
  set edges [expr {[get_property $port direction] eq "input" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
  set connected [$edges has_next]
  $edges finish
  if {[sta::pin_sim_logic_value $pin] in {0 1} || !$connected} {
    return untimed
  }
  set slack [get_property $port slack_$side]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    return [format %.4f $slack]
  }
  return INF
}

set setup [ns [sta::worst_slack_cmd max]]
set hold [ns [sta::worst_slack_cmd min]]
puts "plain sdc: worst setup slack $setup ns, hold $hold ns"
set slacks [open $::env(SLACKS) w]
puts $slacks "sdc $::env(SDC)"
puts $slacks "corner $::env(CORNER)"
puts $slacks "worst setup $setup"
puts $slacks "worst hold $hold"
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  puts $slacks "port [get_full_name $port] setup [port_slack $port max] hold [port_slack $port min]"
}
close $slacks

if {$plain_file eq ""} {
  exit
}

# Arrival of a clock's rising edge at a register's clock pin, early (min) or
# late (max), counted from the edge at the clock's port
proc plain::arrival {pin clock side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      lappend found [$path arrival]
    }
  }
  $paths finish
  if {[llength $found] != 1} {
    error "plain sdc: [get_full_name $pin] has [llength $found] $side arrivals of $clock"
  }
  set edge [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
  expr {[sta::time_sta_ui [lindex $found 0]] - [sta::time_sta_ui $edge]}
}

# Write an object list as the query that finds it again. A whole bus is
# written as one pattern, the full port lists by their own commands.
proc plain::ports {ports} {
  set names [lsort -dictionary [lmap port $ports {get_full_name $port}]]
  foreach {query list} [list {all_inputs -no_clocks} [all_inputs -no_clocks] all_inputs [all_inputs] \
                          all_outputs [all_outputs]] {
    if {$names eq [lsort -dictionary [lmap port $list {get_full_name $port}]]} {
      return "\[$query\]"
    }
  }
  set words {}
  set done {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      if {[dict exists $done $bus]} {
        continue
      }
      set bits [lmap port [get_ports -quiet "$bus\[*\]"] {get_full_name $port}]
      set missing [lmap bit $bits {expr {$bit in $names ? [continue] : $bit}}]
      if {[llength $bits] && ![llength $missing]} {
        dict set done $bus 1
        lappend words "$bus\[*\]"
        continue
      }
    }
    lappend words $name
  }
  return "\[get_ports {[join $words]}\]"
}

proc plain::word {word} {
  if {[llength $word] > 0 && [regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $word 0] -> type]} {
    switch $type {
      Port {
        return [ports $word]
      }
      Clock {
        return "\[get_clocks {[lmap clock $word {get_name $clock}]}\]"
      }
      Pin {
        return "\[get_pins {[lmap pin $word {get_full_name $pin}]}\]"
      }
      Instance {
        return "\[get_cells {[lmap cell $word {get_full_name $cell}]}\]"
      }
      Net {
        return "\[get_nets {[lmap net $word {get_full_name $net}]}\]"
      }
      default {
        error "plain sdc: no query for objects of type $type"
      }
    }
  }
  if {[regexp {^[-\w.]+$} $word]} {
    return $word
  }
  return "{$word}"
}

# Turn a port delay against a reference pin into one against the clock's edge
# at its port. The timer takes the reference's late arrival for -max and its
# early one for -min, for outputs as for inputs.
set offsets {}
set moved_outputs {}
proc plain::port_delay {command words} {
  set options {}
  set positional {}
  set reference ""
  set clock ""
  set sides {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word eq "-reference_pin"} {
      set reference [lindex [lindex $words [incr index]] 0]
    } elseif {$word eq "-clock"} {
      set clock [lindex $words [incr index]]
      if {[regexp {_p_Clock$} $clock]} {
        set clock [get_name $clock]
      }
      lappend options -clock "\[get_clocks {$clock}\]"
    } elseif {$word in {-max -min}} {
      lappend sides [string range $word 1 end]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend options $word
    } else {
      lappend positional $word
    }
  }
  lassign $positional delay objects
  if {$reference eq ""} {
    return [list "$command [join [lmap word $words {word $word}]]"]
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set lines {}
  foreach side $sides {
    set tree [arrival $reference $clock $side]
    if {$command eq "set_input_delay"} {
      set value [expr {$delay + $tree}]
    } else {
      set value [expr {$delay - $tree}]
    }
    dict set ::offsets $clock [get_full_name $reference] \
      [list [arrival $reference $clock min] [arrival $reference $clock max]]
    if {$command eq "set_output_delay"} {
      foreach port $objects {
        dict set ::moved_outputs $side [get_full_name $port] [list $clock $tree]
      }
    }
    lappend lines "$command [join $options] -$side [format %.6f $value] [word $objects]"
  }
  return $lines
}

# A path delay bound with -ignore_clock_latency leaves out the reference
# pin's arrival at an output, so the timer holds such an output to the bound
# less the committed budget. The plain port delay holds the arrival, so give
# every output that the bound reaches a bound of its own, lowered by that
# arrival.
proc plain::bound_outputs {command words} {
  set side [expr {$command eq "set_max_delay" ? "max" : "min"}]
  set options {}
  set from {}
  set to {}
  set value ""
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word eq "-from"} {
      set from [lindex $words [incr index]]
    } elseif {$word eq "-to"} {
      set to [lindex $words [incr index]]
    } elseif {[string match -*through $word] || [string match -*_from $word] || [string match -*_to $word]} {
      error "plain sdc: $command $word with -ignore_clock_latency is not converted"
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend options $word
    } else {
      set value $word
    }
  }

  # Outputs with a moved delay that the bound names
  set named {}
  dict for {port place} [expr {[dict exists $::moved_outputs $side] ? [dict get $::moved_outputs $side] : {}}] {
    lassign $place clock tree
    set type [lindex [regexp -inline {_p_(\w+)$} [lindex $to 0]] 1]
    if {$to eq "" || ($type eq "Clock" && $clock in [lmap object $to {get_name $object}])
        || ($type eq "Port" && $port in [lmap object $to {get_full_name $object}])} {
      lappend named [get_ports $port]
    }
  }
  if {![llength $named]} {
    return {}
  }

  # Keep the outputs that the bound reaches, by the arrival that they hold
  set query [list -path_delay $side -to $named -group_path_count 100000 -endpoint_path_count 1]
  if {$from ne ""} {
    lappend query -from $from
  }
  set groups {}
  foreach end [find_timing_paths {*}$query] {
    if {![$end is_path_delay]} {
      continue
    }
    set port [get_full_name [[$end vertex] pin]]
    lassign [dict get $::moved_outputs $side $port] clock tree
    dict lappend groups $tree [get_ports $port]
  }
  set lines {}
  dict for {tree ports} $groups {
    set words [list [format %.6f [expr {$value - $tree}]] {*}[lmap option $options {word $option}]]
    if {$from ne ""} {
      lappend words -from [word $from]
    }
    lappend words -to [ports $ports]
    lappend lines "# The bound above ignores clock latency, so at these outputs it is lowered by the tree's arrival,"
    lappend lines "# which their port delay now holds."
    lappend lines "$command [join $words]"
  }
  return $lines
}

# Turn each recorded call into plain lines, by the line of the SDC file
set output {}
set clock_lines {}
foreach call $plain::calls {
  lassign $call line command words
  if {$command in {set_input_delay set_output_delay}} {
    set lines [plain::port_delay $command $words]
  } else {
    set lines [list "$command [join [lmap word $words {plain::word $word}]]"]
  }
  dict lappend output $line {*}$lines
  if {$command in {create_clock create_generated_clock set_clock_uncertainty set_clock_latency}} {
    lappend clock_lines $line
  }
}
foreach call $plain::calls {
  lassign $call line command words
  if {$command in {set_max_delay set_min_delay} && "-ignore_clock_latency" in $words} {
    dict lappend output $line {*}[plain::bound_outputs $command $words]
  }
}
set last_clock_line [tcl::mathfunc::max {*}$clock_lines]

# Walk the SDC file and keep its comments above the lines that they describe
set source [open $sdc_file]
set text [split [read $source] \n]
close $source
set plain [list "# Generated by $script from $::env(SDC) and the routed $::env(LEVEL) at the $::env(CORNER) corner; do not edit"]
lappend plain "# Each port delay below counts from the clock's edge at its port: it is the committed budget with the clock"
lappend plain "# tree's arrival at this corner, at the register that the budget counts from, added at inputs and taken off"
lappend plain "# at outputs (late for -max, early for -min):"
dict for {clock pins} $offsets {
  dict for {pin times} $pins {
    lassign $times early late
    lappend plain [format "#   %s: %.4f ns early, %.4f ns late, at %s" $clock $early $late $pin]
  }
}
lappend plain ""
set pending {}
set command ""
set first 0
for {set index 0} {$index < [llength $text]} {incr index} {
  set row [lindex $text $index]
  if {$command eq ""} {
    set first [expr {$index + 1}]
    if {[string trim $row] eq ""} {
      if {[lindex [concat $plain $pending] end] ne ""} {
        lappend pending ""
      }
      continue
    }
    if {[string match #* [string trim $row]]} {
      lappend pending $row
      continue
    }
  }
  append command $row \n
  if {![info complete $command]} {
    continue
  }
  set last [expr {$index + 1}]
  set lines {}
  for {set line $first} {$line <= $last} {incr line} {
    if {[dict exists $output $line]} {
      lappend lines {*}[dict get $output $line]
    }
  }
  regexp {^\s*(\S+)} $command -> head
  set command ""
  if {![llength $lines]} {
    if {$head ni {set source if}} {
      error "plain sdc: line $first of $::env(SDC), $head, gave no constraint"
    }
    continue
  }
  lappend plain {*}$pending {*}$lines
  set pending {}
  if {$first <= $last_clock_line && $last_clock_line <= $last} {
    lappend plain "# Propagate the clocks, as every port delay below counts from the clock's edge at its port"
    lappend plain "set_propagated_clock \[all_clocks\]"
  }
}

set out [open $plain_file w]
puts $out [join $plain \n]
close $out
puts "plain sdc: wrote $plain_file"

if {![info exists ::env(LATENCY)]} {
  exit
}

# Write each clock's insertion delay: the earliest and latest arrival of its
# rising edge at the registers, memories and engines that it clocks, and the
# registers' mean
proc plain::span {kind pins clock} {
  set early {}
  set late {}
  foreach pin $pins {
    # Registers that the case analysis moves to another clock have no arrival of this one
    if {[catch {list [arrival $pin $clock min] [arrival $pin $clock max]} times]} {
      continue
    }
    lappend early [lindex $times 0]
    lappend late [lindex $times 1]
  }
  if {![llength $early]} {
    return ""
  }
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $early])}]
  format "clock %s %s %d early %.4f late %.4f mean %.4f" $clock $kind [llength $early] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean
}

set out [open $::env(LATENCY) w]
puts $out "corner $::env(CORNER)"
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set registers {}
  set memories {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {$master eq "engine"} {
      continue
    } elseif {[string match RM_IHPSG13* $master]} {
      lappend memories $pin
    } else {
      lappend registers $pin
    }
  }
  set engines [get_pins -quiet u_engine*/$clock]
  foreach {kind pins} [list registers $registers memories $memories engines $engines] {
    set line [plain::span $kind $pins $clock]
    if {$line ne ""} {
      puts $out $line
      puts "plain sdc: $line"
    }
  }
}
close $out
