# Flat timing of the top and its engines

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set engines {u_engine0 u_engine1 u_engine2 u_engine3}
set problems {}
set started [clock seconds]

# Print a step with the seconds since the start
proc progress {text} {
  puts "flat $::corner $::mode: $text ([expr {[clock seconds] - $::started}] s)"
  flush stdout
}

# Keep a reason to fail
proc problem {text} {
  lappend ::problems $text
  progress "problem: $text"
}

# Format a slack in ns, "none" where no path was found
proc ns {value} {
  if {$value eq "" || abs($value) > 1e20} { return "none" }
  format %+.3f $value
}

# Find the worst path's slack, start and end, through the given pins if any
proc worst_path {side {pins {}}} {
  set through [expr {[llength $pins] ? [list -through $pins] : {}}]
  set ends [find_timing_paths {*}$through -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return [list "" "" ""] }
  set end [lindex $ends 0]
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
}

# Print the verdict line and end the session
proc verdict {} {
  set status [expr {[llength $::problems] ? "FAIL" : "PASS"}]
  set line "flat timing $::corner $::mode: $status"
  if {[info exists ::setup]} { append line " (setup [ns $::setup] ns, hold [ns $::hold] ns)" }
  foreach text $::problems { append line "; $text" }
  puts $line
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

if {[catch {

  # Check that every input is there
  set libs $::env(FLAT_LIBS)
  set netlists [list $::env(FLAT_ENGINE_NETLIST) $::env(FLAT_TOP_NETLIST)]
  set top_spef $::env(FLAT_TOP_SPEF)
  set engine_spef $::env(FLAT_ENGINE_SPEF)
  set sdc $::env(FLAT_SDC)
  foreach file [concat $libs $netlists [list $top_spef $engine_spef $sdc]] {
    if {![file readable $file]} { problem "missing file $file" }
  }
  if {[llength $problems]} { verdict }
  file mkdir $out

  # Read and link both levels
  foreach lib $libs { read_liberty $lib }
  foreach netlist $netlists { read_verilog $netlist }
  if {![link_design tracker]} { problem "tracker does not link" ; verdict }
  progress "linked"

  # Check that each engine is a linked instance of the engine's netlist
  foreach engine $engines {
    set cell [get_cells -quiet $engine]
    if {![llength $cell]} {
      problem "instance $engine is missing"
    } elseif {[get_property $cell ref_name] ne "engine" || ![get_property $cell is_hierarchical]} {
      problem "instance $engine is not linked to the engine's netlist"
    }
  }
  set unlinked 0
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} { incr unlinked }
  }
  if {$unlinked} { problem "$unlinked instances have no Liberty cell" }
  if {[llength $problems]} { verdict }

  # Read the parasitics, the engine's once for each instance
  read_spef $top_spef
  foreach engine $engines { read_spef -path $engine $engine_spef }
  progress "parasitics read"

  # Count the drivers of each level that drive a net, the top's inputs among
  # them. Outputs left open, such as Q_N and the spare cells' outputs, have no
  # wire to extract.
  foreach level [concat top $engines] { set drivers($level) 0; set missing($level) 0 }
  set drivers(top) [llength [all_inputs]]
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[get_property $pin is_hierarchical]} continue
    if {[get_nets -quiet -of_objects $pin] in {{} NULL}} continue
    if {![regexp {^(u_engine\d)/} [get_full_name $pin] -> level]} { set level top }
    incr drivers($level)
  }

  # Keep the list of drivers without parasitics
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found \d+ unannotated} $text]} { error "no count of unannotated drivers" }
  set report [open $out/unannotated.rpt w]
  puts -nonewline $report $text
  close $report

  # Count each of them once, by level, the loads listed under one aside
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [get_nets -quiet -of_objects $pin] in {{} NULL}} continue
    if {![regexp {^(u_engine\d)/} $name -> level]} { set level top }
    incr missing($level)
  }

  # Fail a level over 2%. The routed levels leave 0.4 to 0.7% of their drivers
  # without parasitics, all of them nets that drive nothing, while a SPEF of
  # the wrong level leaves most of them.
  set annotation [open $out/annotation.txt w]
  foreach level [concat top $engines] {
    set share [expr {100.0 * $missing($level) / max(1, $drivers($level))}]
    puts $annotation [format "%-10s %7d drivers %6d without parasitics (%.2f%%)" \
      $level $drivers($level) $missing($level) $share]
    if {$share > 2.0} {
      problem [format "%s has parasitics on only %.1f%% of its drivers" $level [expr {100.0 - $share}]]
    }
  }
  close $annotation
  if {[llength $problems]} { verdict }

  # Read the top's constraints, with port budgets at the built tree's mean arrival
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  progress "constraints read"
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    progress "port budgets of $clock start at $pin"
  }

  # Report the worst slacks and paths
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  report_checks -path_delay max -group_path_count 5 -fields {input_pin slew cap} -digits 3 > $out/setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {input_pin slew cap} -digits 3 > $out/hold.rpt
  progress "worst setup [ns $setup] ns, hold [ns $hold] ns"
  foreach side {max min} check {setup hold} {
    lassign [worst_path $side] slack from to
    if {$slack ne ""} { progress "worst $check path $from -> $to" }
  }
  if {$setup < 0} { problem "setup slack [ns $setup] ns" }
  if {$hold < 0} { problem "hold slack [ns $hold] ns" }

  # Report the paths across each engine's edge, in and out, clock left out
  file delete $out/boundary.rpt
  set boundary [open $out/boundary.txt w]
  puts $boundary [format "%-10s %-4s %-6s %8s  %s" instance way check "slack" "worst path"]
  foreach engine $engines {
    set into [lmap pin [get_pins $engine/* -filter "direction == input"] {
      if {[get_name $pin] eq "clk_core"} continue
      set pin
    }]
    set from [get_pins $engine/* -filter "direction == output"]
    foreach way {in out} pins [list $into $from] {
      foreach side {max min} check {setup hold} {
        lassign [worst_path $side $pins] slack start end
        puts $boundary [format "%-10s %-4s %-6s %8s  %s -> %s" $engine $way $check [ns $slack] $start $end]
        if {$slack ne "" && (![info exists edge($check)] || $slack < $edge($check))} { set edge($check) $slack }
        report_checks -through $pins -path_delay $side -fields {input_pin slew cap} -digits 3 \
          >> $out/boundary.rpt
      }
    }
  }
  close $boundary
  foreach check {setup hold} {
    if {![info exists edge($check)]} {
      set edge($check) ""
      problem "no $check path crosses an engine's edge"
    }
  }
  progress "across the engines' edges: worst setup [ns $edge(setup)] ns, hold [ns $edge(hold)] ns"

  # Report the paths between the link and core domains in capture
  # Only capture clocks both ends of these paths from one clock, through the
  # link clock mux, so only here do they get a hold check on one clock.
  if {$mode eq "capture"} {
    set crossings [open $out/crossings.txt w]
    puts $crossings [format "%-34s %-6s %8s  %s" paths check slack "worst path"]
    foreach {label from to} {
      "FIFO storage to the read side"    {u_link*.u_fifo.storage*}    {u_ingest.*}
      "write pointers to synchronizers"  {u_link*.u_fifo.write_gray*} {u_link*.u_fifo.g_write_sync*}
      "read pointers to synchronizers"   {u_link*.u_fifo.read_gray*}  {u_link*.u_fifo.g_read_sync*}
    } {
      set starts [get_pins -quiet -of_objects [get_cells -quiet $from] -filter "direction == output"]
      set ends [expr {$to eq "" ? {} : [get_pins -quiet -of_objects [get_cells -quiet $to] -filter "direction == input"]}]
      if {![llength $starts] || ($to ne "" && ![llength $ends])} {
        problem "no register matches $from or $to"
        continue
      }
      foreach side {max min} check {setup hold} {
        set ends_arg [expr {[llength $ends] ? [list -to $ends] : {}}]
        set paths [find_timing_paths -from $starts {*}$ends_arg -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
          problem "no $check path for $label"
          continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        puts $crossings [format "%-34s %-6s %8s  %s -> %s" $label $check [ns $slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        report_checks -from $starts {*}$ends_arg -path_delay $side -fields {input_pin slew cap} -digits 3 \
          >> $out/crossings.rpt
        progress "$label: worst $check [ns $slack] ns"
      }
    }
    close $crossings
  }

  # Report the worst paths through each listed pin, where a list is given
  if {[info exists ::env(FLAT_THROUGH)] && $::env(FLAT_THROUGH) ne ""} {
    set list [open $::env(FLAT_THROUGH)]
    set through [open $out/through.txt w]
    set count 0
    foreach line [split [read $list] \n] {
      if {[llength $line] != 2} continue
      lassign $line label name
      if {[string match net:* $name]} {
        set pin [get_nets -quiet [string range $name 4 end]]
      } else {
        set pin [get_pins -quiet $name]
      }
      if {![llength $pin]} {
        puts $through [format "%-28s %-7s %8s  %s" $label - none "no pin $name"]
        continue
      }
      foreach side {max min} check {setup hold} {
        lassign [worst_path $side $pin] slack start end
        puts $through [format "%-28s %-7s %8s  %s -> %s" $label $check [ns $slack] $start $end]
      }
      incr count
    }
    close $list
    close $through
    progress "worst paths through $count listed pins in through.txt"
  }

} error]} {
  problem "stopped: [lindex [split $error \n] 0]"
}

verdict
