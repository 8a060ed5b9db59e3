# a decap_4 put into the free run that a row piece keeps for the routed stages, which the decap check
# must refuse on that piece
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
set decap_4 [[ord::get_db] findMaster sg13g2_decap_4]

# sites of each row: 0 free, 1 cell, 2 decap
set rows [$block getRows]
set row_at {}
for {set index 0} {$index < [llength $rows]} {incr index} {
  set box [[lindex $rows $index] getBBox]
  set sites($index) [lrepeat [expr {[$box dx] / [[[lindex $rows $index] getSite] getWidth]}] 0]
  dict lappend row_at [$box yMin] $index
}
set last_decap -1
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![$inst isPlaced] || [string match sg13g2_fill_* $master_name]} {
    continue
  }
  set mark [expr {$master_name in $decap_cells ? 2 : 1}]
  if {[regexp {^decap_(\d+)$} [$inst getName] -> number]} {
    set last_decap [expr {max($last_decap, $number)}]
  }
  set box [$inst getBBox]
  if {![dict exists $row_at [$box yMin]]} {
    continue
  }
  foreach index [dict get $row_at [$box yMin]] {
    set row_box [[lindex $rows $index] getBBox]
    set site_width [[[lindex $rows $index] getSite] getWidth]
    if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} {
      continue
    }
    set first [expr {max(0, ([$box xMin] - [$row_box xMin]) / $site_width)}]
    set last [expr {min([llength $sites($index)], ([$box xMax] - [$row_box xMin] + $site_width - 1) / $site_width)}]
    for {set site $first} {$site < $last} {incr site} {
      lset sites($index) $site $mark
    }
  }
}

# the first piece whose one long free run, of five to eight sites, has a decap behind it
set chosen ""
for {set index 0} {$index < [llength $rows] && $chosen eq ""} {incr index} {
  set count [llength $sites($index)]
  for {set start 0} {$start < $count && $chosen eq ""} {incr start $decap_piece_sites} {
    set end [expr {min($count, $start + $decap_piece_sites)}]
    set runs {}
    set run_start -1
    for {set site $start} {$site <= $end} {incr site} {
      if {$site < $end && [lindex $sites($index) $site] == 0} {
        if {$run_start < 0} {
          set run_start $site
        }
      } elseif {$run_start >= 0} {
        lappend runs [list $run_start [expr {$site - $run_start}]]
        set run_start -1
      }
    }
    set long {}
    foreach run $runs {
      if {[lindex $run 1] >= $decap_reserve_sites} {
        lappend long $run
      }
    }
    if {[llength $long] != 1} {
      continue
    }
    lassign [lindex $long 0] run_start run_length
    set before [expr {$run_start - 1}]
    set after [expr {$run_start + $run_length}]
    if {$run_length <= $decap_reserve_sites + 3 && $before >= $start && $after < $end
        && [lindex $sites($index) $after] == 2} {
      set chosen [list $index [expr {$start / $decap_piece_sites}] [expr {$run_start + 1}]]
    }
  }
}
if {$chosen eq ""} {
  error "no row piece with a decap behind its free run in $::env(CASE_DEF)"
}
lassign $chosen index piece site
set row [lindex $rows $index]
set inst [odb::dbInst_create $block $decap_4 decap_[expr {$last_decap + 1}]]
$inst setOrient [$row getOrient]
$inst setLocation [expr {[[$row getBBox] xMin] + $site * [[$row getSite] getWidth]}] [[$row getBBox] yMin]
$inst setPlacementStatus LOCKED
write_def $::env(CASE_BAD_DEF)
puts "filled row [$row getName] piece $piece with [$inst getName] at site $site"
