source flow/open.tcl

set stage $::env(MODE_STAGE)
set timing_corners {slow fast}
read_views
if {![file exists $flow_dir/$stage.odb]} {
  puts "FAIL mode timing: $flow_dir/$stage.odb is missing"
  exit 1
}
read_db $flow_dir/$stage.odb
set ::clock_tree_built 1

# parasitics as the stage had them
proc stage_parasitics {} {
  global stage rcx_rules layer_adjustments
  if {[string match 4_cts* $stage]} {
    estimate_parasitics -placement
  } elseif {[string match 5_1_groute* $stage]} {
    foreach {layer adjustment} $layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
  } else {
    set_extraction_rules_file $rcx_rules
    extract_parasitics -for_timing -ext_model_file $rcx_rules
  }
}

proc worst_path {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_script
stage_parasitics

# functional setup, and the port budgets at the slow corner
puts [format "%s func setup slow %.4f" $stage [sta::worst_slack -max -scene slow]]
set port_groups {
  inputs_stream {in_*}
  inputs_reset {rst_n rst_axi_n}
  inputs_axi {axi_aw* axi_w* axi_b* axi_ar* axi_r*}
  input_axi_enable {clk_axi_en}
  outputs_stream {out_*}
  outputs_axi {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}
  outputs_scan {scan_out*}
}
foreach {group patterns} $port_groups {
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  if {[llength $inputs]} {
    set slack [worst_path -from $inputs -path_delay max -scenes slow]
  } else {
    set slack [worst_path -to $outputs -path_delay max -scenes slow]
  }
  if {$slack eq ""} {
    puts "FAIL mode timing: no timed path at port group $group"
    exit 1
  }
  puts [format "%s port %s slow %.4f" $stage $group $slack]
}
foreach corner $timing_corners {
  puts [format "%s func hold %s %.4f" $stage $corner [sta::worst_slack -min -scene $corner]]
}

# shift hold
set_mode scan_shift
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
source $rc_script
foreach corner $timing_corners {
  puts [format "%s shift hold %s %.4f" $stage $corner [sta::worst_slack -min -scene $corner]]
}
