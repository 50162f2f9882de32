source $::env(FLOW_DIR)/common/open.tcl
read_libraries
read_db $::env(RESULTS_DIR)/final.odb

# The views take the SDC without driving cells, which name the slow library and would enter every arc.
set sdc_in [open $::env(SDC_FILE)]
set sdc_text [read $sdc_in]
close $sdc_in
set name $::env(DESIGN_NAME)
set view_sdc $::env(VIEW_DIR)/${name}_views.sdc
set sdc_out [open $view_sdc w]
foreach line [split $sdc_text "\n"] {
  if {![string match *set_driving_cell* $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out

# The lane's views are written in capture, which times test_se, so they keep a check on the scan
# enable. Clocks are propagated through the routed tree, and port budgets count from its mean arrival.
set ::TIMING_MODE [flow_env TIMING_MODE capture]
set ::clock_tree_built 1
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Each corner reads its own extraction of the routed DEF, with the capacitance of that corner as in
# the hand-off's SPEF. A driver with loads but no parasitics would enter the view as a bare pin load,
# so the session stops on one.
read_spef $::env(VIEW_SPEF)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match Found* $pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  set port [get_ports -quiet $pin_name]
  if {$pin ne ""} {
    set nets [get_nets -quiet -of_objects $pin]
  } elseif {$port ne ""} {
    set nets [get_nets -quiet -of_objects $port]
  } else {
    set nets [get_nets -quiet $pin_name]
  }
  set loads 0
  # A pin without a net gives NULL
  foreach net [lsearch -all -inline -not -exact $nets NULL] {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads > 0} {
    lappend unannotated $pin_name
  }
}
if {[llength $unannotated] > 0} {
  error "[llength $unannotated] loaded drivers without parasitics in $::env(VIEW_SPEF): [lrange $unannotated 0 9]"
}

# VIEWS
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
  write_verilog $::env(VIEW_DIR)/$name.v
}
