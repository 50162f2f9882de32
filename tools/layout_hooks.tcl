# Commands of the layout tool that OpenROAD lacks. The flow's scripts call these procedures by
# their own names, so that another layout tool needs only another copy of this file.

# No limit asks for buffers against crosstalk
proc layout_skip_noise_repair {} {
  set_signoff_parts -noise_cures 0
}

# Repairs keep the buffer at each port
proc layout_keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Setup and hold repair on extracted wires
proc layout_repair_extracted {hold_margin rules hold_percent} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
    -hold_args [list -max_buffer_percent $hold_percent]
}

# ECO repair on a routed layout, which moves no placed cell and pads only the ends that miss hold
proc layout_repair_in_place {args} {
  set options [list -skip_cell_moves -skip_placing_again]
  if {"-hold" in $args} {
    lappend options -hold_missed_only
  }
  repair_timing {*}$args {*}$options
}
