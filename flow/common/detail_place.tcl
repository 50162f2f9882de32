source $::env(FLOW_DIR)/common/open.tcl
open_stage stitched

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(REPORTS_DIR)

proc write_timing {name} {
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set out [open $::env(REPORTS_DIR)/$name.txt w]
  puts $out [format "corner %s" [flow_env CORNER_NAME slow_1p08V_125C]]
  puts $out [format "worst_slack_ns %.3f" $wns]
  puts $out [format "wns_ns %.3f" [expr {min($wns, 0.0)}]]
  puts $out [format "tns_ns %.3f" $tns]
  close $out
  puts [format "%s: worst slack %.3f ns, tns %.3f ns" $name $wns $tns]
}

# REPAIR AND LEGALIZATION
# Function mode is the one timed here: no test mode and no shift.
set_case_analysis 0 [get_ports $::env(TEST_MODE_PORT)]
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
estimate_parasitics -placement
write_timing global_timing

# A block's outputs drive the wires of the level above, which cannot size the cells inside.
if {[flow_env OUTPUT_BUFFER] ne ""} {
  buffer_ports -outputs -buffer_cell $::env(OUTPUT_BUFFER)
}
# MAX_WIRE_LENGTH cuts long nets whatever their slew reads. A net that case analysis holds constant
# in every mode, such as the top's test_mode to the four lanes, has its slew left out of the timer
# here, while sign-off reads it (2.8 ns against 2.5 on a trial top).
repair_design -max_wire_length [flow_env MAX_WIRE_LENGTH 0]
if {[flow_env PLACE_REPAIR_TIMING 1]} {
  repair_timing -setup -skip_last_gasp
}
legalize_clear_of_channels
check_placement -verbose

# REPORTS
estimate_parasitics -placement
write_timing placed_timing
report_checks -path_delay max -group_path_count 100000 -sort_by_slack -format end > $reports/placed_setup_ends.txt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout capacitance slew} > $reports/placed_setup.txt

# Function paths alone: scan ports, scan data pins and lockup latches are static in function mode.
set scan_ends {*scan_in* *scan_out* */SCD */SCE scan_lockup_*}
set worst 1e30
set worst_end ""
set total 0.0
set count 0
set ends [open $reports/placed_setup_ends.txt]
while {[gets $ends line] >= 0} {
  if {![regexp {^(\S+) .* (-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
    continue
  }
  set scan 0
  foreach pattern $scan_ends {
    if {[string match $pattern $endpoint]} {
      set scan 1
    }
  }
  if {$scan} {
    continue
  }
  incr count
  if {$slack < $worst} {
    set worst $slack
    set worst_end $endpoint
  }
  if {$slack < 0} {
    set total [expr {$total + $slack}]
  }
}
close $ends
set out [open $reports/placed_timing.txt a]
puts $out [format "function_endpoints %d" $count]
puts $out [format "function_worst_slack_ns %.3f" $worst]
puts $out [format "function_tns_ns %.3f" $total]
close $out
puts [format "function paths: worst slack %.3f ns, tns %.3f ns over %d endpoints" $worst $total $count]
set worst_pin [get_pins -quiet $worst_end]
if {$worst_pin eq ""} {
  set worst_pin [get_ports -quiet $worst_end]
}
if {$worst_pin ne ""} {
  report_checks -path_delay max -to $worst_pin -fields {fanout capacitance slew} > $reports/placed_function_path.txt
}
report_design_area
report_utilization $reports/placed_utilization.txt

save_stage placed
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).placed.def
write_verilog $::env(RESULTS_DIR)/$::env(DESIGN_NAME).placed.v
