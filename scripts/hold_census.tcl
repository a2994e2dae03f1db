# Hold buffer census

# Count the hold cells that repair added (named hold*) and sort them by the
# first pin that they delay, following chains of hold cells to their end
if {[info exists ::env(DEF)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
  set source $::env(DEF)
} else {
  read_db $::env(DB)
  set source $::env(DB)
}
set block [ord::get_db_block]
set count 0
set sinks [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr count
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach sink [$net getITerms] {
      set load [$sink getInst]
      if {![$sink isInputSignal] || [string match hold* [$load getName]]} {
        continue
      }
      set master [[$load getMaster] getName]
      set pin [[$sink getMTerm] getName]
      if {$master eq "engine"} {
        set kind "engine input"
      } elseif {[string match RM_* $master]} {
        set kind "memory input"
      } elseif {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        set kind "register scan data (SCD)"
      } elseif {[string match sg13g2_sdf* $master]} {
        set kind "register $pin"
      } else {
        set kind "logic and buffers"
      }
      dict incr sinks $kind
    }
    if {[llength [$net getBTerms]] > 0} {
      dict incr sinks "output port"
    }
  }
}
puts "hold census: $count hold cells in $source"
dict for {kind number} $sinks {
  puts "hold census: $number before $kind"
}
