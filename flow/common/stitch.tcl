source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scan_cells.tcl
open_stage global

set block [ord::get_db_block]
set db [ord::get_db]
set segments $::env(SCAN_SEGMENTS)
set band [flow_env SCAN_BAND_HEIGHT 30.0]
set core [$block getCoreArea]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc new_cell {master name near} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

# A net that is to take a new driver loses its old drivers; their other loads keep them on a net of their own.
proc free_net {net} {
  set block [ord::get_db_block]
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $drivers] == 0} {
    return
  }
  if {[llength $loads] > 0} {
    set kept [odb::dbNet_create $block "[$net getName]_held"]
    foreach iterm [concat $drivers $loads] {
      $iterm disconnect
      $iterm connect $kept
    }
    return
  }
  foreach iterm $drivers {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Drives a port or a block pin from the given net.
proc drive_from {net target} {
  if {[string match *dbBTerm* $target]} {
    set port_net [$target getNet]
    if {$port_net eq $net} {
      return
    }
    # Outputs tied alike in synthesis share one net: give this port a net of its own first,
    # or freeing the shared net would cut the segment already joined to another port
    if {[llength [$port_net getBTerms]] > 1} {
      set block [ord::get_db_block]
      # the shared net may carry a port's name, which the port's own net takes
      if {[$port_net getName] ne "scan_outputs_tied"} {
        $port_net rename scan_outputs_tied
      }
      set name [$target getName]
      set own [odb::dbNet_create $block $name]
      if {$own eq "NULL"} {
        error "stitch: net $name exists already"
      }
      $target disconnect
      $target connect $own
      set port_net $own
    }
    free_net $port_net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $port_net
      }
    }
    return
  }
  if {[$target getNet] eq $net} {
    return
  }
  set old [$target getNet]
  $target disconnect
  if {$old ne "NULL"} {
    drop_if_tie_only $old
  }
  $target connect $net
}

proc drop_if_tie_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# SCAN FLOPS IN PLACEMENT ORDER
# Bands of rows are walked in turn, west to east and back, so each segment stays in one area.
set flops {}
foreach inst [$block getInsts] {
  if {![is_scan_master [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {int(([dbu $y] - [dbu [$core yMin]]) / $band)}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key [$inst getName] $inst]
}
set flops [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $item 3}]
set count [llength $flops]
if {$count < $segments} {
  error "only $count scan flops for $segments segments"
}

# SEGMENT LENGTHS
# At the top, each top segment makes up for the lane segments that follow it, so whole chains come out even.
set lane_lengths [lrepeat $segments 0]
set lane_chain_file [flow_env LANE_SCAN_CHAINS]
set lanes {}
if {$lane_chain_file ne ""} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(LANE_MASTER)} {
      lappend lanes [list [$inst getName] $inst]
    }
  }
  set lanes [lmap pair [lsort -index 0 $lanes] {lindex $pair 1}]
  set in [open $lane_chain_file]
  while {[gets $in line] >= 0} {
    if {[lindex $line 0] eq "segment"} {
      set i [lindex $line 1]
      lset lane_lengths $i [expr {[llength $lanes] * [lindex $line 2]}]
    }
  }
  close $in
}
set total [expr {$count + [tcl::mathop::+ {*}$lane_lengths]}]
set lengths {}
set placed 0
for {set i 0} {$i < $segments} {incr i} {
  set target [expr {int(round(($i + 1) * double($total) / $segments))}]
  set before [expr {int(round($i * double($total) / $segments))}]
  set length [expr {$target - $before - [lindex $lane_lengths $i]}]
  if {$i == $segments - 1} {
    set length [expr {$count - $placed}]
  }
  if {$length < 1} {
    error "segment $i would be empty"
  }
  lappend lengths $length
  incr placed $length
}

# STITCH
set ::sync_pattern [flow_env SCAN_SYNC_FIRST_STAGE]
set ::mux_pattern [flow_env SCAN_TAIL_CLOCK_MUX]

# The cell that drives a flop's clock, through buffers, inverters and clock gates
proc clock_driver {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      set net NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return $driver
    }
  }
  return ""
}

proc tail_allowed {flop} {
  if {$::sync_pattern ne "" && [string match $::sync_pattern [$flop getName]]} {
    return 0
  }
  if {$::mux_pattern ne ""} {
    set driver [clock_driver $flop]
    if {$driver ne "" && [string match $::mux_pattern [$driver getName]]} {
      return 0
    }
  }
  return 1
}
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# segment index length scan_in scan_out clock lockup, then its cells in shift order"
set start 0
for {set i 0} {$i < $segments} {incr i} {
  set length [lindex $lengths $i]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # No segment ends on a synchronizer's first stage, nor at the top on a flop behind the test
  # clock mux: its lockup latch would take pclk in func, and the lane's scan input would then be
  # a pclk to clk crossing.
  if {![tail_allowed [lindex $members end]]} {
    for {set k [expr {$length - 2}]} {$k >= 0} {incr k -1} {
      if {[tail_allowed [lindex $members $k]]} {
        set swap [lindex $members $k]
        lset members $k [lindex $members end]
        lset members end $swap
        break
      }
    }
    if {![tail_allowed [lindex $members end]]} {
      error "segment $i has no flop that may end it"
    }
  }

  set in_name "$::env(SCAN_IN_PORT)\[$i\]"
  set out_name "$::env(SCAN_OUT_PORT)\[$i\]"
  set previous [port_net $in_name]
  foreach flop $members {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop Q]
  }

  # Lockup latch, transparent while the clock of the segment's last flop is low.
  set tail [lindex $members end]
  set clock [[$tail findITerm CLK] getNet]
  set latch [new_cell $::lockup_master "scan_lockup_$i" $tail]
  set tie [new_cell $::tie_high_master "scan_lockup_tie_$i" $tail]
  set tie_net [odb::dbNet_create $block "scan_lockup_high_$i"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $previous
  [$latch findITerm GATE_N] connect $clock
  set segment_out [odb::dbNet_create $block "scan_segment_$i"]
  [$latch findITerm Q] connect $segment_out

  # The segment feeds the port, or at the top the first lane, and the lanes in turn.
  if {[llength $lanes] == 0} {
    drive_from $segment_out [$block findBTerm $out_name]
  } else {
    set net $segment_out
    foreach lane $lanes {
      drive_from $net [$lane findITerm $in_name]
      set net [output_net $lane $out_name]
    }
    drive_from $net [$block findBTerm $out_name]
  }

  puts $chain_file "segment $i $length $in_name $out_name [$clock getName] scan_lockup_$i"
  foreach flop $members {
    puts $chain_file "  [$flop getName]"
  }
}
if {[llength $lanes] > 0} {
  for {set i 0} {$i < $segments} {incr i} {
    set lane_names [lmap lane $lanes {$lane getName}]
    set whole [expr {[lindex $lengths $i] + [lindex $lane_lengths $i]}]
    puts $chain_file "# chain $i: top segment $i ([lindex $lengths $i]), then segment $i of $lane_names, $whole flops"
  }
}
close $chain_file
puts "stitched $count scan flops into $segments segments: $lengths"

# SUPPLIES OF THE NEW LATCHES AND TIES
global_connect

save_stage stitched
