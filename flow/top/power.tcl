source $::env(FLOW_DIR)/common/open.tcl
open_stage scan

set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CHANNEL BETWEEN THE LANE ROWS
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(LANE_MASTER)} {
    set box [$inst getBBox]
    lappend lane_boxes [list [dbu [$box yMin]] [dbu [$box yMax]]]
  }
}
set lane_boxes [lsort -real -index 0 $lane_boxes]
set channel_low [lindex $lane_boxes 0 1]
set channel_high [lindex $lane_boxes end 0]
set core_low [dbu [[$block getCoreArea] yMin]]

# CORE GRID
# TopMetal2 straps run from the west edge to the east edge, over the lanes, and carry the supply taps.
# They are 16 um wide because the current from the edge taps to the spine runs mostly along them;
# at 10 um the drop at nominal power reached 0.82% (limit 0.8%) once the lanes grew to 1,496.88 um.
# The rails' straps alternate every 30 um from the offset on, and the offset puts one strap of each
# rail inside the channel, where the channel's short TopMetal1 straps meet them. Otherwise the
# layout tool adds a narrow strap in the channel closer to the wide ones than rule TM2.bR allows.
set tm2_width 16.0
set tm2_first [expr {($channel_low + $channel_high) / 2.0 - 15.0}]
set tm2_offset [expr {fmod($tm2_first - $core_low, 30.0)}]
if {$tm2_offset < $tm2_width} {
  set tm2_offset [expr {$tm2_offset + 30.0}]
}
puts [format "channel y %.2f to %.2f um, TopMetal2 offset %.2f um" $channel_low $channel_high $tm2_offset]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 50.16 -offset 12.0
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch 60.0 -offset $tm2_offset -extend_to_boundary
# Via stacks at most two cuts wide: a full-width stack in every row closes about seven Metal2 and
# Metal4 tracks along each strap, which the global router saw as a column of overflow.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# LANE GRID
# The lanes bring their supplies on TopMetal1; vias from the TopMetal2 straps join them.
define_pdn_grid -name lanes -macro -cells [list $::env(LANE_MASTER)] -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# MAP SRAM GRID
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Each rail keeps a whole TopMetal2 strap of the grid's width inside the channel.
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
foreach net_name {VDD VSS} {
  set inside 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $tm2} {
        continue
      }
      set low [dbu [$sbox yMin]]
      set high [dbu [$sbox yMax]]
      if {$low >= $channel_low && $high <= $channel_high && $high - $low >= $tm2_width - 0.01} {
        incr inside
      }
    }
  }
  if {$inside == 0} {
    error "no TopMetal2 strap of $net_name lies inside the channel (y $channel_low to $channel_high um)"
  }
}

# SUPPLY TAPS
# Three TopMetal2 straps of each rail become pins at both die edges: six taps a rail.
set tap_layer [[ord::get_db_tech] findLayer TopMetal2]
set tap_length [um 10.0]
set die [$block getDieArea]
foreach net_name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      if {[$sbox getTechLayer] eq $tap_layer && [$sbox xMin] <= [$die xMin] && [$sbox xMax] >= [$die xMax]} {
        lappend straps [list [$sbox yMin] [$sbox yMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  set count [llength $straps]
  if {$count < 3} {
    error "only $count full-width TopMetal2 straps on $net_name"
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  foreach share {0.1667 0.5 0.8333} {
    lassign [lindex $straps [expr {int($share * ($count - 1) + 0.5)}]] y_low y_high
    foreach {x_low x_high} [list [$die xMin] [expr {[$die xMin] + $tap_length}] [expr {[$die xMax] - $tap_length}] [$die xMax]] {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $tap_layer $x_low $y_low $x_high $y_high
      $bpin setPlacementStatus FIRM
    }
  }
  puts "$net_name: six TopMetal2 taps on straps of $count"
}

save_stage power
