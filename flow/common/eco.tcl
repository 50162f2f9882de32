source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scenes.tcl

# Sign-off times bist as well, so the ECO reads it too, though its constraints equal func's.
set ::env(FLOW_MODES) {func shift capture bist}
set ::clock_tree_built 1
open_scenes route

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# TARGETS
# Hold is judged at half the flow's margin, which is what the last repair in route.tcl aims for on
# extracted wires. ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ns, default 0) raise the targets, so that
# a repair can be forced.
set setup_target [flow_env ECO_SETUP_MARGIN 0.0]
set hold_target [expr {[flow_env HOLD_SLACK_MARGIN 0.1] / 2.0 + [flow_env ECO_HOLD_MARGIN 0.0]}]

# Worst slack of every mode and corner into the log. Returns the count of scenes that miss a
# target, and the worst setup and hold slack.
proc report_scenes {label setup_target hold_target} {
  set misses 0
  set worst_setup 1e30
  set worst_hold 1e30
  puts [format "%s: %-8s %-6s %9s %9s %9s %9s" $label mode corner setup_ns setup_tns hold_ns hold_tns]
  foreach mode [flow_env FLOW_MODES func] {
    foreach corner {slow fast} {
      lassign [scene_slack ${mode}_$corner max] setup setup_tns
      lassign [scene_slack ${mode}_$corner min] hold hold_tns
      set worst_setup [expr {min($worst_setup, $setup)}]
      set worst_hold [expr {min($worst_hold, $hold)}]
      set verdict ""
      if {$setup < $setup_target || $hold < $hold_target} {
        set verdict " miss"
        incr misses
      }
      puts [format "%s: %-8s %-6s %9.3f %9.3f %9.3f %9.3f%s" $label $mode $corner $setup $setup_tns $hold $hold_tns $verdict]
    }
  }
  return [list $misses $worst_setup $worst_hold]
}

# The routed database is passed on byte for byte where the ECO changes nothing, so that a clean
# layout provably stays untouched.
proc copy_routed_database {results} {
  set source [open $results/route.odb rb]
  set copy [open $results/eco.odb wb]
  fcopy $source $copy
  close $source
  close $copy
}

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $rules
puts [format "ECO targets: setup %.3f ns, hold %.3f ns" $setup_target $hold_target]
lassign [report_scenes before $setup_target $hold_target] misses worst_setup worst_hold


# CELLS AND NETS BEFORE
# Cells are known by master and origin, nets by the pins that they join.
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# REPAIR
# Cells in place stay there, and only new and resized cells are legalized.
layout_skip_noise_repair
layout_keep_port_buffers
set_routing_reserves
global_route -start_incremental

# Slew and load on extracted wires. Sign-off extracts its own wires, with the slow corner's
# capacitance 12% above nominal, so this repair keeps ECO_ELECTRICAL_MARGIN percent of each limit in
# hand.
set electrical_margin [flow_env ECO_ELECTRICAL_MARGIN 15]
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
layout_repair_in_place -setup -setup_margin $setup_target -skip_last_gasp
layout_repair_in_place -hold -hold_margin $hold_target -max_buffer_percent [flow_env HOLD_BUFFER_PERCENT 10]

# Cells marked do-not-touch (a spare level's routed cells) keep their place. The repair can shift
# such a cell a site to fit a buffer beside it, so each such move is undone before legalization.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isDoNotTouch] && [dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master x y
    if {[$inst getOrigin] ne [list $x $y]} {
      $inst setOrigin $x $y
      incr restored
    }
  }
}
puts "ECO: $restored do-not-touch cells set back where they were"
move_out_of_channels

set locked {}
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed_cells $inst
  }
}
legalize_clear_of_channels
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ROUTE
# Wires go from every net that gained, lost or moved a pin.
set touched [dict create]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $changed_cells] cells new or resized, [dict size $touched] nets to route again"

# The router would still rework a layout that the repair left alone.
if {[llength $changed_cells] == 0 && [dict size $touched] == 0} {
  write_stage_timing eco_timing
  copy_routed_database $results
  puts "ECO: the repair changed nothing, $misses scenes still miss; eco.odb is a copy of route.odb"
  exit
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
set drc_count [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/eco_antennas.txt]

# OUTPUTS
# The database is written ahead of extraction, which drops the router's patches.
save_stage eco

# TIMING AFTER
extract_parasitics -for_timing -ext_model_file $rules
lassign [report_scenes after $setup_target $hold_target] misses worst_setup worst_hold
write_stage_timing eco_timing
set out [open $reports/eco_timing.txt a]
puts $out "eco_cells [llength $changed_cells]"
puts $out "eco_nets [dict size $touched]"
puts $out "router_violations $drc_count"
puts $out "antenna_violations $antennas"
close $out
puts [format "ECO: worst setup %.3f ns, worst hold %.3f ns, scenes still missing %d, router violations %d, antenna violations %d" \
  $worst_setup $worst_hold $misses $drc_count $antennas]
