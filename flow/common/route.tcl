source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scenes.tcl
set ::clock_tree_built 1
open_scenes cts

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set hold_margin [flow_env HOLD_SLACK_MARGIN 0.1]
set diode sg13g2_antennanp

# GLOBAL ROUTE
set_routing_reserves
tee -variable route_messages [list global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt]
set overflow 0
regexp {gcell edges exceed the adjusted capacity by (\d+) tracks} $route_messages -> overflow
estimate_parasitics -global_routing
write_stage_timing global_route_timing

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent [flow_env HOLD_BUFFER_PERCENT 10]
legalize_clear_of_channels
global_route -start_incremental
tee -variable incremental_messages {global_route -end_incremental}

# The incremental pass reroutes only around the repaired nets, in a few passes. Where it leaves
# overflow, every net is routed again from the start.
if {[regexp {exceed the adjusted capacity by (\d+) tracks} $incremental_messages]} {
  tee -variable incremental_messages [list global_route -congestion_iterations 100]
}

# ANTENNAS
tee -variable antenna_messages [list repair_antennas $diode -ratio_margin [flow_env ANTENNA_MARGIN 10]]
legalize_clear_of_channels
check_placement -verbose

# The overflow that detailed routing starts from is the last that the global router reported.
set final_overflow 0
foreach {match tracks} [regexp -all -inline {exceed the adjusted capacity by (\d+) tracks} "$incremental_messages\n$antenna_messages"] {
  set final_overflow $tracks
}

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# REPAIR ON EXTRACTED WIRES
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
layout_repair_extracted [expr {$hold_margin / 2}] $rules [flow_env HOLD_BUFFER_PERCENT 10]
extract_parasitics -for_timing -ext_model_file $rules
write_stage_timing route_timing
detailed_route -check_only -output_drc $reports/route_drc.rpt
set drc_count [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/route_antennas.txt]
set out [open $reports/route_timing.txt a]
puts $out "global_route_overflow_tracks $overflow"
puts $out "global_route_overflow_final_tracks $final_overflow"
puts $out "router_violations $drc_count"
puts $out "antenna_violations $antennas"
close $out
puts "global route overflow $overflow, before detailed routing $final_overflow, router violations $drc_count, antenna violations $antennas"

report_checks -path_delay max -group_path_count 5 -scenes [lmap mode [flow_env FLOW_MODES func] {string cat $mode _slow}] \
  -fields {fanout capacitance slew} > $reports/route_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} > $reports/route_hold.txt
report_clock_skew > $reports/route_skew.txt
report_utilization $reports/route_utilization.txt
save_stage route
