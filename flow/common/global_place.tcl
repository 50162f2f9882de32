source $::env(FLOW_DIR)/common/open.tcl
open_stage power

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# Synthesis buffers were chosen before the cells had places; repair builds better trees later.
remove_buffers
# Routability-driven placement spreads cells where the global router finds too few tracks.
set placement_options {}
if {[flow_env PLACE_ROUTABILITY_DRIVEN 0]} {
  set_routing_reserves
  lappend placement_options -routability_driven
}
global_placement -skip_io -density $::env(PLACE_DENSITY) {*}$placement_options
report_utilization $::env(REPORTS_DIR)/global_utilization.txt
save_stage global
