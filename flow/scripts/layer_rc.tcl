# Wire and via parasitics

# Take the platform's wire values for estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# Put every via back to the resistance of a cut in the technology LEF.
# The platform's values are a tenth of that, and they also reach the
# database, so the flow's own extraction read them too while sign-off reads
# the LEF's. Clock nets, with a via pair at every sink, then came out later
# at sign-off than in the flow, which cost hold margin at the fast corner.
set lef [open $::env(TECH_LEF)]
set layer ""
set type ""
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set type ""
  } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
    set type $kind
  } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    # the session's resistance unit is the kilohm
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $lef
