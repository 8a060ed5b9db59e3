source flow/open.tcl

if {![info exists ::env(VIEW_CORNER)] && ![info exists ::env(VIEW_MODE)]} {
  error "views: set VIEW_CORNER to a corner or VIEW_MODE to a mode"
}
file mkdir $flow_dir/views

# timing views, one session for each corner so that no view takes another corner's delays
if {[info exists ::env(VIEW_CORNER)]} {
  set view_corner $::env(VIEW_CORNER)
  set timing_corners [list $view_corner]
  read_views
  read_db $flow_dir/7_final.odb

  set_extraction_rules_file $rcx_rules
  extract_parasitics -for_timing -ext_model_file $rcx_rules
  write_spef $flow_dir/views/${design}_$view_corner.spef

  # write_timing_model counts the clock port's driving cell into every arc, so the model is written
  # from the functional constraints without set_driving_cell
  set channel [open $func_sdc]
  set lines [split [read $channel] "\n"]
  close $channel
  set model_sdc $flow_dir/8_views_model.sdc
  set channel [open $model_sdc w]
  puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
  close $channel
  set ::clock_tree_built 1
  read_sdc $model_sdc
  write_timing_model -library_name ${design}_$view_corner $flow_dir/views/${design}_$view_corner.lib

  if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $flow_dir/views/$design.lef
    write_verilog $flow_dir/views/$design.v
  }
}

# constraints of one mode at one speed grade, as sign-off reads them on the routed layout; the grade's
# period comes in CLOCK_PERIOD_NS, which the functional constraints read
if {[info exists ::env(VIEW_MODE)]} {
  set view_mode $::env(VIEW_MODE)
  if {![info exists ::env(VIEW_GRADE)] || ![info exists ::env(CLOCK_PERIOD_NS)]} {
    error "views: a mode's constraints need VIEW_GRADE and CLOCK_PERIOD_NS"
  }
  set view_grade $::env(VIEW_GRADE)
  set mode_sdc [dict get [list func $func_sdc scan_shift $shift_sdc] $view_mode]

  # the budgets refer to the register nearest the mean clock arrival, chosen here at all three corners
  set timing_corners {slow typ fast}
  read_views
  read_db $flow_dir/7_final.odb
  set_extraction_rules_file $rcx_rules
  extract_parasitics -for_timing -ext_model_file $rcx_rules

  set ::clock_tree_built 1
  read_sdc $mode_sdc
  set written $flow_dir/views/${design}_${view_grade}_$view_mode.sdc
  write_sdc -no_timestamp $written

  # write_sdc names the slow library in set_driving_cell, which a session at another corner lacks, so
  # the name is taken out and the cell is found in whatever library is read
  set channel [open $written]
  set text [read $channel]
  close $channel
  regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
  set channel [open $written w]
  puts -nonewline $channel $text
  close $channel
}
