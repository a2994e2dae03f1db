# Synthesis for cell counts by kind

# Take the kit, the level (engine, tracker or flat), the period in ns or sdc, the output folder, the thread
# count and, for the sky130 kit, a cell set: bar_adders or ihp_functions
lassign $argv kit level period out threads cell_set
set ref $::env(PDK_ROOT)
set platforms $::env(FLOW_HOME)/platforms
file mkdir $out
set_thread_count [expr {$threads eq "" ? 4 : $threads}]

# Choose the kit, with the barred cells of synth.tcl
if {$kit eq "sky130"} {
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
    set dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_dfrbp_2 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* \
        sg13g2_fill_* sg13g2_IOPad*}
    set ties {-high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}}
    set file_list rtl/ihp.f
}

read_liberty {*}$libs

# Bar the adders, majority gates and enable flops, which the IHP library does not have
if {$cell_set eq "bar_adders"} {
    lappend dont_use *__fa_* *__fah_* *__fahcin_* *__fahcon_* *__ha_* *__maj3_* *__edfxtp_* *__edfxbp_*
}

# Keep only the functions that the IHP library has, in every drive strength
# Registers stay with and without reset, and the clock gate stays because the wrapper names it.
if {$cell_set eq "ihp_functions"} {
    set kept {a21o a21oi a221oi a22oi and2 and3 and4 buf clkbuf inv clkinv mux2 mux4 nand2 nand2b nand3 nand3b
        nand4 nor2 nor2b nor3 nor4 o21ai or2 or3 or4 xor2 xnor2 conb dfxtp dfrtp dfstp dfrbp dfsbp sdlclkp}
    foreach cell [get_lib_cells sky130_fd_sc_hd__*] {
        set name [get_name $cell]
        if {![regexp {__(.+)_[0-9]+$} $name -> function] || $function ni $kept} { lappend dont_use $name }
    }
}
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
} else {
    set boxes {-blackbox engine}
}
if {$level eq "flat"} { set boxes {} }
read_rtl -top $top -ignore_assertions {*}$boxes {*}$files
set_reset_inputs $resets

# Keep the registers as written, as synth.tcl does
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells {*}$ties

# Time by the level's constraints or by one period for every clock
if {$period eq "sdc"} {
    read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc
    synthesize -effort high
} else {
    synthesize -effort high -period $period
}
report_cell_usage > $out/cell_usage.txt
report_results > $out/results.txt

# Count cells by kind
set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
set kinds {macros clock_gates registers enable_registers scan_registers adders xor buffers inverters ties logic}
set counts {}
foreach kind $kinds { dict set counts $kind 0 }
set total 0
set area 0.0
foreach cell [get_cells *] {
    set cell_area [get_property $cell area]
    if {$cell_area eq ""} continue
    incr total
    set area [expr {$area + $cell_area}]
    set name [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        set kind macros
    } elseif {[regexp {lgcp|sdlclkp} $name]} {
        set kind clock_gates
    } elseif {[dict exists $registers [get_full_name $cell]]} {
        set kind registers
        if {[regexp {__edf} $name]} { set kind enable_registers }
        if {[regexp {_sdf|__sedf} $name]} { set kind scan_registers }
    } elseif {[regexp {__fa_|__fah|__ha_|__maj3_} $name]} {
        set kind adders
    } elseif {[regexp {xor|xnor} $name]} {
        set kind xor
    } elseif {[get_property $cell is_buffer]} {
        set kind buffers
    } elseif {[get_property $cell is_inverter]} {
        set kind inverters
    } elseif {[regexp {tie|conb} $name]} {
        set kind ties
    } else {
        set kind logic
    }
    dict incr counts $kind
}

# Write the counts
set summary [open $out/counts.txt w]
puts $summary [format "%-18s %s" run "$kit $level $period $cell_set"]
puts $summary [format "%-18s %d" cells $total]
foreach kind $kinds { puts $summary [format "%-18s %d" $kind [dict get $counts $kind]] }
puts $summary [format "%-18s %.1f" area_um2 $area]
close $summary
puts "counts: [string trim "$kit $level $period $cell_set"] written to $out/counts.txt"
