# Power of each cell on the workload

set folder [file normalize $::env(POWER_SIGNOFF)]
set out [file normalize $::env(POWER_OUT)]
file mkdir $out

# Read which files sign-off's power check used. Its script names them under
# the build folder it ran in, so paths below that run's folder are moved to
# the folder given, which may since have been renamed or copied.
set script [open $folder/power/power.tcl]
set text [read $script]
close $script
foreach key {here odb spef annotate} {
  if {![regexp "set ::so::$key \"(\[^\"\]+)\"" $text -> value($key)]} {
    error "power breakdown: no $key in $folder/power/power.tcl"
  }
}
if {![regexp {set ::so::libs \[list ([^\n]+)\]} $text -> value(libs)]} {
  error "power breakdown: no Liberty list in $folder/power/power.tcl"
}
set recorded [file dirname $value(here)]
proc ::moved {path} {
  string map [list $::recorded/ $::folder/] $path
}
set libs {}
foreach lib $value(libs) {
  lappend libs [::moved $lib]
}
set odb [::moved $value(odb)]
set spef [::moved $value(spef)]
set activity [::moved $value(annotate)]
foreach file [list {*}$libs $odb $spef $activity $folder/power/ports.sdc] {
  if {![file exists $file]} {
    error "power breakdown: missing $file"
  }
}
puts "power breakdown: layout $odb"
puts "power breakdown: parasitics $spef"
puts "power breakdown: activity $activity"

# Read the layout, its parasitics, the port loads and the activity
foreach lib $libs {
  puts "power breakdown: liberty $lib"
  read_liberty $lib
}
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $folder/power/ports.sdc

# Set the activity of every pin from sign-off's workload run, whose file
# keeps its table in sign-off's namespace
namespace eval ::so {}
source $activity
puts "power breakdown: inputs read"

proc ::plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# Write the functions of every cell used
set table [open $out/functions.tsv w]
puts $table "cell\tpin\tdirection\tclock\tfunction"
set masters [dict create]
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell ne "NULL"} {
    dict set masters [$cell name] $cell
  }
}
dict for {name cell} $masters {
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    set direction [get_property $port direction]
    if {$direction eq "internal"} continue
    if {[$port is_bus] || [$port is_bundle]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        puts $table [join [list $name [$member name] $direction [get_property $member is_clock] ""] \t]
      }
      $members finish
      continue
    }
    puts $table [join [list $name [$port name] $direction [get_property $port is_clock] [$port function]] \t]
  }
  $ports finish
}
close $table

# Write each cell's power and each connected pin's activity
set registers [dict create]
foreach inst [all_registers -cells -edge_triggered] {
  dict set registers [::plain $inst] flip-flop
}
foreach inst [all_registers -cells -level_sensitive] {
  dict set registers [::plain $inst] latch
}
set cells [open $out/cells.tsv w]
set pins [open $out/pins.tsv w]
puts $cells "instance\tcell\tsequential\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
puts $pins "instance\tpin\tdirection\tnet\tdensity\tduty"
set count 0
set scene [sta::cmd_scene]
set quieted {}
set data_pins {}
foreach inst [sta::network_leaf_instances] {
  set name [::plain $inst]
  set cell [get_property $inst ref_name]
  set sequential [expr {[dict exists $registers $name] ? [dict get $registers $name] : ""}]
  puts $cells [join [list $name $cell $sequential {*}[sta::instance_power $inst $scene]] \t]
  set quiet [expr {$sequential ne "" || [string match *lgcp* $cell]}]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set toggles [get_property $pin activity]
    puts $pins [join [list $name [get_property $pin lib_pin_name] [get_property $pin direction] \
      [::plain [$pin net]] [lindex $toggles 0] [lindex $toggles 1]] \t]
    if {$quiet && ![get_property [$pin liberty_port] is_clock]} {
      lappend data_pins $pin [lindex $toggles 1]
    }
  }
  if {$quiet} {
    lappend quieted $inst
  }
  incr count
  if {$count % 50000 == 0} {
    puts "power breakdown: $count cells"
  }
}
set block [ord::get_db_block]
foreach port [get_ports *] {
  if {[get_property $port direction] ni {input output inout}} continue
  set term [$block findBTerm [get_full_name $port]]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
  set toggles [get_property $port activity]
  puts $pins [join [list "" [get_full_name $port] [get_property $port direction] [[$term getNet] getName] \
    [lindex $toggles 0] [lindex $toggles 1]] \t]
}
close $cells
close $pins
puts "power breakdown: $count cells written"

# Find the clock-only power of registers and clock gates by quieting every
# other pin. Reading an activity after a change makes the timer propagate
# them all again, so the duties come from the pass above.
foreach {pin duty} $data_pins {
  sta::set_power_pin_activity $pin 0 $duty
}
set table [open $out/clock_only.tsv w]
puts $table "instance\tcell\tinternal_w\tleakage_w"
foreach inst $quieted {
  set power [sta::instance_power $inst $scene]
  puts $table [join [list [::plain $inst] [get_property $inst ref_name] [lindex $power 0] [lindex $power 2]] \t]
}
close $table
puts "power breakdown: clock-only power of [llength $quieted] registers and gates"
puts "power breakdown: tables in $out"
