# netlist patch of the ECO: the router changes the routed design until every register, macro and port
# takes its signal from the target netlist, and keeps every cell that still serves
proc apply_netlist_patch {target} {
  set changed [update_netlist $target]
  puts "eco: the netlist patch changed $changed nets"
  return $changed
}
