source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scenes.tcl
open_scenes placed

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# No limit asks for buffers against crosstalk, and they crowd the rows.
layout_skip_noise_repair

# PORT BUFFERS
# Every port that switches meets a buffer first, and later repairs keep it. The placement step buffered
# the outputs where asked.
layout_keep_port_buffers
set port_buffer [flow_env PORT_BUFFER sg13g2_buf_4]
buffer_ports -inputs -buffer_cell $port_buffer
if {[flow_env BUFFER_OUTPUTS 0]} {
  buffer_ports -outputs -buffer_cell $port_buffer
}

# Inputs held by case analysis in func are left out above, though some switch in other modes.
set clock_ports [flow_env CLOCK_PORTS clk]
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} {
    continue
  }
  set net [$port getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name [string map {[ _ ] _} [$port getName]]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer_$name -net_name port_buffer_$name
    puts "buffer on port [$port getName]"
  }
}

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so clusters stay at 8. Larger buffers than the
# default family keep the lane's tree to about eight levels and its latency near 1.4 ns at the slow corner.
set tree_options [list -sink_clustering_size [flow_env CTS_CLUSTER_SIZE 8] -buf_list [flow_env CTS_BUF_LIST sg13g2_buf_8] \
  -max_skew [flow_env CTS_MAX_SKEW 0.15]]
if {[flow_env CTS_BUF_DISTANCE] ne ""} {
  lappend tree_options -distance_between_buffers $::env(CTS_BUF_DISTANCE)
}
clock_tree_synthesis {*}$tree_options

# PORT BUDGETS
# The constraints are read again with the tree built, so that port delays count from the mean
# clock arrival at the registers.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
write_stage_timing tree_timing

# REPAIR
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin [flow_env HOLD_SLACK_MARGIN 0.1] -max_buffer_percent [flow_env HOLD_BUFFER_PERCENT 10]
legalize_clear_of_channels
check_placement -verbose

# REPORTS
estimate_parasitics -placement
write_stage_timing cts_timing
report_clock_skew > $reports/cts_skew_repaired.txt
report_checks -path_delay max -group_path_count 5 -scenes [lmap mode [flow_env FLOW_MODES func] {string cat $mode _slow}] \
  -fields {fanout capacitance slew} > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} > $reports/cts_hold.txt
report_utilization $reports/cts_utilization.txt
save_stage cts
