source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scan_cells.tcl
open_netlist

set block [ord::get_db_block]
set db [ord::get_db]
set margin [flow_env CORE_MARGIN 2.0]
set halo_x [lindex $::env(MACRO_PLACE_HALO) 0]
set halo_y [lindex $::env(MACRO_PLACE_HALO) 1]

# MACROS BY QUERY
# Symbol store banks are the two-port SRAMs, gain banks the single-port ones; bank 0 goes north.
proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}
set store_banks [macros_of $::env(LANE_STORE_MACRO)]
set gain_banks  [macros_of $::env(LANE_GAIN_MACRO)]
if {[llength $store_banks] != 2 || [llength $gain_banks] != 2} {
  error "expected two store and two gain SRAMs, found [llength $store_banks] and [llength $gain_banks]"
}
set store_master [[lindex $store_banks 0] getMaster]
set gain_master  [[lindex $gain_banks 0] getMaster]
set row_height [expr {max([dbu [$store_master getHeight]], [dbu [$gain_master getHeight]])}]

# DIE
# Without a given die the height follows the utilization target, with the flops counted at their scan size.
if {[flow_env DIE_AREA] ne ""} {
  set die $::env(DIE_AREA)
} else {
  set cells [standard_cell_area]
  set twins [dict create {*}$::scan_twins]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $twins $name]} {
      set scan [$db findMaster [dict get $twins $name]]
      set cells [expr {$cells + [dbu [$scan getWidth]] * [dbu [$scan getHeight]] - [dbu [[$inst getMaster] getWidth]] * [dbu [[$inst getMaster] getHeight]]}]
    }
  }
  set width $::env(DIE_WIDTH)
  set free [expr {$cells / ($::env(CORE_UTILIZATION) / 100.0)}]
  set core_width [expr {$width - 2 * $margin}]
  set core_height [expr {($free + [macro_area]) / $core_width}]
  set least_height [expr {2 * $row_height + 2 * $halo_y + 100.0}]
  set core_height [expr {max($core_height, $least_height)}]
  set height [expr {ceil(($core_height + 2 * $margin) / 3.78) * 3.78}]
  set die [list 0 0 $width $height]
  puts [format "die from utilization: %.2f x %.2f um for %.0f um2 of cells with scan" $width $height $cells]
}
lassign $die die_lx die_ly die_ux die_uy
set core [list [expr {$die_lx + $margin}] [expr {$die_ly + $margin}] [expr {$die_ux - $margin}] [expr {$die_uy - $margin}]]
initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
source $::env(FLOW_DIR)/common/tracks.tcl
set core_box [$block getCoreArea]
lassign [lmap v [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {dbu $v}] core_lx core_ly core_ux core_uy

# MACRO ROWS
# The SRAM pins lie on the macro's south edge: R0 faces them south from the north row, MX north from the south row.
# The gain banks sit at the port edge, the store banks at the far edge.
set port_edge $::env(PORT_EDGE)
foreach {bank row orient} {0 north R0 1 south MX} {
  foreach {inst side} [list [lindex $store_banks $bank] far [lindex $gain_banks $bank] near] {
    set master [$inst getMaster]
    set w [dbu [$master getWidth]]
    set h [dbu [$master getHeight]]
    if {($side eq "near") == ($port_edge eq "east")} {
      set x [expr {$core_ux - $w}]
    } else {
      set x $core_lx
    }
    if {$row eq "north"} {
      set y [expr {$core_uy - $h}]
    } else {
      set y $core_ly
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts "macro [$inst getName] ([$master getName]) at $x $y $orient"
  }
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 10.0

# PINS
# The clock pin sits at the middle of the port edge; the others share the stretch of edge between the macro rows.
# Six tracks apart, the 323 pins fill most of that stretch, so their wires do not crowd the edge's middle.
set band_low  [expr {$core_ly + $row_height + $halo_y}]
set band_high [expr {$core_uy - $row_height - $halo_y}]
set middle [expr {($die_ly + $die_uy) / 2.0}]
if {$port_edge eq "east"} {
  set edge right
  set other left
  set clock_x $die_ux
} else {
  set edge left
  set other right
  set clock_x $die_lx
}
place_pin -pin_name $::env(CLOCK_PORT) -layer $::env(IO_PLACER_H) -location [list $clock_x $middle] -force_to_die_boundary
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 6 -min_distance_in_tracks \
  -exclude $other:* -exclude top:* -exclude bottom:* \
  -exclude $edge:$die_ly-$band_low -exclude $edge:$band_high-$die_uy

report_utilization $::env(REPORTS_DIR)/floorplan_utilization.txt
save_stage floorplan
