# ECO 2: connect the spare cells

# Read the routed top and the pin moves of the grade's connection list
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moves {}
set file [open $::env(ECO_CONNECTIONS)]
foreach line [split [read $file] \n] {
  set fields [lsearch -all -inline -not -exact [split [string trim $line] " \t"] {}]
  if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
    continue
  }
  if {[lindex $fields 0] ne "connect" || [llength $fields] != 4} {
    error "ECO: cannot read '$line' in $::env(ECO_CONNECTIONS)"
  }
  lappend moves [lrange $fields 1 3]
}
close $file
puts "ECO: [llength $moves] pin moves"

# Note every pin of a net before the moves
proc pin_name {term} {
  return [list [[$term getInst] getName] [[$term getMTerm] getName]]
}

proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [pin_name $term]
  }
  return $pins
}

# Move each pin, creating the new nets. Spare cells, tie nets and scan nets
# are dont_touch for the repair tools, so the mark is lifted for the move.
set before [dict create]
set new_nets {}
foreach move $moves {
  lassign $move inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $inst_name"
  }
  set term [$inst findITerm $pin_name]
  if {$term eq "NULL"} {
    error "ECO: $inst_name has no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco2_* $net_name]} {
      error "ECO: no net $net_name, and only nets named eco2_* are made"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    lappend new_nets $net_name
  }
  set old [$term getNet]
  foreach touched [list $old $net] {
    if {$touched ne "NULL" && ![dict exists $before [$touched getName]]} {
      dict set before [$touched getName] [net_pins $touched]
    }
  }
  set inst_keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $term disconnect
    $old setDoNotTouch $old_keep
  }
  set net_keep [$net isDoNotTouch]
  $net setDoNotTouch 0
  $term connect $net
  $net setDoNotTouch $net_keep
  $inst setDoNotTouch $inst_keep
}

# Write each changed net's pins with their shapes, the ones that left it
# and the ones that joined it
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc pin_json {inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  set term [$inst findITerm $pin_name]
  set boxes {}
  foreach geometry [$term getGeometries] {
    lassign $geometry layer rect
    lappend boxes "\[[json_string [$layer getName]], [$rect xMin], [$rect yMin], [$rect xMax], [$rect yMax]\]"
  }
  return "{\"inst\": [json_string $inst_name], \"pin\": [json_string $pin_name], \"boxes\": \[[join $boxes {, }]\]}"
}

set entries {}
foreach net_name [lsort [dict keys $before]] {
  set net [$block findNet $net_name]
  set now [net_pins $net]
  set was [dict get $before $net_name]
  set left {}
  set joined {}
  set kept {}
  foreach pin $was {
    if {[lsearch -exact $now $pin] < 0} {
      lappend left [pin_json {*}$pin]
    }
  }
  foreach pin $now {
    if {[lsearch -exact $was $pin] < 0} {
      lappend joined [pin_json {*}$pin]
    } else {
      lappend kept [pin_json {*}$pin]
    }
  }
  set new [expr {[lsearch -exact $new_nets $net_name] >= 0 ? "true" : "false"}]
  lappend entries "  [json_string $net_name]: {\"new\": $new,\n    \"left\": \[[join $left {, }]\],\n    \"joined\": \[[join $joined {, }]\],\n    \"kept\": \[[join $kept {, }]\]}"
  puts "ECO: net $net_name: [llength $left] pins left, [llength $joined] joined, [llength $kept] kept"
}
set out [open $::env(ECO_PINS) w]
puts $out "{\n[join $entries ",\n"]\n}"
close $out
write_def $::env(ECO_EDITED_DEF)
write_db $::env(ECO_EDITED_DB)
