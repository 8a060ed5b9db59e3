# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the block pins on the TopMetal1 straps
define_pdn_grid -name core -voltage_domains CORE -pins $max_route_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] / double([[ord::get_db] getDbuPerMicron])}]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch [expr {$metal5_pitch_rows * $row_height}] \
  -offset [expr {$metal5_offset_rows * $row_height}]
add_pdn_stripe -grid core -layer $max_route_layer -width $topmetal1_width -pitch $topmetal1_pitch \
  -offset $topmetal1_offset
# the rails and the Metal5 straps both run across, so the rails drop from TopMetal1
add_pdn_connect -grid core -layers [list Metal1 $max_route_layer]
add_pdn_connect -grid core -layers [list Metal5 $max_route_layer]

# macro grid: Metal5 across the upright Metal4 supply pins
set sram_masters [lsort -unique [lmap inst [macro_instances] {[$inst getMaster] getName}]]
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo [list $pdn_macro_halo $pdn_macro_halo $pdn_macro_halo $pdn_macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $macro_metal5_width -pitch $macro_metal5_pitch \
  -offset [expr {$macro_metal5_pitch / 2.0}]
add_pdn_connect -grid sram -layers [list Metal4 Metal5]
add_pdn_connect -grid sram -layers [list Metal5 $max_route_layer]

pdngen
