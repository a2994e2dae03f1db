# Synthesis of one level

# Take the level (engine, tracker or sky130), the output folder, and units for a build that keeps every module
lassign $argv level out units
set ref $::env(PDK_ROOT)
set platforms $::env(FLOW_HOME)/platforms
file mkdir $out
set_thread_count 8

# Choose the kit
if {$level eq "sky130"} {
    set libs [list \
        $ref/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
        $ref/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
    set lefs [list \
        $platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
        $platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
        $ref/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef]
    set dont_use {*probe* *lpflow* *__sdf* *__sedf* *__dlygate* *__clkdly*}
    set ties {-high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}}
    set file_list rtl/sky130.f
} else {
    set libs [list \
        $ref/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $ref/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
    set lefs [list \
        $platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
        $platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
        $ref/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]
    # Leave scan flops to the swap after the floorplan and delay cells to hold repair
    set dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_dfrbp_2 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* \
        sg13g2_fill_* sg13g2_IOPad*}
    set ties {-high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}}
    set file_list rtl/ihp.f
}

# Read libraries and layers
# The technology LEF gives wires from the metal stack, in place of the library's wire load model.
read_liberty {*}$libs
set_dont_use -quiet $dont_use
read_lef {*}$lefs

# Read the sources
set files {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} { lappend files $line }
}
close $list_file
set top tracker
set resets {rst_core_n rst_link_n}
set boxes {}
if {$level eq "engine"} {
    set top engine
    set resets rst_core_n
}
if {$level eq "tracker"} { set boxes {-blackbox engine} }
read_rtl -top $top -ignore_assertions {*}$boxes {*}$files
set_reset_inputs $resets

# Keep the registers as written
# Registers keep their names and polarity, so that equivalence and the RTL check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells {*}$ties
if {$units eq "units"} { set_keep_hierarchy -all -across }

# Read the constraints
# The sky130 reference has no constraints of its own, so every clock gets the 80 MHz period of that part.
set build {-effort high}
if {$level eq "sky130"} {
    lappend build -period 12.5
} else {
    read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc
}

# Build the netlist
if {$units ne "units"} { lappend build -stages $out/stages }
synthesize {*}$build

# Write the reports
puts "synth: writing reports to $out"
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
report_estimate -path_count 4 > $out/estimate.txt

# Count cells without buffers and ties
set total 0
set buffers 0
set ties 0
set macros 0
set boxes 0
set area 0.0
foreach cell [get_cells *] {
    set cell_area [get_property $cell area]
    if {$cell_area eq ""} {
        incr boxes
        continue
    }
    incr total
    set name [get_property $cell ref_name]
    if {[get_property $cell is_buffer]} { incr buffers }
    if {[string match "*tie*" $name] || [string match "*conb*" $name]} { incr ties }
    if {[get_property $cell is_macro]} { incr macros }
    set area [expr {$area + $cell_area}]
}
set registers [expr {[llength [all_registers -cells]] - $macros}]
set summary [open $out/summary.txt w]
puts $summary [format "%-24s %s" level $level]
puts $summary [format "%-24s %d" cells $total]
puts $summary [format "%-24s %d" logic_cells [expr {$total - $buffers - $ties}]]
puts $summary [format "%-24s %d" buffers $buffers]
puts $summary [format "%-24s %d" ties $ties]
puts $summary [format "%-24s %d" registers $registers]
puts $summary [format "%-24s %d" macros $macros]
puts $summary [format "%-24s %d" black_boxes $boxes]
puts $summary [format "%-24s %.1f" area_um2 $area]
if {$level ne "sky130"} {
    puts $summary [format "%-24s %.3f" worst_slack_ideal_ns [worst_slack -max]]
    puts $summary [format "%-24s %.3f" negative_slack_ideal_ns [total_negative_slack -max]]
}
close $summary

# Count cells by unit
# Cells of a kept module are named by their path, so the first part of the name gives the unit.
if {$units eq "units"} {
    set unit_cells {}
    set unit_logic {}
    set unit_area {}
    foreach cell [get_cells *] {
        set cell_area [get_property $cell area]
        if {$cell_area eq ""} continue
        set name [get_full_name $cell]
        set unit [expr {[string first / $name] < 0 ? "(own)" : [lindex [split $name /] 0]}]
        dict incr unit_cells $unit
        set ref_name [get_property $cell ref_name]
        if {![get_property $cell is_buffer] && ![string match "*tie*" $ref_name] && ![string match "*conb*" $ref_name]} {
            dict incr unit_logic $unit
        }
        dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $cell_area : $cell_area}]
    }
    set table [open $out/units.txt w]
    puts $table [format "%-28s %8s %12s %12s" unit cells logic_cells area_um2]
    foreach unit [lsort [dict keys $unit_cells]] {
        puts $table [format "%-28s %8d %12d %12.1f" $unit [dict get $unit_cells $unit] [dict get $unit_logic $unit] \
            [dict get $unit_area $unit]]
    }
    close $table
    puts "synth: cells by unit in $out/units.txt"
}

# Write the netlist
if {$units ne "units"} {
    puts "synth: writing $out/$top.v"
    write_netlist $out/$top.v
}
