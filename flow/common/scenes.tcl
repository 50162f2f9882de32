# MODES AND CORNERS
# Every mode of the constraints is read into one session, and each gets a slow and a fast scene, so
# that setup is repaired at the slow corner and hold at both, shift and capture paths included.

proc read_scene_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [flow_env ADDITIONAL_LEFS] {
    read_lef $lef
  }
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    read_liberty $lib
  }
}

# The first mode read is the one that commands without a scene use.
# FLOW_EXTRA_SDC, where a stage sets it, is read after the constraints in every mode.
proc read_modes {} {
  foreach mode [flow_env FLOW_MODES func] {
    set ::TIMING_MODE $mode
    read_sdc -mode $mode $::env(SDC_FILE)
    if {[flow_env FLOW_EXTRA_SDC] ne ""} {
      read_sdc -mode $mode $::env(FLOW_EXTRA_SDC)
    }
  }
  unset ::TIMING_MODE
}

proc define_scenes {} {
  foreach mode [flow_env FLOW_MODES func] {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set_thread_count [flow_env NUM_CORES 4]
}

proc open_scenes {stage} {
  read_scene_libraries
  read_db $::env(RESULTS_DIR)/$stage.odb
  read_modes
  define_scenes
}

proc scene_slack {name side} {
  foreach scene [sta::scenes] {
    if {[$scene name] eq $name} {
      return [list [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  error "no scene $name"
}

# Hold repair names its buffers hold<N>.
proc hold_buffer_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    }
  }
  return $area
}

# Setup at the slow corner and hold at the fast one, worst over the modes, into a small report.
proc write_stage_timing {name} {
  set figures [dict create setup 1e30 setup_tns 0.0 hold_fast 1e30 hold_fast_tns 0.0 hold_slow 1e30]
  foreach mode [flow_env FLOW_MODES func] {
    lassign [scene_slack ${mode}_slow max] worst total
    dict set figures setup [expr {min([dict get $figures setup], $worst)}]
    dict set figures setup_tns [expr {[dict get $figures setup_tns] + $total}]
    lassign [scene_slack ${mode}_fast min] worst total
    dict set figures hold_fast [expr {min([dict get $figures hold_fast], $worst)}]
    dict set figures hold_fast_tns [expr {[dict get $figures hold_fast_tns] + $total}]
    lassign [scene_slack ${mode}_slow min] worst total
    dict set figures hold_slow [expr {min([dict get $figures hold_slow], $worst)}]
  }
  set area [standard_cell_area]
  set hold_area [hold_buffer_area]
  set out [open $::env(REPORTS_DIR)/$name.txt w]
  puts $out [format "setup_wns_ns %.3f" [expr {min([dict get $figures setup], 0.0)}]]
  puts $out [format "setup_worst_slack_ns %.3f" [dict get $figures setup]]
  puts $out [format "setup_tns_ns %.3f" [dict get $figures setup_tns]]
  puts $out [format "hold_fast_worst_slack_ns %.3f" [dict get $figures hold_fast]]
  puts $out [format "hold_fast_tns_ns %.3f" [dict get $figures hold_fast_tns]]
  puts $out [format "hold_slow_worst_slack_ns %.3f" [dict get $figures hold_slow]]
  puts $out [format "cell_area_um2 %.1f" $area]
  puts $out [format "hold_buffer_area_um2 %.1f" $hold_area]
  puts $out [format "hold_buffer_area_pct %.2f" [expr {100.0 * $hold_area / $area}]]
  close $out
  puts [format "%s: setup %.3f ns (tns %.3f), hold at fast %.3f ns, at slow %.3f ns, cells %.0f um2" $name \
    [dict get $figures setup] [dict get $figures setup_tns] [dict get $figures hold_fast] [dict get $figures hold_slow] $area]
}
