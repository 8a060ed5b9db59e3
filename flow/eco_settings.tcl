set base_flow_dir [expr {[info exists ::env(BASE_FLOW_DIR)] ? $::env(BASE_FLOW_DIR) : "build/flow"}]
set eco_target [expr {[info exists ::env(ECO_TARGET)] ? $::env(ECO_TARGET) : "$flow_dir/2_eco_target.v"}]

# every cell that the ECO creates carries this prefix
set eco_prefix eco_

# a new register joins a clock leaf within this reach, or gets a leaf of its own
set eco_leaf_reach 60.0
set eco_leaf_buffer sg13g2_buf_4
set eco_net_reach 120.0
set eco_net_buffer sg13g2_buf_2

# repair of the changed paths
set eco_hold_margin 0.05
set eco_setup_margin 0.0
set eco_antenna_rounds 3

# the netlist patch comes from a hook of the router's own
if {![info exists ::env(ECO_NETLIST_HOOK)]} {
  error "ECO_NETLIST_HOOK is not set"
}
set eco_netlist_hook $::env(ECO_NETLIST_HOOK)
