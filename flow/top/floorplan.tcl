source $::env(FLOW_DIR)/common/open.tcl
open_netlist

set block [ord::get_db_block]
set db [ord::get_db]
set margin [flow_env CORE_MARGIN 4.0]
set spine $::env(SPINE_WIDTH)
set channel $::env(CHANNEL_HEIGHT)
set halo_x [lindex $::env(MACRO_PLACE_HALO) 0]
set halo_y [lindex $::env(MACRO_PLACE_HALO) 1]

# BLOCKS BY QUERY
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}
set lanes [instances_of $::env(LANE_MASTER)]
set maps [instances_of $::env(MAP_MACRO)]
if {[llength $lanes] != 4 || [llength $maps] != 1} {
  error "expected four lanes and one map SRAM, found [llength $lanes] and [llength $maps]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_w [dbu [$lane_master getWidth]]
set lane_h [dbu [$lane_master getHeight]]

# DIE
# Two lane columns with the spine between them, and the channel between the rows of lanes. Core and die
# are held to the site grid: the spine takes up what rounding adds, and the channel gives it up, so it stays
# within its limit.
set site_w 0.48
set site_h 3.78
set margin_x [expr {ceil($margin / $site_w) * $site_w}]
set margin_y [expr {ceil($margin / $site_h) * $site_h}]
set core_w [expr {ceil((2 * $lane_w + $spine) / $site_w) * $site_w}]
set core_h [expr {floor((2 * $lane_h + $channel) / $site_h) * $site_h}]
set spine [expr {$core_w - 2 * $lane_w}]
set channel [expr {$core_h - 2 * $lane_h}]
set die [list 0 0 [expr {$core_w + 2 * $margin_x}] [expr {$core_h + 2 * $margin_y}]]
set core [list $margin_x $margin_y [expr {$core_w + $margin_x}] [expr {$core_h + $margin_y}]]
initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
source $::env(FLOW_DIR)/common/tracks.tcl
puts [format "spine %.2f um, channels %.2f um" $spine $channel]
lassign $die die_lx die_ly die_ux die_uy

# LANES
# Lanes 0 and 2 stand west as drawn, lanes 1 and 3 east mirrored (MY), so every port edge faces the spine.
set west_x $margin_x
set east_x [expr {$margin_x + $lane_w + $spine}]
set south_y $margin_y
set north_y [expr {$margin_y + $lane_h + $channel}]
foreach inst $lanes {x y orient} [list $west_x $north_y R0 $east_x $north_y MY $west_x $south_y R0 $east_x $south_y MY] {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "lane [$inst getName] at $x $y $orient"
}

# MAP SRAM
# Turned upright (R90) against the west side of the spine in its north half, so its pins face east into the spine.
set map [lindex $maps 0]
set map_h [dbu [[$map getMaster] getWidth]]
set map_x [expr {$margin_x + $lane_w + $halo_x}]
set map_y [expr {$margin_y + $core_h - $map_h}]
place_macro -macro_name [$map getName] -location [list $map_x $map_y] -orientation R90 -exact
$map setPlacementStatus FIRM
puts "map SRAM [$map getName] at $map_x $map_y R90"
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 10.0

# CHANNELS
# The channels carry the FFT and demapper links with their repeaters only. Soft blockages keep the
# placer's logic out of them and still let repair put buffers there.
foreach x_low [list $margin_x [expr {$margin_x + $lane_w + $spine}]] {
  set channel_box [list [um $x_low] [um [expr {$margin_y + $lane_h}]] [um [expr {$x_low + $lane_w}]] [um [expr {$margin_y + $lane_h + $channel}]]]
  set blockage [odb::dbBlockage_create $block {*}$channel_box]
  $blockage setSoft
  puts "soft blockage over the channel [lmap value $channel_box {dbu $value}]"
}

# ROOT GATES
# The five root gates stand in one row at the middle of the spine, their enable registers in the row
# below, west lanes' gates to the west and east lanes' to the east. They are fixed before placement,
# so the four lane clocks start from one place and the tree meets them there.
proc instance_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern, not one"
  }
  return [lindex $found 0]
}

proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y} {
      return $row
    }
  }
  error "no row at [dbu $y]"
}

proc place_in_row {insts x y} {
  set row [row_at $y]
  set site [[$row getSite] getWidth]
  set x [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / $site) * $site}]
  foreach inst $insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set x [expr {$x + [[$inst getMaster] getWidth] + 4 * $site}]
  }
  return $x
}

set gate_order {lane2 lane0 top lane1 lane3}
set gate_pattern [flow_env ROOT_GATE_PATTERN {u_clock_ctrl.u_%s_gate.u_cell}]
set enable_pattern [flow_env ROOT_ENABLE_PATTERN {u_clock_ctrl.gate_enable?\[%s?\]*}]
set enable_bit [dict create lane0 0 lane1 1 lane2 2 lane3 3 top 4]
set gates [lmap group $gate_order {instance_named [format $gate_pattern $group]}]
set enables [lmap group $gate_order {instance_named [format $enable_pattern [dict get $enable_bit $group]]}]

set row_h [um $site_h]
set core_box [$block getCoreArea]
set middle_row [expr {[$core_box yMin] + (([um [expr {($die_ly + $die_uy) / 2.0}]] - [$core_box yMin]) / $row_h) * $row_h}]
set width 0
foreach inst $enables {
  set width [expr {$width + [[$inst getMaster] getWidth] + [um [expr {4 * $site_w}]]}]
}
set start [expr {[um [expr {($die_lx + $die_ux) / 2.0}]] - $width / 2}]
place_in_row $gates $start $middle_row
place_in_row $enables $start [expr {$middle_row - $row_h}]
foreach inst [concat $gates $enables] {
  puts "root gate cell [$inst getName] at [dbu [lindex [$inst getLocation] 0]] [dbu [lindex [$inst getLocation] 1]]"
}

# PINS
# The FFT link enters the west channel, the demapper link leaves the east one, the rest enters the spine from the south.
set channel_low [expr {$margin_y + $lane_h}]
set channel_high [expr {$channel_low + $channel}]
set spine_low [expr {$margin_x + $lane_w}]
set spine_high [expr {$spine_low + $spine}]
set middle_x [expr {($die_lx + $die_ux) / 2.0}]
place_pin -pin_name $::env(CLOCK_PORT) -layer $::env(IO_PLACER_V) -location [list $middle_x $die_ly] -force_to_die_boundary
proc ports_like {patterns} {
  set names {}
  foreach port [get_ports *] {
    set name [get_name $port]
    foreach pattern $patterns {
      if {[string match $pattern $name] && $name ne $::env(CLOCK_PORT)} {
        lappend names $name
        break
      }
    }
  }
  return $names
}
set_io_pin_constraint -pin_names [ports_like {fft_*}] -region left:$channel_low-$channel_high
set_io_pin_constraint -pin_names [ports_like {dm_*}] -region right:$channel_low-$channel_high
set_io_pin_constraint -pin_names [ports_like $::env(SOUTH_PORTS)] -region bottom:$spine_low-$spine_high
place_pins -hor_layers $::env(PIN_LAYERS_H) -ver_layers $::env(PIN_LAYERS_V) -min_distance 1 -min_distance_in_tracks

# LINK PINS
# The pin placer bunches the link pins where their logic is. Each link keeps the placer's order but is
# spread evenly over the channel height, alternating Metal3 and Metal5, so the pins' wires enter the
# channel on every track row rather than on a few.
proc spread_link_pins {pattern x_edge low high} {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend pins [list [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}] [dbu [$box dx]] [dbu [$box dy]]]
    }
  }
  set pins [lsort -integer -index 1 $pins]
  set count [llength $pins]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach pin $pins {
    lassign $pin name y width height
    set layer [lindex {Metal3 Metal5} [expr {$index % 2}]]
    set y [expr {$low + ($index + 0.5) * $step}]
    place_pin -pin_name $name -layer $layer -location [list $x_edge $y] -pin_size [list $width $height] -force_to_die_boundary
    incr index
  }
  puts [format "%s: %d pins spread %.2f um apart" $pattern $count $step]
}
spread_link_pins fft_* $die_lx $channel_low $channel_high
spread_link_pins dm_* $die_ux $channel_low $channel_high

report_utilization $::env(REPORTS_DIR)/floorplan_utilization.txt
save_stage floorplan
