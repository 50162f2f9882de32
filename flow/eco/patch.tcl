source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scenes.tcl
source $::env(FLOW_DIR)/common/scan_cells.tcl

# Sign-off times bist as well, so the ECO repairs in all four modes.
set ::env(FLOW_MODES) {func shift capture bist}
set ::clock_tree_built 1
read_scene_libraries
read_db $::env(ECO_START)
read_modes
define_scenes

set block [ord::get_db_block]
set db [ord::get_db]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set fanout_limit [flow_env ECO_FANOUT_LIMIT 8]
set twins [dict create {*}$::scan_twins]

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc inst_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate\w*)_\d+$} [[$inst getMaster] getName]]
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc report_scenes_slack {label} {
  puts [format "%s: %-8s %-6s %9s %9s %9s %9s" $label mode corner setup_ns setup_tns hold_ns hold_tns]
  foreach mode [flow_env FLOW_MODES func] {
    foreach corner {slow fast} {
      lassign [scene_slack ${mode}_$corner max] setup setup_tns
      lassign [scene_slack ${mode}_$corner min] hold hold_tns
      puts [format "%s: %-8s %-6s %9.3f %9.3f %9.3f %9.3f" $label $mode $corner $setup $setup_tns $hold $hold_tns]
    }
  }
}

# START
# Cells by master and origin, nets by their pins, for the figures at the end.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# PLAN
# flow/eco/cones.py compares the two synthesized netlists register by register and writes the cells and
# connections that the layout needs, and the cells left without loads.
write_verilog $results/start.v
write_def $results/start.def
set lefs [concat [list $::env(SC_LEF)] [flow_env ADDITIONAL_LEFS]]
set lef_options [concat {*}[lmap lef $lefs {list --lef $lef}]]
exec python3 $::env(FLOW_DIR)/eco/cones.py --old $::env(ECO_BASE_NETLIST) --new $::env(NETLIST) \
  --layout $results/start.v {*}$lef_options --liberty [lindex $::env(SLOW_LIB_FILES) 0] --work $results \
  --plan $results/plan.txt --report $reports/eco_cones.txt >@ stdout 2>@ stderr

# SCAN ENABLE
# The enable that the scan flops already take, traced back through buffers and inverter pairs.
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_inverter {inst} {
  return [regexp {^sg13g2_inv_\d+$} [[$inst getMaster] getName]]
}

proc net_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set net [input_net $inst]
      continue
    }
    # Repairs may buffer the net between the two inverters of a pair.
    if {[is_inverter $inst]} {
      set before [driver_of [input_net $inst]]
      while {$before ne "" && [is_buffer [$before getInst]]} {
        set before [driver_of [input_net [$before getInst]]]
      }
      if {$before ne "" && [is_inverter [$before getInst]]} {
        set net [input_net [$before getInst]]
        continue
      }
    }
    return $net
  }
  error "buffer chain from [$net getName] does not end"
}
set scan_enable ""
foreach inst [$block getInsts] {
  if {[is_scan_master [[$inst getMaster] getName]]} {
    set scan_enable [net_root [[$inst findITerm SCE] getNet]]
    break
  }
}
puts "scan enable [$scan_enable getName]"

# EDITS
remove_fillers
set_routing_reserves
global_route -start_incremental

set added {}
set new_flops {}
set dropped {}
set in [open $results/plan.txt]
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    register {
      lassign $fields - name master
      if {[dict exists $twins $master]} {
        set master [dict get $twins $master]
      }
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} {
        error "cannot create register $name"
      }
      lappend added $inst
      if {[is_scan_master $master]} {
        [$inst findITerm SCE] connect $scan_enable
        lappend new_flops $inst
      }
    }
    inst {
      lassign $fields - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} {
        error "cannot create $name of $master"
      }
      lappend added $inst
    }
    net {
      if {[odb::dbNet_create $block [lindex $fields 1]] eq "NULL"} {
        error "cannot create net [lindex $fields 1]"
      }
    }
    conn {
      lassign $fields - name pin net_name
      set iterm [[inst_named $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "no pin $pin on $name"
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect [net_named $net_name]
    }
    drop {
      set inst [inst_named [lindex $fields 1]]
      lappend dropped [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
    }
    default {
      error "cannot read plan line: $line"
    }
  }
}
close $in

# Every port that switches meets a buffer first: new loads on an input port's net move behind its buffer.
set behind 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getBTerms]] == 0} {
      continue
    }
    foreach load [$net getITerms] {
      set buffer [$load getInst]
      if {[$load isInputSignal] && [regexp {^sg13g2_buf_\d+$} [[$buffer getMaster] getName]] && [lsearch -exact $added $buffer] < 0} {
        foreach out [$buffer getITerms] {
          if {[$out isOutputSignal]} {
            $iterm disconnect
            $iterm connect [$out getNet]
            incr behind
          }
        }
        break
      }
    }
  }
}
puts "ECO edits: $behind new loads moved behind port buffers"

# Nets that lost every pin go with their wires.
set emptied 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "ECO edits: [llength $added] cells added ([llength $new_flops] scan flops), [llength $dropped] removed, $emptied empty nets removed"

# PLACEMENT
# The new cells start at the mean place of the cells that they connect to, in a few rounds so that
# cells joined only to new cells follow them. Nets of many pins (clock, reset, enable) do not pull.
# Every new cell stays in the spine, between the lane columns.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(LANE_MASTER)} {
    lappend lanes [$inst getBBox]
  }
}
set core [$block getCoreArea]
set spine_low [$core xMin]
set spine_high [$core xMax]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach box $lanes {
  if {[$box xMax] <= $middle} {
    set spine_low [expr {max($spine_low, [$box xMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box xMin])}]
  }
}
set margin [um 10]

set position [dict create]
set new_names [dict create]
foreach inst $added {
  dict set new_names [$inst getName] 1
}
for {set round 0} {$round < 30} {incr round} {
  set next [dict create]
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $new_names $other_name]} {
          if {[dict exists $position $other_name]} {
            lassign [dict get $position $other_name] x y
          } else {
            continue
          }
        } else {
          lassign [iterm_point $other] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  set position $next
}
set unseeded 0
foreach inst $added {
  set name [$inst getName]
  if {[dict exists $position $name]} {
    lassign [dict get $position $name] x y
  } else {
    set x $middle
    set y [expr {([$core yMin] + [$core yMax]) / 2}]
    incr unseeded
    puts "ECO placement: $name has no placed neighbour"
  }
  set x [expr {int(min(max($x, $spine_low + $margin), $spine_high - $margin - [[$inst getMaster] getWidth]))}]
  set y [expr {int(min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
if {$unseeded > 0} {
  puts "ECO placement: $unseeded new cells had no placed neighbour and start at the die centre"
}

# The channels' soft blockages keep out the global placer only. Hard copies of them keep the
# legalizer out too while the ECO places cells, and go again before the database is written.
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend hard_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
puts "ECO placement: [llength $hard_blockages] hard blockages over the channels"

# CHANNEL CELLS OF THE RELEASE
# The release's detailed placement and repairs do not honour the soft blockages either, and left
# merge logic, repair buffers and clock buffers in the channels. These cells move to the nearest free
# sites of the spine along with the new cells. Link repeaters, and diodes on link nets, stay.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc signal_pins {master} {
  return [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}}]
}

proc is_repeater {inst} {
  set directions [lsort [lmap mterm [signal_pins [$inst getMaster]] {$mterm getIoType}]]
  return [expr {$directions eq {INPUT OUTPUT}}]
}

proc is_diode {inst} {
  return [expr {[lmap mterm [signal_pins [$inst getMaster]] {$mterm getName}] eq {A}}]
}

# Repeaters from each link input port on to its logic, and from each link output port back to its logic
proc link_repeaters {patterns} {
  set repeaters [dict create]
  set link_nets [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![matches_any [$bterm getName] $patterns]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set pending [list $net]
      while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        dict set link_nets [$net getName] 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isInputSignal] && [is_repeater $inst] && ![dict exists $repeaters [$inst getName]]} {
            dict set repeaters [$inst getName] 1
            if {[output_net $inst] ne "NULL"} {
              lappend pending [output_net $inst]
            }
          }
        }
      }
    } else {
      while {$net ne "NULL"} {
        dict set link_nets [$net getName] 1
        set driver [driver_of $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]] || [dict exists $repeaters [[$driver getInst] getName]]} {
          break
        }
        dict set repeaters [[$driver getInst] getName] 1
        set net [input_net [$driver getInst]]
      }
    }
  }
  return [list $repeaters $link_nets]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc overlaps_any {box boxes} {
  foreach other $boxes {
    if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
      return 1
    }
  }
  return 0
}

lassign [link_repeaters [flow_env ECO_CHANNEL_PORTS {fft_* dm_*}]] repeaters link_nets
set channel_boxes [lmap blockage $hard_blockages {$blockage getBBox}]

set channel_cells {}
set ::channel_names [dict create]
set kept_in_channels 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![overlaps_any [$inst getBBox] $channel_boxes]} {
    continue
  }
  set name [$inst getName]
  set diode_net [expr {[is_diode $inst] ? [[$inst findITerm A] getNet] : "NULL"}]
  if {[dict exists $repeaters $name] || ($diode_net ne "NULL" && [dict exists $link_nets [$diode_net getName]])} {
    incr kept_in_channels
    continue
  }
  lappend channel_cells $inst
  dict set ::channel_names $name 1
}
puts "ECO channels: [dict size $repeaters] link repeaters, $kept_in_channels repeaters and link diodes stay in the channels, [llength $channel_cells] other cells move to the spine"

# SIDES OF THE CHANNEL LINE
# Across the line of the channels' north edge the spine's vertical tracks are taken by the buses
# between the north and south lanes, and the global route overflows there first. The new cells are
# held north of it, beside the register block that reads them, and the cells from the channels south
# of it, beside the link repeaters that they drive, so that only the few nets between the two groups
# cross it. The fences go again after the first legalization.
set line [tcl::mathfunc::max {*}[lmap box $channel_boxes {$box yMax}]]
set north [expr {$line + [um [flow_env ECO_LINE_GAP 0]]}]
set fences {}
foreach {name low high cells} [list eco_north $north [$core yMax] $added eco_south [$core yMin] $line $channel_cells] {
  if {[llength $cells] == 0} {
    continue
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $spine_low $low $spine_high $high
  set group [odb::dbGroup_create $region ${name}_cells]
  foreach inst $cells {
    $group addInst $inst
  }
  lappend fences $group $region
}
puts [format "ECO placement: new cells north of %.2f um, cells from the channels south of %.2f um" [dbu $north] [dbu $line]]

# Legalizes the new cells and the channel cells; every other cell of the release is locked.
proc place_new_cells {cells_before} {
  set locked [lock_old_cells $cells_before $::channel_names]
  detailed_placement -max_displacement {200 100}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc lock_old_cells {cells_before {moving {}}} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# The new cells are spread by the global placer among the locked cells of the release, then legalized.
proc into_spine {insts low high} {
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set x [expr {int(min(max($x, $::spine_low + $::margin), $::spine_high - $::margin - [$master getWidth]))}]
    set y [expr {int(min(max($y, $low), $high - [$master getHeight]))}]
    $inst setLocation $x $y
  }
}
into_spine $added $north [$core yMax]
into_spine $channel_cells [$core yMin] $line
set locked [lock_old_cells $cells_before $::channel_names]
global_placement -incremental -skip_initial_place -density [flow_env ECO_PLACE_DENSITY 0.92]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
proc where_new_cells {label added} {
  set block [ord::get_db_block]
  set in_channel 0
  set on_macro 0
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
  set channels [lmap b [$block getBlockages] {expr {[$b isSoft] ? [continue] : [$b getBBox]}}]
  foreach inst $added {
    set box [$inst getBBox]
    foreach c $channels {
      if {[$box xMax] > [$c xMin] && [$box xMin] < [$c xMax] && [$box yMax] > [$c yMin] && [$box yMin] < [$c yMax]} { incr in_channel }
    }
    foreach c $macros {
      if {[$box xMax] > [$c xMin] && [$box xMin] < [$c xMax] && [$box yMax] > [$c yMin] && [$box yMin] < [$c yMax]} { incr on_macro }
    }
  }
  set xs [lmap inst $added {dbu [lindex [$inst getLocation] 0]}]
  set ys [lmap inst $added {dbu [lindex [$inst getLocation] 1]}]
  puts "ECO placement, $label: $in_channel in channels, $on_macro on macros, x [tcl::mathfunc::min {*}$xs]..[tcl::mathfunc::max {*}$xs], y [tcl::mathfunc::min {*}$ys]..[tcl::mathfunc::max {*}$ys]"
}
where_new_cells "after global placement" $added
into_spine $added $north [$core yMax]
into_spine $channel_cells [$core yMin] $line
place_new_cells $cells_before
where_new_cells "after legalization" $added
foreach {group region} $fences {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
if {[llength $channel_cells] > 0} {
  set distances [lmap inst $channel_cells {
    lassign [dict get $cells_before [$inst getName]] - x y
    lassign [$inst getOrigin] new_x new_y
    dbu [expr {abs($new_x - $x) + abs($new_y - $y)}]
  }]
  puts [format "ECO channels: %d cells moved to the spine, %.1f to %.1f um" [llength $channel_cells] \
    [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances]]
}

# CLOCK, RESET AND ENABLE LOADS
# A new load on a buffered net moves to the nearest net of its buffer tree that has room, at the
# leaves for clock nets, so that the tree keeps its shape and the kit's fanout limit.
proc tree_nets {root} {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc sink_count {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
}

proc feeds_only_sinks {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_\d+$} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# The tree gives leaves that feed clock gates about 1 ns less latency than leaves that feed
# registers, to make up for the branches behind the gates. A new register joins a leaf of
# registers, a new gate a leaf of gates.
proc is_clock_gate {inst} {
  return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}

proc feeds_kind {net gate} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $::new_names [[$iterm getInst] getName]]} {
      return [expr {[is_clock_gate [$iterm getInst]] == $gate}]
    }
  }
  return 0
}

set clock_pins {CLK GATE_N}
set moved_loads 0
set crowded 0
set trees [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net isSpecial]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "" && [dict exists $new_names [[$driver getInst] getName]]} {
      continue
    }
    set root [net_root $net]
    if {![dict exists $trees [$root getName]]} {
      dict set trees [$root getName] [tree_nets $root]
    }
    set choices [dict get $trees [$root getName]]
    if {[llength $choices] < 2} {
      continue
    }
    set clock [expr {[[$iterm getMTerm] getName] in $clock_pins}]
    lassign [iterm_point $iterm] x y
    set best ""
    set best_distance 1e30
    foreach candidate $choices {
      if {[llength [$candidate getBTerms]] > 0 || [driver_of $candidate] eq ""} {
        continue
      }
      if {$clock && (![feeds_only_sinks $candidate] || ![feeds_kind $candidate [is_clock_gate $inst]])} {
        continue
      }
      if {$candidate ne $net && [sink_count $candidate] >= $fanout_limit} {
        continue
      }
      lassign [iterm_point [driver_of $candidate]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      incr crowded
      continue
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_loads
    }
  }
}
puts "ECO loads: $moved_loads new loads joined to the nearest net of their tree, $crowded found no tree net with room"

# TREES OF THE NEW CLOCK GATES
# Each new gate's clock gets a tree of its own, built by halving its sinks by place until each
# part fits the fanout limit; a buffer at the middle of each part drives it, level by level. The
# gate cell alone misses the clock slew, and a gate with few sinks is early on its gate leaf, so
# such a gate drives its sinks through two buffers in a row.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex [iterm_point $sink] 0}]
  set ys [lmap sink $sinks {lindex [iterm_point $sink] 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed [lmap sink $sinks {list [lindex [iterm_point $sink] [expr {$wide ? 0 : 1}]] $sink}]
  set ordered [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $ordered] / 2}]
  return [concat [split_sinks [lrange $ordered 0 [expr {$half - 1}]] $limit] [split_sinks [lrange $ordered $half end] $limit]]
}

proc build_gated_tree {net limit buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set level 0
  set made {}
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set levels [expr {[llength $sinks] <= $limit ? 2 : 1}]
  while {1} {
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] <= $limit && $level >= $levels} {
      break
    }
    set index 0
    foreach part [split_sinks $sinks $limit] {
      set name "[$net getName]_tree${level}_$index"
      set inst [odb::dbInst_create $block $master ${name}_buffer]
      set out [odb::dbNet_create $block $name]
      set sum_x 0
      set sum_y 0
      foreach sink $part {
        lassign [iterm_point $sink] x y
        incr sum_x $x
        incr sum_y $y
        $sink disconnect
        $sink connect $out
      }
      $inst setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $out
      lappend made $inst
      incr index
    }
    incr level
  }
  return $made
}

set gated_nets {}
set tree_cells {}
foreach inst $added {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets [$net getName]
      lappend tree_cells {*}[build_gated_tree $net $fanout_limit [lindex [flow_env CTS_BUF_LIST sg13g2_buf_8] 0]]
    }
  }
}
lappend added {*}$tree_cells
puts "ECO clock: trees for [llength $gated_nets] new gated clocks ([join $gated_nets {, }]), [llength $tree_cells] buffers"

# SCAN
# The top segments of the release take the new scan flops, as many each as keeps the eight chains
# even. A segment takes its share as one run in nearest-neighbour order, entered just before the
# segment's flop nearest to the run, so its tail and lockup latch stay as they were.
proc read_chains {path} {
  set segments {}
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[string match "segment *" $line]} {
      lappend segments [dict create header [lrange $line 0 end] cells {}]
    } elseif {[string match "  *" $line] && [llength $segments] > 0} {
      set last [lindex $segments end]
      dict lappend last cells [string trim $line]
      lset segments end $last
    }
  }
  close $in
  return $segments
}
set segments [read_chains $::env(ECO_BASE_CHAINS)]
set lane_segments [read_chains $::env(LANE_SCAN_CHAINS)]
set lane_count [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $::env(LANE_MASTER) ? 1 : [continue]}}]]
set chain_count [llength $segments]

# Removed registers leave their segment; their neighbours close up.
set removed_names [dict create]
foreach item $dropped {
  dict set removed_names [lindex $item 0] 1
}
for {set i 0} {$i < $chain_count} {incr i} {
  set segment [lindex $segments $i]
  set kept {}
  foreach name [dict get $segment cells] {
    if {[dict exists $removed_names $name]} {
      error "scan flop $name is removed; closing its segment is not supported"
    }
    lappend kept $name
  }
}

proc chain_lengths {segments lane_segments lane_count} {
  set lengths {}
  foreach segment $segments lane $lane_segments {
    lappend lengths [expr {[llength [dict get $segment cells]] + $lane_count * [llength [dict get $lane cells]]}]
  }
  return $lengths
}
set lengths [chain_lengths $segments $lane_segments $lane_count]
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $new_flops]}]
set shares [lrepeat $chain_count 0]
for {set k 0} {$k < [llength $new_flops]} {incr k} {
  set shortest 0
  for {set i 1} {$i < $chain_count} {incr i} {
    if {[lindex $lengths $i] + [lindex $shares $i] < [lindex $lengths $shortest] + [lindex $shares $shortest]} {
      set shortest $i
    }
  }
  lset shares $shortest [expr {[lindex $shares $shortest] + 1}]
}

proc distance {a b} {
  lassign [iterm_point [lindex [$a getITerms] 0]] ax ay
  lassign [iterm_point [lindex [$b getITerms] 0]] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set waiting $new_flops
for {set i 0} {$i < $chain_count} {incr i} {
  set share [lindex $shares $i]
  if {$share == 0} {
    continue
  }
  set segment [lindex $segments $i]
  set members [lmap name [dict get $segment cells] {inst_named $name}]

  # The segment's flop nearest to any waiting flop starts the run.
  set best_distance 1e30
  foreach member $members {
    foreach flop $waiting {
      set d [distance $member $flop]
      if {$d < $best_distance} {
        set best_distance $d
        set entry $member
        set first $flop
      }
    }
  }
  set run [list $first]
  set waiting [lsearch -all -inline -not -exact $waiting $first]
  while {[llength $run] < $share} {
    set best_distance 1e30
    foreach flop $waiting {
      set d [distance [lindex $run end] $flop]
      if {$d < $best_distance} {
        set best_distance $d
        set next $flop
      }
    }
    lappend run $next
    set waiting [lsearch -all -inline -not -exact $waiting $next]
  }

  # Into the segment: what fed the entry flop feeds the run, and the run feeds the entry flop.
  set entry_scan [$entry findITerm SCD]
  set previous [$entry_scan getNet]
  foreach flop $run {
    [$flop findITerm SCD] connect $previous
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
      set own [odb::dbNet_create $block "[$flop getName]_scan_Q"]
      $q connect $own
    }
    set previous [$q getNet]
  }
  $entry_scan disconnect
  $entry_scan connect $previous

  set position [lsearch -exact $members $entry]
  set cells [dict get $segment cells]
  set cells [linsert $cells $position {*}[lmap flop $run {$flop getName}]]
  dict set segment cells $cells
  lset segments $i $segment
}
if {[llength $waiting] > 0} {
  error "[llength $waiting] new scan flops were not stitched"
}

# Every segment is walked again from its scan input, through buffers, to its lockup latch.
foreach segment $segments {
  set header [dict get $segment header]
  set previous [net_root [[$block findBTerm [lindex $header 3]] getNet]]
  foreach name [dict get $segment cells] {
    set inst [inst_named $name]
    set scan_net [net_root [[$inst findITerm SCD] getNet]]
    if {$scan_net ne $previous} {
      error "segment [lindex $header 1] is broken before $name: its scan input comes from [$scan_net getName], not [$previous getName]"
    }
    set previous [[$inst findITerm Q] getNet]
  }
  set latch [inst_named [lindex $header 6]]
  if {[net_root [[$latch findITerm D] getNet]] ne $previous} {
    error "segment [lindex $header 1] does not end at [lindex $header 6]"
  }
}

set lengths [chain_lengths $segments $lane_segments $lane_count]
set spread [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::max {*}$lengths]}]
puts [format "ECO scan: %d new scan flops, shares %s, chains of %d to %d flops (%.2f%% apart)" \
  [llength $new_flops] $shares [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $spread]

set out [open $results/scan_chains.txt w]
puts $out "# segment index length scan_in scan_out clock lockup, then its cells in shift order"
foreach segment $segments {
  set header [dict get $segment header]
  set cells [dict get $segment cells]
  lset header 2 [llength $cells]
  lset header 5 [[[[inst_named [lindex $cells end]] findITerm CLK] getNet] getName]
  puts $out [join $header " "]
  foreach name $cells {
    puts $out "  $name"
  }
}
set lane_names [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $::env(LANE_MASTER) ? [$inst getName] : [continue]}}]]
for {set i 0} {$i < $chain_count} {incr i} {
  set top [llength [dict get [lindex $segments $i] cells]]
  puts $out "# chain $i: top segment $i ($top), then segment $i of $lane_names, [lindex $lengths $i] flops"
}
close $out

# LEGALIZE AND ROUTE
place_new_cells $cells_before
global_connect

# Wires go from every net that gained, lost or moved a pin.
proc touched_nets {cells_before nets_before} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
      dict set touched $name $net
    }
  }
  return $touched
}

proc reroute {cells_before nets_before} {
  set touched [touched_nets $cells_before $nets_before]
  set cleared 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  tee -variable ::eco_route_messages {global_route -end_incremental}
  set overflow 0
  regexp {exceed the adjusted capacity by (\d+) tracks} $::eco_route_messages -> overflow

  # The incremental pass gives up after a few rounds. Where it leaves overflow, the nets without
  # wires are routed again from the start, in as many rounds as the release's route allows, while
  # the wires of every other net stay and count as taken tracks. Where a round still overflows, the
  # release nets through the crowded gcells and their neighbours lose their wires for the next one,
  # from one gcell further out each time.
  for {set round 0} {$overflow > 0 && $round < [flow_env ECO_REROUTE_ROUNDS 8]} {incr round} {
    puts "ECO route: $overflow tracks over the reserves, all nets without wires routed again"
    tee -variable ::eco_route_messages [list global_route -congestion_iterations 100]
    set overflow 0
    regexp {exceed the adjusted capacity by (\d+) tracks} $::eco_route_messages -> overflow
    if {$overflow > 0} {
      set freed 0
      foreach name [crowded_nets [expr {$round + 1}]] {
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          dict set ::ripped_nets $name 1
          incr freed
        }
      }
      puts "ECO route: wires of $freed release nets through the crowded gcells removed"
    }
  }
  return [list [dict size $touched] $cleared $overflow]
}

# Routed nets whose guides cross the gcells that the last global route found over their reserves,
# or gcells up to reach of them. The router counts their wires as taken tracks, so only they can
# make room there.
proc crowded_nets {reach} {
  set block [ord::get_db_block]
  set category [$block findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return {}
  }
  set boxes {}
  foreach marker [$category getAllMarkers] {
    set box [$marker getBBox]
    set width [expr {$reach * [$box dx]}]
    lappend boxes [odb::Rect [expr {[$box xMin] - $width}] [expr {[$box yMin] - $width}] [expr {[$box xMax] + $width}] [expr {[$box yMax] + $width}]]
  }
  puts "ECO route: [llength $boxes] gcells over their reserves, nets within $reach gcells of them freed"
  set nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || ![overlaps_any [$wire getBBox] $boxes]} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[overlaps_any [$guide getBox] $boxes]} {
        lappend nets [$net getName]
        break
      }
    }
  }
  return $nets
}
set ::ripped_nets [dict create]
lassign [reroute $cells_before $nets_before] touched cleared first_overflow
puts "ECO route: $touched nets touched, $cleared old wires removed, global route over the reserves by $first_overflow tracks"

# REPAIR ON GLOBAL ROUTES
# Slew, capacitance, setup and hold of the new logic, in every mode at the slow and fast corner.
# Cells in place stay there; only new cells are legalized.
layout_skip_noise_repair
layout_keep_port_buffers
estimate_parasitics -global_routing
report_scenes_slack "global route, before repair"
report_checks -path_delay max -scenes func_slow -fields {fanout capacitance slew} > $reports/eco_patch_before_repair.txt
set hold_margin [flow_env HOLD_SLACK_MARGIN 0.1]
# Cells of the release are not resized: repairs buffer their nets instead, so that they keep their
# places and their neighbours stay where they are. The mark stays in the database, so that the
# flow's ECO stage after this one neither resizes nor moves them either.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
global_route -start_incremental
# Loads are judged here on global routes and must hold on extracted wires, which read higher on the
# long wires from the cells taken out of the channels to the link repeaters.
repair_design -cap_margin 30
layout_repair_in_place -setup -skip_last_gasp
layout_repair_in_place -hold -hold_margin $hold_margin -max_buffer_percent [flow_env HOLD_BUFFER_PERCENT 10]
place_new_cells $cells_before
global_connect
report_scenes_slack "global route, after repair"
lassign [reroute $cells_before $nets_before] touched cleared overflow
puts "ECO route after repair: $touched nets touched, $cleared old wires removed, global route over the reserves by $overflow tracks"

detailed_route -output_drc $reports/eco_patch_drc.rpt -droute_end_iter 64 -verbose 1
set drc_count [drt::detailed_route_num_drvs]

# FIGURES
# Against the start database: cells added, removed, resized and moved, and nets whose wires were
# made again. New cells inside a channel are listed, since only the link repeaters belong there.
set cells_after [dict create]
set names {added {} removed {} resized {} moved {} in_channel {}}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set cells_after $name 1
  if {![dict exists $cells_before $name]} {
    dict lappend names added "$name $master"
    set box [$inst getBBox]
    foreach channel $channel_boxes {
      if {[$box xMax] > [$channel xMin] && [$box xMin] < [$channel xMax] && [$box yMax] > [$channel yMin] && [$box yMin] < [$channel yMax]} {
        dict lappend names in_channel "$name $master"
      }
    }
    continue
  }
  lassign [dict get $cells_before $name] master_before x y orient
  if {$master ne $master_before} {
    dict lappend names resized "$name $master_before $master"
  }
  if {[list $x $y $orient] ne [list {*}[$inst getOrigin] [$inst getOrient]]} {
    lassign [$inst getOrigin] new_x new_y
    set reason [expr {[dict exists $::channel_names $name] ? "channel" : "other"}]
    dict lappend names moved [format "%s %s %.2f %.2f %.2f %.2f %.2f" $name $reason [dbu $x] [dbu $y] \
      [dbu $new_x] [dbu $new_y] [dbu [expr {abs($new_x - $x) + abs($new_y - $y)}]]]
  }
}
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name]} {
    dict lappend names removed "$name [lindex $cell 0]"
  }
}
set rerouted [dict keys [dict merge [touched_nets $cells_before $nets_before] $::ripped_nets]]

set out [open $reports/eco_patch.txt w]
foreach kind {added removed resized moved in_channel} {
  puts $out "cells_$kind [llength [dict get $names $kind]]"
}
puts $out "nets_rerouted [llength $rerouted]"
puts $out "global_route_overflow_tracks $first_overflow"
puts $out "global_route_overflow_final_tracks $overflow"
puts $out "router_violations $drc_count"
foreach kind {added removed resized moved in_channel} {
  foreach item [dict get $names $kind] {
    puts $out "$kind $item"
  }
}
foreach name [lsort $rerouted] {
  puts $out "rerouted $name"
}
close $out
puts [format "ECO: %d cells added, %d removed, %d resized, %d moved, %d new cells in a channel, %d nets rerouted, %d router violations" \
  [llength [dict get $names added]] [llength [dict get $names removed]] [llength [dict get $names resized]] \
  [llength [dict get $names moved]] [llength [dict get $names in_channel]] [llength $rerouted] $drc_count]
foreach kind {removed moved in_channel} {
  foreach item [lrange [dict get $names $kind] 0 19] {
    puts "ECO $kind: $item"
  }
}

# The hard blockages go before the database is written, so that the later steps see the floorplan
# of the release.
foreach blockage $hard_blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose
save_stage route
