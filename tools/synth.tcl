# gatesyn tools/synth.tcl OUT_DIR [EXTRA_SOURCES..]
# Run from the project root. Writes OUT_DIR/1_synth.v, the stages for eqcheck and the reports.

set root [pwd]
set out_dir [file normalize [lindex $argv 0]]
set extra_sources [lrange $argv 1 end]
if {$out_dir eq ""} {
    error "synth.tcl: name the output folder"
}
file mkdir $out_dir/reports

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads 8
if {[info exists ::env(SYNTH_THREADS)] && $::env(SYNTH_THREADS) ne ""} {
    set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# part: the product, or with SYNTH_PART=xga the derivative, whose define names its top and swaps the
# 512x64 strips for 256x64 macros
set part [expr {[info exists ::env(SYNTH_PART)] ? $::env(SYNTH_PART) : ""}]
if {$part eq "xga"} {
    set top etretat_hdr_xga
    set wide_macro RM_IHPSG13_1P_256x64_c2_bm_bist
    set wide_wrapper hdr_sram_256x64
    set other_wrapper hdr_sram_512x64.sv
} elseif {$part eq ""} {
    set top etretat_hdr
    set wide_macro RM_IHPSG13_1P_512x64_c2_bm_bist
    set wide_wrapper hdr_sram_512x64
    set other_wrapper hdr_sram_256x64.sv
} else {
    error "synth.tcl: unknown part $part"
}

# libraries: standard cells first, since the first sets the units, then the macros
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${wide_macro}_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# approved cell list
set ::dont_use_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
source $root/scripts/dont_use.tcl
set_dont_use $::dont_use_cells

# registers pair with the RTL by name and store its polarity, for the equivalence and RTL checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units and wrappers kept as modules, for the cell count by unit (make synth-units)
# The clock divider stays flat because the constraints name its gate by the flat path.
if {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS) eq "1"} {
    set_keep_hierarchy hdr_frame_timing hdr_linearize hdr_merge hdr_splat hdr_blur hdr_slice hdr_compress \
        hdr_regs hdr_axi_slave hdr_table_port hdr_sram_256x32 $wide_wrapper hdr_clock_mux hdr_reset_sync
}

# bin count of the size survey (make synth-bins); the package's own value otherwise
set rtl_defines {}
if {$part eq "xga"} {
    lappend rtl_defines -define HDR_XGA
}
if {[info exists ::env(SYNTH_BINS)] && $::env(SYNTH_BINS) ne ""} {
    lappend rtl_defines -define HDR_BINS=$::env(SYNTH_BINS)
}

# the committed RTL, or an ECO's patched copy
set rtl_dir $root/rtl
if {[info exists ::env(SYNTH_RTL_DIR)] && $::env(SYNTH_RTL_DIR) ne ""} {
    set rtl_dir [file normalize $::env(SYNTH_RTL_DIR)]
}
set sources [lsearch -all -inline -not [lsort [glob $rtl_dir/*.sv]] */hdr_pkg.sv]
set sources [lsearch -all -inline -not $sources */$other_wrapper]
read_rtl -top $top {*}$rtl_defines $rtl_dir/hdr_pkg.sv {*}$sources {*}$extra_sources
read_sdc -read_dir /opt/signoff $root/constraints/etretat_hdr_func.sdc

# instantiated clock gates stay as placed
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_lgcp_1"]
if {[llength $clock_gates] == 0} {
    error "synth.tcl: no instantiated clock gate found"
}
set_dont_touch $clock_gates

# paths between registers are built 5% longer than the layout's own derate, for what placement loses
set_layout_estimate -figures {derate 0.05}

synthesize -stages $out_dir/1_synth_stages
write_netlist $out_dir/1_synth.v
write_register_record $out_dir/reports/synth_registers.tsv

# reports
report_results > $out_dir/reports/synth_results.txt
report_estimate -path_count 4 > $out_dir/reports/synth_estimate.txt
report_cell_usage > $out_dir/reports/synth_cells.txt
report_checks -path_count 20 > $out_dir/reports/synth_paths.txt
report_check_types > $out_dir/reports/synth_design_rules.txt
report_self_check > $out_dir/reports/synth_self_check.txt

set cells [get_cells *]
set buffers 0
set macros 0
set black_boxes 0
set cell_area 0.0
set macro_area 0.0
foreach cell $cells {
    set area [get_property $cell area]
    if {$area eq ""} {
        incr black_boxes
    } elseif {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[get_property $cell is_buffer]} {
        incr buffers
    }
}
set flops 0
foreach cell [all_registers -edge_triggered -cells] {
    if {![get_property $cell is_macro]} {
        incr flops
    }
}
set standard_cells [expr {[llength $cells] - $macros - $black_boxes}]
set summary [format "standard_cells %d\nstandard_cells_without_buffers %d\nbuffers %d\nflops %d\nmacros %d\nblack_boxes %d\nstandard_cell_area_um2 %.1f\nmacro_area_um2 %.1f\nworst_slack_ns %.3f\ntotal_negative_slack_ns %.3f\n" \
    $standard_cells [expr {$standard_cells - $buffers}] $buffers $flops $macros $black_boxes $cell_area $macro_area \
    [worst_slack -max] [total_negative_slack -max]]
set channel [open $out_dir/reports/synth_summary.txt w]
puts -nonewline $channel $summary
close $channel
puts -nonewline $summary
