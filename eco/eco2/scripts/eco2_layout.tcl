# Layout facts for the ECO 2 mapping

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set out [open $::env(ECO_FACTS) w]

proc centre {inst} {
  set box [$inst getBBox]
  return "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
}

proc layers {net} {
  set names {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        lappend names [[$shape getTechLayer] getName]
      }
    }
  }
  return [join [lsort -unique $names] ,]
}

# Each net as its driver and sinks with their places
proc net_line {net} {
  set driver -
  set sinks {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set item "[$inst getName]|[[$term getMTerm] getName]|[[$inst getMaster] getName]|[join [centre $inst] |]"
    if {[$term isOutputSignal]} {
      set driver $item
    } else {
      lappend sinks $item
    }
  }
  return "net [$net getName] [expr {[layers $net] eq "" ? "-" : [layers $net]}] $driver [join $sinks " "]"
}

# Spare cells and their places
foreach inst [$block getInsts] {
  if {[regexp {^spare_g\d+_\w+$} [$inst getName]]} {
    puts $out "spare [$inst getName] [[$inst getMaster] getName] [centre $inst]"
  }
}

# The merge's output register and what its bits drive
foreach name {u_merge.out_valid$_DFF_PP0_ u_merge.out_data\[31\]$_DFFE_PP_ u_merge.out_data\[30\]$_DFFE_PP_
    u_merge.out_data\[16\]$_DFFE_PP_ u_merge.out_data\[17\]$_DFFE_PP_ u_merge.out_data\[18\]$_DFFE_PP_
    u_merge.out_data\[19\]$_DFFE_PP_ u_merge.out_data\[20\]$_DFFE_PP_ u_merge.out_data\[21\]$_DFFE_PP_
    u_merge.out_data\[22\]$_DFFE_PP_ u_merge.out_data\[23\]$_DFFE_PP_} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no register $name"
  }
  puts $out "register [$inst getName] [centre $inst] [[[$inst findITerm Q] getNet] getName]"
  puts $out [net_line [[$inst findITerm Q] getNet]]
  # Loads of Q that lead back to the register's own D, within two gates: the
  # hold path of a register with an enable
  set own_d [[$inst findITerm D] getNet]
  foreach term [[[$inst findITerm Q] getNet] getITerms] {
    if {[$term isOutputSignal] || [$term getInst] eq $inst} {
      continue
    }
    set frontier [list [$term getInst]]
    for {set level 0} {$level < 2 && [llength $frontier] > 0} {incr level} {
      set next {}
      foreach cell $frontier {
        foreach pin [$cell getITerms] {
          if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
            continue
          }
          if {[$pin getNet] eq $own_d} {
            puts $out "holds [$inst getName] [[$term getInst] getName] [[$term getMTerm] getName]"
          }
          foreach load [[$pin getNet] getITerms] {
            if {![$load isOutputSignal]} {
              lappend next [$load getInst]
            }
          }
        }
      }
      set frontier $next
    }
  }
}

# Buffer trees of the east strip's reset and of scan enable, down from their
# roots, with each net's polarity
proc tree {net} {
  set nets [list [list $net 1]]
  set lines {}
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net polarity
    set nets [lrange $nets 1 end]
    lappend lines "$polarity [net_line $net]"
    foreach term [$net getITerms] {
      set master [[[$term getInst] getMaster] getName]
      if {![$term isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
        foreach other [[$term getInst] getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend nets [list [$other getNet] [expr {$kind eq "inv" ? !$polarity : $polarity}]]
          }
        }
      }
    }
  }
  return $lines
}
set reset [[[$block findInst {u_merge.out_valid$_DFF_PP0_}] findITerm RESET_B] getNet]
# Up to the root of the east reset: the first net not driven by a buffer
while {1} {
  set driver NULL
  foreach term [$reset getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "NULL" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
    break
  }
  set reset [[$driver findITerm A] getNet]
}
foreach line [tree $reset] {
  puts $out "reset $line"
}
set scan [[$block findBTerm scan_en] getNet]
foreach line [tree $scan] {
  puts $out "scan_enable $line"
}

# Scan links into the east strip's flip-flops
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  if {$x < $::env(ECO_EAST_FROM)} {
    continue
  }
  puts $out "link [$inst getName] $x $y [[$scd getNet] getName]"
  puts $out "linknet [net_line [$scd getNet]]"
}
close $out
