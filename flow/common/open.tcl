# Commands that only the layout tool has, wrapped by name
source $::env(LAYOUT_HOOKS)
source $::env(FLOW_DIR)/common/channels.tcl

# LIBRARIES AND DESIGN

proc flow_env {name {fallback ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $fallback
}

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [flow_env ADDITIONAL_LEFS] {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc load_timing {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set_thread_count [flow_env NUM_CORES 4]
}

proc open_netlist {} {
  read_libraries
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
  load_timing
}

proc open_stage {name} {
  read_libraries
  read_db $::env(RESULTS_DIR)/$name.odb
  load_timing
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc dbu {value} {
  return [ord::dbu_to_microns $value]
}

# GLOBAL ROUTING RESERVES
# Crowding Metal2 slows the detailed route most, so it keeps the widest reserve. Placement, routing
# and the ECO all read these.
proc set_routing_reserves {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment Metal2 [flow_env ROUTE_RESERVE_METAL2 0.65]
  set_global_routing_layer_adjustment Metal3 [flow_env ROUTE_RESERVE_METAL3 0.5]
  set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) [flow_env ROUTE_RESERVE_UPPER 0.15]
}

# Area of the standard cells, without macros, fillers and pads.
proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
      continue
    }
    if {[string match [flow_env FILL_PATTERN sg13g2_fill*] [$master getName]]} {
      continue
    }
    set area [expr {$area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    }
  }
  return $area
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[dbu [$core dx]] * [dbu [$core dy]]}]
}

# Utilization as the specification counts it: cells over the core less the macros.
proc report_utilization {file} {
  set cells [standard_cell_area]
  set macros [macro_area]
  set core [core_area]
  set utilization [expr {100.0 * $cells / ($core - $macros)}]
  set out [open $file w]
  puts $out [format "core_area_um2 %.1f" $core]
  puts $out [format "macro_area_um2 %.1f" $macros]
  puts $out [format "cell_area_um2 %.1f" $cells]
  puts $out [format "utilization_pct %.2f" $utilization]
  close $out
  puts [format "utilization %.2f%% (cells %.0f um2, core %.0f um2, macros %.0f um2)" $utilization $cells $core $macros]
}
