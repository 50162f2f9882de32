source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scenes.tcl

# The spliced DEF becomes the metal top's database, checked and timed as the flow's finish does.
set ::env(FLOW_MODES) {func shift capture bist}
set ::clock_tree_built 1
read_scene_libraries
read_def $::env(METAL_SPLICED_DEF)
read_modes
define_scenes

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
global_connect

# CHECKS
detailed_route -check_only -output_drc $reports/final_drc.rpt
set drc_count [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/final_antennas.txt]
set wiring [check_wiring]
check_placement -verbose

# OUTPUTS
save_stage final
write_def $results/final.def
write_verilog $results/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_stage_timing final_timing
set out [open $reports/final_timing.txt a]
puts $out "router_violations $drc_count"
puts $out "antenna_violations $antennas"
puts $out "wiring_faults $wiring"
close $out
foreach mode [flow_env FLOW_MODES func] {
  report_checks -path_delay max -group_path_count 5 -scenes ${mode}_slow -fields {fanout capacitance slew} > $reports/final_setup_$mode.txt
  report_checks -path_delay min -group_path_count 5 -scenes ${mode}_fast -fields {fanout capacitance slew} > $reports/final_hold_$mode.txt
}
report_utilization $reports/final_utilization.txt
puts "metal final: router violations $drc_count, antenna violations $antennas, wiring faults $wiring"
if {$drc_count > 0 || $antennas > 0 || $wiring > 0} {
  error "the metal top has $drc_count router violations, $antennas antenna violations and $wiring wiring faults"
}
