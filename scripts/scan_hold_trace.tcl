# Scan link hold trace

# Load tcllib's JSON reader
# The router's shell starts with an empty package path, so tcllib is looked
# for where Debian installs it.
if {[catch {package require json}]} {
  lappend auto_path /usr/share/tcltk
  package require json
}

set out [file normalize $::env(OUT)]
file mkdir $out
set worst_count [expr {[info exists ::env(WORST)] ? $::env(WORST) : 20}]
set modes {shift func}

# Read the top and its fast corner
# A routed DEF is read with sign-off's parasitics. A database of an earlier
# stage is read with the parasitics that the flow extracted for it.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {[info exists ::env(DB)]} {
  read_db $::env(DB)
  set source $::env(DB)
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
  set source $::env(DEF)
}
read_spef -name fast $::env(SPEF)
set block [ord::get_db_block]
puts "scan hold trace: layout $source"
puts "scan hold trace: parasitics $::env(SPEF)"

# Give each mode a scene of its own
# The port budgets of both SDC files follow the built tree, so the procs
# that they source must be told that the tree is there.
set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_fast -mode $mode -liberty $::env(LIBS) -spef fast
  source constraints/tracker_$mode.sdc
}

proc ::driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc ::signal_inputs {inst} {
  lmap pin [$inst getITerms] {
    expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]}
  }
}

proc ::is_register {inst} {
  expr {[$inst findITerm SCD] ne "NULL"}
}

proc ::is_clock_gate {inst} {
  expr {[$inst findITerm GCLK] ne "NULL"}
}

# Find the leaf buffer and the clock gate above a register
# The walk goes up through buffers and inverters only. It stops at a gate,
# at the link clock mux (a cell of more than one input) or at the port.
proc ::clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set pin [::driver $net]
  if {$pin eq "NULL"} {
    return [list leaf port gate none]
  }
  set leaf [[$pin getInst] getName]
  set gate none
  for {set depth 0} {$depth < 64 && $pin ne "NULL"} {incr depth} {
    set cell [$pin getInst]
    if {[::is_clock_gate $cell]} {
      set gate [$cell getName]
      break
    }
    set inputs [::signal_inputs $cell]
    if {[llength $inputs] != 1} {
      break
    }
    set pin [::driver [[lindex $inputs 0] getNet]]
  }
  return [list leaf $leaf gate $gate]
}

# Follow a scan data pin back to the register or port that launches it
proc ::scan_link {capture} {
  set net [[$capture findITerm SCD] getNet]
  set cells {}
  set launch NULL
  set launch_pin ""
  while {$net ne "NULL"} {
    set pin [::driver $net]
    if {$pin eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports]} {
        set launch_pin [[lindex $ports 0] getName]
      }
      break
    }
    set cell [$pin getInst]
    if {[::is_register $cell] || [[$cell getMaster] isBlock]} {
      set launch $cell
      set launch_pin [$cell getName]/[[$pin getMTerm] getName]
      break
    }
    set inputs [::signal_inputs $cell]
    if {[llength $inputs] == 0} {
      set launch_pin "tie [$cell getName]"
      break
    }
    if {[llength $inputs] != 1} {
      set launch_pin "logic [$cell getName]"
      break
    }
    lappend cells $cell
    set net [[lindex $inputs 0] getNet]
  }
  return [list $launch $launch_pin [lreverse $cells]]
}

# Time the hold check of one link in one scene
proc ::time_link {scene from to hold_cells} {
  with_output_to_variable report \
    [list report_checks -path_delay min -scenes $scene -from $from -to $to -format json]
  if {[catch {dict get [json::json2dict $report] checks} checks] || ![llength $checks]} {
    return {}
  }
  set check [lindex $checks 0]
  set arrival {}
  foreach point [dict get $check source_path] {
    dict set arrival [dict get $point pin] [dict get $point arrival]
  }
  set added 0.0
  foreach cell $hold_cells {
    set name [$cell getName]
    if {[dict exists $arrival $name/X] && [dict exists $arrival $name/A]} {
      set added [expr {$added + [dict get $arrival $name/X] - [dict get $arrival $name/A]}]
    }
  }
  # A link from a port has no launch clock path, and its clock is taken at 0
  set launch_at 0.0
  if {[llength [dict get $check source_clock_path]]} {
    set launch_at [dict get [lindex [dict get $check source_clock_path] end] arrival]
  }
  set capture_at [dict get [lindex [dict get $check target_clock_path] end] arrival]
  set crpr [dict get $check crpr]
  list launch $launch_at capture $capture_at crpr $crpr \
    skew [expr {$capture_at + $crpr - $launch_at}] \
    slack [dict get $check slack] added $added
}

# Collect every link into a scan data pin
puts "scan hold trace: tracing links"
set clock [dict create]
set links {}
foreach inst [$block getInsts] {
  if {![::is_register $inst]} {
    continue
  }
  dict set clock $inst [::clock_source $inst]
}
dict for {capture source} $clock {
  lassign [::scan_link $capture] launch launch_pin cells
  set hold_cells [lmap cell $cells {expr {[string match hold* [$cell getName]] ? $cell : [continue]}}]
  if {$launch eq "NULL"} {
    set kind [expr {[string match "tie *" $launch_pin] ? "tied" : "port"}]
    set launch_source [list leaf - gate -]
  } else {
    set launch_source [dict get $clock $launch]
    if {[dict get $launch_source gate] ne [dict get $source gate]} {
      set kind gates
    } elseif {[dict get $launch_source leaf] ne [dict get $source leaf]} {
      set kind leaves
    } else {
      set kind leaf
    }
  }
  lappend links [dict create capture $capture launch $launch launch_pin $launch_pin \
    cells $cells hold $hold_cells kind $kind launch_source $launch_source capture_source $source]
}
puts "scan hold trace: [llength $links] scan data pins traced"

# Time every link in both modes
# Links from the scan input ports are timed in shift only, and are not
# compared with sign-off. A port's budget follows a reference register that
# the SDC's procs pick from the clock arrivals of every scene, and with both
# modes loaded here the 150 MHz chain heads came out 1.35 ns off sign-off in
# func and one 3 ps off in shift.
foreach mode $modes {
  puts "scan hold trace: timing $mode at the fast corner"
  set timed {}
  foreach link $links {
    set capture_pin [get_pins [[dict get $link capture] getName]/SCD]
    if {[dict get $link kind] eq "tied" || ([dict get $link kind] eq "port" && $mode ne "shift")} {
      set from {}
    } elseif {[dict get $link launch] eq "NULL"} {
      set from [get_ports -quiet [dict get $link launch_pin]]
    } else {
      set from [get_pins [[dict get $link launch] getName]/CLK]
    }
    set timing {}
    if {[llength $from]} {
      set timing [::time_link ${mode}_fast $from $capture_pin [dict get $link hold]]
    }
    dict set link $mode $timing
    lappend timed $link
  }
  set links $timed
}

# Check the timing against sign-off's own hold slacks
# Sign-off lists the worst hold path into each end. A link whose slack here
# is more than 2 ps off that figure is counted, and the trace fails on any.
# Without a sign-off folder the slacks are not compared and no power is
# priced, as for a stage before routing.
set power [dict create]
set toggles [dict create]
if {[info exists ::env(SIGNOFF)]} {
  foreach mode $modes {
    set facts $::env(SIGNOFF)/timing/$mode/fast_1p32V_m40C/sta.tsv
    set file [open $facts]
    set signoff_slack [dict create]
    while {[gets $file line] >= 0} {
      set fields [split $line \t]
      if {[lrange $fields 0 2] eq {slack min hold} && [string match */SCD [lindex $fields 5]]} {
        set end [lindex $fields 5]
        if {![dict exists $signoff_slack $end] || [lindex $fields 4] < [dict get $signoff_slack $end]} {
          dict set signoff_slack $end [lindex $fields 4]
        }
      }
    }
    close $file
    set compared 0
    set apart 0
    set untimed 0
    foreach link $links {
      set end [string map {\\ {}} [[dict get $link capture] getName]]/SCD
      if {[dict get $link kind] in {port tied} || ![dict exists $signoff_slack $end]} {
        continue
      }
      set timing [dict get $link $mode]
      if {![dict size $timing]} {
        incr untimed
        continue
      }
      incr compared
      set ours [expr {[dict get $timing slack] * 1e9}]
      if {abs($ours - [dict get $signoff_slack $end]) > 0.002} {
        incr apart
        if {$apart <= 5} {
          puts "scan hold trace: $mode $end slack [format %.4f $ours] ns, sign-off [dict get $signoff_slack $end] ns"
        }
      }
    }
    puts "scan hold trace: $mode against sign-off: $compared links compared, $apart more than 2 ps apart,\
      $untimed untimed here"
    if {$compared == 0 || $apart > 0 || $untimed > 0} {
      error "scan hold trace: $mode timing disagrees with sign-off's $facts"
    }
  }

  # Read each hold cell's power and activity on sign-off's workload
  set file [open $::env(SIGNOFF)/power/instances.tsv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    if {[string match hold* $name]} {
      dict set power $name [list $internal $switching $leakage $total]
    }
  }
  close $file
  set file [open $::env(SIGNOFF)/activity/activity.tcl]
  while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((hold\d+)\.A\)" \{(\S+) (\S+)\}} $line -> name rate duty]} {
      dict set toggles $name $rate
    }
  }
  close $file
} else {
  puts "scan hold trace: no sign-off folder given, so slacks are not compared and power is not priced"
}

# Write one line per link
proc ::ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}
proc ::value {table key} {
  expr {[dict exists $table $key] ? [dict get $table $key] : 0.0}
}
proc ::timed {timing key} {
  if {[dict size $timing]} {
    return [::ns [dict get $timing $key]]
  }
  return -
}
set table [open $out/links.tsv w]
set columns {capture launch kind hold_cells hold_delay_shift hold_delay_func other_cells
  launch_leaf launch_gate capture_leaf capture_gate
  launch_clock_shift capture_clock_shift crpr_shift skew_shift slack_shift bare_slack_shift
  launch_clock_func capture_clock_func crpr_func skew_func slack_func bare_slack_func
  hold_power_uw hold_toggles_per_us hold_names}
puts $table [join $columns \t]
foreach link $links {
  set hold [dict get $link hold]
  set hold_power 0.0
  set hold_rate 0.0
  foreach cell $hold {
    set name [$cell getName]
    if {[dict exists $power $name]} {
      set hold_power [expr {$hold_power + [lindex [dict get $power $name] 3]}]
    }
    if {[dict exists $toggles $name]} {
      set hold_rate [expr {max($hold_rate, [dict get $toggles $name])}]
    }
  }
  set row [list [[dict get $link capture] getName] [dict get $link launch_pin] [dict get $link kind] [llength $hold]]
  foreach mode $modes {
    set timing [dict get $link $mode]
    lappend row [::timed $timing added]
  }
  lappend row [expr {[llength [dict get $link cells]] - [llength $hold]}]
  foreach side {launch_source capture_source} {
    lappend row [dict get $link $side leaf] [dict get $link $side gate]
  }
  foreach mode $modes {
    set timing [dict get $link $mode]
    foreach key {launch capture crpr skew slack} {
      lappend row [::timed $timing $key]
    }
    lappend row [expr {[dict size $timing] ? [::ns [expr {[dict get $timing slack] - [dict get $timing added]}]] : "-"}]
  }
  lappend row [format %.4f [expr {$hold_power * 1e6}]] [format %.3f [expr {$hold_rate * 1e-6}]]
  lappend row [join [lmap cell $hold {$cell getName}] ,]
  puts $table [join $row \t]
}
close $table
puts "scan hold trace: wrote $out/links.tsv"

# Count links and their hold cells by how the two registers share the tree
set kinds {leaf "within one leaf buffer" leaves "between two leaf buffers of one gate" gates "between two gates"
  port "from a scan input port" tied "from a tie cell"}
foreach {kind label} $kinds {
  set link_count($kind) 0
  set held_count($kind) 0
  set cell_count($kind) 0
  set power_sum($kind) 0.0
}
set leaves {}
set gate_registers {}
foreach link $links {
  set kind [dict get $link kind]
  incr link_count($kind)
  set hold [dict get $link hold]
  incr cell_count($kind) [llength $hold]
  if {[llength $hold]} {
    incr held_count($kind)
  }
  foreach cell $hold {
    if {[dict exists $power [$cell getName]]} {
      set power_sum($kind) [expr {$power_sum($kind) + [lindex [dict get $power [$cell getName]] 3]}]
    }
  }
  if {$kind in {leaf leaves gates}} {
    dict set leaves [dict get $link capture_source leaf] 1
    dict incr gate_registers [dict get $link capture_source gate]
  }
}
foreach {kind label} $kinds {
  puts "scan hold trace: $link_count($kind) links $label, $held_count($kind) with hold cells,\
    $cell_count($kind) hold cells, [format %.2f [expr {$power_sum($kind) * 1e6}]] uW"
}

# Split the links within one gate into the gated subtrees and the root tree
foreach side {gated root} {
  set same_links($side) 0
  set same_cells($side) 0
}
foreach link $links {
  if {[dict get $link kind] ni {leaf leaves}} {
    continue
  }
  set side [expr {[dict get $link capture_source gate] eq "none" ? "root" : "gated"}]
  incr same_links($side)
  incr same_cells($side) [llength [dict get $link hold]]
}
set root_registers [expr {[dict exists $gate_registers none] ? [dict get $gate_registers none] : 0}]
set gated_registers [expr {[tcl::mathop::+ 0 {*}[dict values $gate_registers]] - $root_registers}]
set gate_count [expr {[dict size $gate_registers] - ($root_registers > 0)}]
set leaf_count [dict size $leaves]
foreach side {gated root} {
  puts "scan hold trace: $same_links($side) links within one gate in the [expr {$side eq "root" ? "ungated root tree" : "gated subtrees"}],\
    $same_cells($side) hold cells"
}
puts "scan hold trace: $gated_registers registers under $gate_count gates, $root_registers on the root tree,\
  $leaf_count leaf buffers"

# Count the links with hold cells by their slack without them
# The slack less the cells' delay keeps the cells' load, so it is close to
# what the link had before repair. A link over the margin by this measure
# met the margin without its cells.
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.1}]
set bands [list "under the margin" "up to 0.05 ns over it" "more than 0.05 ns over it"]
foreach mode $modes {
  foreach band $bands {
    set band_links($mode,$band) 0
    set band_cells($mode,$band) 0
  }
  foreach link $links {
    set timing [dict get $link $mode]
    if {[dict get $link kind] ni {leaf leaves gates} || ![llength [dict get $link hold]] || ![dict size $timing]} {
      continue
    }
    set bare [expr {([dict get $timing slack] - [dict get $timing added]) * 1e9}]
    set band [lindex $bands [expr {$bare < $margin ? 0 : ($bare < $margin + 0.05 ? 1 : 2)}]]
    incr band_links($mode,$band)
    incr band_cells($mode,$band) [llength [dict get $link hold]]
  }
  foreach band $bands {
    puts "scan hold trace: $mode, slack without hold cells $band ($margin ns):\
      $band_links($mode,$band) links, $band_cells($mode,$band) hold cells"
  }
}

# Count what later repairs added, by the slack that each link had here
# Given the routed top's table of links, the hold cells there that this
# database lacks were added after it. Each link is put in a band by its func
# slack here, against the repair's margin.
if {[info exists ::env(ROUTED_LINKS)]} {
  set present [dict create]
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      dict set present [$inst getName] 1
    }
  }
  set routed_hold [dict create]
  set file [open $::env(ROUTED_LINKS)]
  set columns [split [gets $file] \t]
  set capture_column [lsearch $columns capture]
  set names_column [lsearch $columns hold_names]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    dict set routed_hold [lindex $fields $capture_column] [split [lindex $fields $names_column] ,]
  }
  close $file
  set steps {0.0 0.025 0.05 0.075}
  foreach band [list under {*}$steps] {
    set later_links($band) 0
    set later_cells($band) 0
    set left_alone($band) 0
  }
  foreach link $links {
    set timing [dict get $link func]
    set capture [[dict get $link capture] getName]
    if {[dict get $link kind] ni {leaf leaves gates} || ![dict size $timing] || ![dict exists $routed_hold $capture]} {
      continue
    }
    set over [expr {[dict get $timing slack] * 1e9 - $margin}]
    set band under
    foreach step $steps {
      if {$over >= $step} {
        set band $step
      }
    }
    set later [lmap name [dict get $routed_hold $capture] {expr {[dict exists $present $name] ? [continue] : $name}}]
    if {[llength $later]} {
      incr later_links($band)
      incr later_cells($band) [llength $later]
    } else {
      incr left_alone($band)
    }
  }
  set bounds [concat [lrange $steps 1 end] [list {}]]
  foreach band [list under {*}$steps] top [list 0.0 {*}$bounds] {
    if {$band eq "under"} {
      set label "under the margin"
    } elseif {$top eq ""} {
      set label "[format %.3f $band] ns or more over the margin"
    } else {
      set label "[format %.3f $band] to [format %.3f $top] ns over the margin"
    }
    puts "scan hold trace: func slack here $label: $later_links($band) links given $later_cells($band) hold cells\
      later, $left_alone($band) left alone"
  }
}

# Estimate the hold cells of the two other stitching orders
# Both take each kind of link at the hold cells per link that it has now.
# Stitched after the tree, each leaf's registers are chained first, and
# one link per leaf buffer joins two leaves, at the rate of today's links
# between leaves. Stitched gate by gate, the registers of a gated subtree are
# chained first, at the rate of today's links within one gate there, the root
# tree keeps its own rate, and each gated subtree costs two links between
# gates, one in and one out.
set reg_links [expr {$link_count(leaf) + $link_count(leaves) + $link_count(gates)}]
set reg_cells [expr {$cell_count(leaf) + $cell_count(leaves) + $cell_count(gates)}]
set across_links [expr {$link_count(leaves) + $link_count(gates)}]
set across_cells [expr {$cell_count(leaves) + $cell_count(gates)}]
proc ::rate {cells links} {
  expr {$links ? double($cells) / $links : 0.0}
}
set by_leaf [expr {($reg_links - $leaf_count) * [::rate $cell_count(leaf) $link_count(leaf)]
  + $leaf_count * [::rate $across_cells $across_links]}]
set by_gate [expr {max(0, $gated_registers - $gate_count) * [::rate $same_cells(gated) $same_links(gated)]
  + $root_registers * [::rate $same_cells(root) $same_links(root)]
  + 2 * $gate_count * [::rate $cell_count(gates) $link_count(gates)]}]

# Price the hold cells on sign-off's workload and in shift
# The workload is functional, where a scan link toggles with its register's
# output. Shift toggles each link at half the shift clock's rate on random
# data, so each cell's energy per toggle on the workload is scaled to that
# rate; cells that never toggle on the workload take the mean energy of
# those of their cell type that do.
set shift_period [expr {[info exists ::env(SHIFT_PERIOD)] ? $::env(SHIFT_PERIOD) : 40.0}]
set shift_rate [expr {0.5e9 / $shift_period}]
set link_cells [concat {*}[lmap link $links {
  expr {[dict get $link kind] in {leaf leaves gates} ? [dict get $link hold] : [continue]}
}]]
set cell_total [llength $link_cells]
set priced [info exists ::env(SIGNOFF)]
if {$priced} {
  set energy_sum [dict create]
  set energy_count [dict create]
  foreach cell $link_cells {
    set name [$cell getName]
    set type [[$cell getMaster] getName]
    if {![dict exists $power $name]} {
      error "scan hold trace: sign-off's power table has no $name"
    }
    if {[dict exists $toggles $name] && [dict get $toggles $name] > 0} {
      lassign [dict get $power $name] internal switching
      dict set energy_sum $type [expr {[::value $energy_sum $type] + ($internal + $switching) / [dict get $toggles $name]}]
      dict incr energy_count $type
    }
  }
  set func_watts 0.0
  set shift_watts 0.0
  foreach cell $link_cells {
    set name [$cell getName]
    set type [[$cell getMaster] getName]
    lassign [dict get $power $name] internal switching leakage total
    set func_watts [expr {$func_watts + $total}]
    if {[dict exists $toggles $name] && [dict get $toggles $name] > 0} {
      set energy [expr {($internal + $switching) / [dict get $toggles $name]}]
    } elseif {[dict exists $energy_count $type]} {
      set energy [expr {[dict get $energy_sum $type] / [dict get $energy_count $type]}]
    } else {
      error "scan hold trace: no $type on a scan link toggles on the workload"
    }
    set shift_watts [expr {$shift_watts + $energy * $shift_rate + $leakage}]
  }
  set func_each [expr {$cell_total ? $func_watts / $cell_total : 0.0}]
  set shift_each [expr {$cell_total ? $shift_watts / $cell_total : 0.0}]
  puts "scan hold trace: $cell_total hold cells on links between registers,\
    [format %.2f [expr {$func_watts * 1e6}]] uW on sign-off's workload,\
    [format %.1f [expr {$shift_watts * 1e6}]] uW estimated in shift at $shift_period ns"
} else {
  puts "scan hold trace: $cell_total hold cells on links between registers"
}
foreach {order estimate} [list "after the clock tree, leaf by leaf" $by_leaf "gate by gate" $by_gate] {
  set saved [expr {$reg_cells - $estimate}]
  set line "scan hold trace: stitched $order, about [format %.0f $estimate] hold cells, [format %.0f $saved] fewer"
  if {$priced} {
    append line ", [format %.2f [expr {$saved * $func_each * 1e6}]] uW on the workload,\
      [format %.1f [expr {$saved * $shift_each * 1e6}]] uW in shift"
  }
  puts $line
}

# List the links with the most hold delay
set ranked [lsort -real -decreasing -index 0 [lmap link $links {
  set timing [dict get $link shift]
  list [expr {[dict size $timing] ? [dict get $timing added] : 0.0}] $link
}]]
puts "scan hold trace: the $worst_count links with the most hold delay in shift, with the clock at launch\
  and capture in shift and func (ns)"
foreach entry [lrange $ranked 0 [expr {$worst_count - 1}]] {
  lassign $entry added link
  set shift [dict get $link shift]
  set func [dict get $link func]
  puts "scan hold trace: [dict get $link launch_pin] -> [[dict get $link capture] getName]/SCD,\
    [dict get $link kind], [llength [dict get $link hold]] cells [::ns $added],\
    from [dict get $link launch_source leaf] under [dict get $link launch_source gate]\
    to [dict get $link capture_source leaf] under [dict get $link capture_source gate],\
    shift [::timed $shift launch]/[::timed $shift capture] slack [::timed $shift slack],\
    func [::timed $func launch]/[::timed $func capture] slack [::timed $func slack]"
}
