# one decap of the final layout moved a site to the east, changing places with the one-site filler
# there, which the decap check must refuse on that decap
source flow/settings.tcl
foreach name {CASE_DEF CASE_BAD_DEF} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

set fillers {}
set decaps {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "sg13g2_fill_1"} {
    dict set fillers [$inst getLocation] $inst
  } elseif {$master_name in $decap_cells && [regexp {^decap_(\d+)$} [$inst getName] -> number]} {
    lappend decaps [list $number $inst]
  }
}
set chosen ""
foreach entry [lsort -integer -index 0 $decaps] {
  set decap [lindex $entry 1]
  set box [$decap getBBox]
  set neighbour [list [$box xMax] [$box yMin]]
  if {[dict exists $fillers $neighbour]} {
    set chosen $decap
    set filler [dict get $fillers $neighbour]
    break
  }
}
if {$chosen eq ""} {
  error "no decap with a one-site filler to its east in $::env(CASE_DEF)"
}
lassign [$chosen getLocation] x y
set site_width [[$filler getMaster] getWidth]
# fixed cells must be freed to move
foreach inst [list $chosen $filler] location [list [list [expr {$x + $site_width}] $y] [list $x $y]] {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
}
write_def $::env(CASE_BAD_DEF)
puts "shifted [$chosen getName] from [expr {$x / double([$block getDbUnitsPerMicron])}] by one site"
