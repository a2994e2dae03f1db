# Core clock of each grade

# Pick the grade's period
# CORE_GRADE names the grade by its core clock in MHz. It has no default, so
# that no run can take the other grade's period unnoticed.
set core_periods {137.5 7.27 150 6.667}
if {![info exists ::env(CORE_GRADE)] || ![dict exists $core_periods $::env(CORE_GRADE)]} {
    error "core clock: set CORE_GRADE to one of [dict keys $core_periods]"
}
set core_period [dict get $core_periods $::env(CORE_GRADE)]

# Derive the bounds
# Crossings and asynchronous resets are bound to one core period less its
# setup uncertainty, rounded down to 0.1 ns. The engine keeps 3.0 ns of the
# same span inside its ports, and the top's wires take the rest.
set core_bound [expr {floor(($core_period - 0.22) * 10.0) / 10.0}]
set engine_outside [expr {floor(($core_period - 0.22 - 3.0) * 10.0) / 10.0}]
