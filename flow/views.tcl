source flow/open.tcl

# one session for each corner, so that no view takes another corner's delays
set view_corner $::env(VIEW_CORNER)
set timing_corners [list $view_corner]
read_views
read_db $flow_dir/7_final.odb
read_constraints 1
set_case_analysis 0 [get_ports scan_en]
file mkdir $flow_dir/views
if {$view_corner eq "slow"} {
  write_sdc -no_timestamp $flow_dir/views/$design.sdc
}

# the models leave out the driving cell, which would otherwise count into every arc
set_drive 0 [all_inputs]

set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
write_spef $flow_dir/views/${design}_$view_corner.spef
write_timing_model -library_name ${design}_$view_corner $flow_dir/views/${design}_$view_corner.lib

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $flow_dir/views/$design.lef
  write_verilog $flow_dir/views/$design.v
}
