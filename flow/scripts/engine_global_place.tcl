# Engine steps after global placement

source [file join [file dirname [info script]] scan_chains.tcl]
source $::env(SPARE_CELLS_TCL)
