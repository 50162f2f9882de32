source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scenes.tcl
set ::clock_tree_built 1
open_scenes eco

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# FILL
# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement [flow_env FILL_CELLS {sg13g2_fill_2 sg13g2_fill_1}]
global_connect
check_placement -verbose

# WHOLE NETS FOR THE EXTRACTOR
# The views and sign-off extract from the DEF, whose extractor orders each net's wires as the DEF
# lists them and can leave a branch apart at a via where collinear wires meet. The DEF is read
# back as they read it, and such nets are routed again until it reads every net whole.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set order_def $results/final_order.def
set split_file $reports/final_split_nets.txt
set extract_script [file join [file dirname $::env(FLOW_DIR)] scripts extract_parasitics.tcl]
for {set round 0} {1} {incr round} {
  write_def $order_def
  exec env LEF_FILES=$::env(WIRE_ORDER_LEFS) DEF_FILE=$order_def RCX_RULES=$rules SPLIT_NETS=$split_file \
    $::env(WIRE_ORDER_TOOL) -no_splash -no_init -threads 1 -exit $extract_script >@ stdout 2>@ stderr
  set file [open $split_file]
  set names [split [read $file] \n]
  close $file
  if {[llength $names] == 0} {
    break
  }
  if {$round == 2} {
    error "nets still in pieces for the extractor after two routes: [lrange $names 0 9]"
  }
  puts "round [expr {$round + 1}]: [llength $names] nets routed again for the extractor: [lrange $names 0 9]"
  set_routing_reserves
  global_route -start_incremental
  foreach name $names {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/final_reroute_drc.rpt -droute_end_iter 64 -verbose 1
}
file delete $order_def

# CHECKS
detailed_route -check_only -output_drc $reports/final_drc.rpt
set drc_count [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/final_antennas.txt]
set wiring [check_wiring]
set grid_faults 0
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -error_file $reports/final_grid_$net_name.txt} message]} {
    puts "grid of $net_name: $message"
    incr grid_faults
  }
}

# OUTPUTS
# The database and the DEF are written ahead of extraction, which drops the router's patches.
save_stage final
write_def $results/final.def
write_verilog $results/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $rules
write_stage_timing final_timing
set out [open $reports/final_timing.txt a]
puts $out "router_violations $drc_count"
puts $out "antenna_violations $antennas"
puts $out "wiring_faults $wiring"
puts $out "grid_faults $grid_faults"
close $out
foreach mode [flow_env FLOW_MODES func] {
  report_checks -path_delay max -group_path_count 5 -scenes ${mode}_slow -fields {fanout capacitance slew} > $reports/final_setup_$mode.txt
  report_checks -path_delay min -group_path_count 5 -scenes ${mode}_fast -fields {fanout capacitance slew} > $reports/final_hold_$mode.txt
}
report_clock_skew > $reports/final_skew.txt
report_utilization $reports/final_utilization.txt

puts "final: router violations $drc_count, antenna violations $antennas, wiring faults $wiring, grid faults $grid_faults"
