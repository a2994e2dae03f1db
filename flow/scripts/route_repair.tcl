# Hold repair on the routed extraction

# Extract the routed wires and time each corner with sign-off's RC corner:
# maximum capacitance at the slow corner and minimum at the fast one.
# Global routing's estimates left the fast corner's hold about 0.05 ns short
# of the flow's margin, and the minimum capacitance took another 0.02 ns.
proc ::time_routed {tag} {
  set nominal $::env(RESULTS_DIR)/5_2_route_$tag.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $nominal
  foreach {corner scale} $::env(ROUTE_RC_SCALES) {
    set spef [file rootname $nominal]_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $nominal > $spef
    read_spef -corner $corner $spef
  }
  foreach {corner scale} $::env(ROUTE_RC_SCALES) {
    puts "Routed timing $tag, $corner corner: setup [format %.3f [worst_slack -max -corner $corner]] ns,\
      hold [format %.3f [worst_slack -min -corner $corner]] ns"
  }
}

::time_routed before

# Repair the loads that the routed wires put over the kit's limits
# Routed and extracted, two repeaters on the long track wires from u_engine0
# to the merge drove 305 and 358 fF against the 300 fF limit, which the
# placement estimates had kept under it.
global_route -start_incremental
repair_design -verbose

# Repair setup where the routed wires miss the flow's margin
# Sizing at global routing, which resizes every cell for slack and area,
# left 1 mm nets of the top's south band on sg13g2_buf_1 and sg13g2_inv_1 by
# the estimates; routed, one write bus path missed by 0.36 ns. Only the
# failing paths' cells are changed here, and the clock tree is left alone.
if {[worst_slack -max] < $::env(ROUTE_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -few_cells -skip_last_gasp -verbose
}

# Repair hold to the flow's margin, then place and route the new cells
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route {*}$::all_args

::time_routed after
