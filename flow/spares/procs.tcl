# NETS AND CELLS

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

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate\w*)_\d+$} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^sg13g2_inv_\d+$} [[$inst getMaster] getName]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cells_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  }
  return $area
}

proc overlaps_any {box boxes} {
  foreach other $boxes {
    if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
      return 1
    }
  }
  return 0
}

# The net that a chain of buffers, and of inverter pairs, starts from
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

# Every net that a root reaches through buffers only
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

# CLOCK
# The level's root: the clock port's net in the lane, the top group's root gate output at the top.
proc clock_root_net {} {
  set block [ord::get_db_block]
  lassign [split [flow_env SPARE_CLOCK_ROOT port:clk] :] kind name
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no clock port $name"
    }
    return [$bterm getNet]
  }
  lassign [split $name /] inst_name pin
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no clock root $inst_name"
  }
  return [[$inst findITerm $pin] getNet]
}

# A leaf that a buffer drives and whose every sink is a flop's clock pin
proc is_register_leaf {net} {
  set driver [driver_of $net]
  if {$driver eq "" || ![is_buffer [$driver getInst]] || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [[$iterm getMTerm] getName] ne "CLK" || ![string match sg13g2_*df* [$master getName]]} {
      return 0
    }
    incr sinks
  }
  return [expr {$sinks > 0}]
}

# A leaf buffer for a cluster's flops, on the nearest register leaf that has room, so that the spare
# flops are clocked one buffer after the registers on it. Where none lies within SPARE_BUFFER_REACH,
# as in much of the spine, it goes on the nearest net with room that clocks no SRAM. The tree
# builder clocks the SRAMs about 0.7 ns ahead of the registers, and clock gates one level ahead of
# theirs, and spare flops on nets that drive buffers or gates broke the skew at the lane's port
# registers. The buffer stands at that net's pin nearest to the cluster, so that the long wire is the
# spare leaf's own and the registers' latency barely moves.
proc clocks_macro {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc nearest_tree_pin {tree x y last_level} {
  set best ""
  set best_pin ""
  set best_distance 1e30
  foreach net $tree {
    if {[driver_of $net] eq "" || [sink_count $net] >= $::fanout_limit || [llength [$net getBTerms]] > 0 || [clocks_macro $net]} {
      continue
    }
    if {$last_level && ![is_register_leaf $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [inst_centre [$iterm getInst]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_pin [list $px $py]
        set best_distance $distance
      }
    }
  }
  return [list $best $best_pin $best_distance]
}

proc add_leaf_buffer {cluster tree x y} {
  set block [ord::get_db_block]
  lassign [nearest_tree_pin $tree $x $y 1] best best_pin best_distance
  if {$best eq "" || $best_distance > [um [flow_env SPARE_BUFFER_REACH 300]]} {
    lassign [nearest_tree_pin $tree $x $y 0] best best_pin best_distance
  }
  if {$best eq ""} {
    error "no clock tree net without SRAMs has room for the leaf buffer of cluster $cluster"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [flow_env SPARE_LEAF_BUFFER sg13g2_buf_8]] spare_${cluster}_clkbuf]
  set out [odb::dbNet_create $block spare_${cluster}_clk]
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $out
  $out setSigType CLOCK
  $buffer setLocation {*}$best_pin
  $buffer setPlacementStatus PLACED
  puts [format "spare clock: leaf buffer for cluster %s on %s, %.1f um from the cluster" $cluster [$best getName] [dbu $best_distance]]
  return $buffer
}

# PLACES

proc rows_bbox {} {
  set boxes [lmap row [[ord::get_db_block] getRows] {$row getBBox}]
  return [list [tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]] [tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]] \
    [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]] [tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]]]
}

proc inside {x y box} {
  lassign $box xl yl xh yh
  return [expr {$x > $xl && $x < $xh && $y > $yl && $y < $yh}]
}

# A point inside a keep-out moves to the nearest of its edges that is inside the bounds and outside
# every other keep-out.
proc out_of_keepouts {x y keepouts bounds} {
  foreach box $keepouts {
    if {![inside $x $y $box]} {
      continue
    }
    lassign $box xl yl xh yh
    set step 2000
    set choices [list [list [expr {$xl - $step}] $y] [list [expr {$xh + $step}] $y] [list $x [expr {$yl - $step}]] [list $x [expr {$yh + $step}]]]
    set best ""
    set best_distance 1e30
    foreach choice $choices {
      lassign $choice cx cy
      if {![inside $cx $cy $bounds]} {
        continue
      }
      set blocked 0
      foreach other $keepouts {
        if {[inside $cx $cy $other]} {
          set blocked 1
        }
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {!$blocked && $distance < $best_distance} {
        set best $choice
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "grid point [dbu $x] [dbu $y] um has no free edge of its keep-out"
    }
    puts [format "spare grid: point %.1f %.1f um in a macro's halo moves to %.1f %.1f um" [dbu $x] [dbu $y] \
      [dbu [lindex $best 0]] [dbu [lindex $best 1]]]
    return $best
  }
  return [list $x $y]
}

# Free gaps of every row, as lists of low and high x, with the keep-outs taken out. Cells and the
# keep-outs are cut from the rows that they cover.
proc free_gaps {keepouts} {
  set block [ord::get_db_block]
  set rows [$block getRows]
  set height [[[lindex $rows 0] getSite] getHeight]
  set base [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
  set buckets [dict create]
  set boxes $keepouts
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $boxes {
    lassign $box bxl byl bxh byh
    set first [expr {max(0, ($byl - $base) / $height)}]
    set last [expr {($byh - $base - 1) / $height}]
    for {set k $first} {$k <= $last} {incr k} {
      dict lappend buckets $k [list $bxl $bxh]
    }
  }
  set ::gap_rows [dict create]
  foreach row $rows {
    set box [$row getBBox]
    set k [expr {([$box yMin] - $base) / $height}]
    set cuts [expr {[dict exists $buckets $k] ? [dict get $buckets $k] : {}}]
    dict set ::gap_rows [$row getName] [list [$box yMin] [$box yMax] [cut_intervals [list [list [$box xMin] [$box xMax]]] $cuts] \
      [$row getOrient] [[$row getSite] getWidth] [$box xMin]]
  }
  return [dict size $::gap_rows]
}

proc cut_intervals {free cuts} {
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cl ch
    set next {}
    foreach interval $free {
      lassign $interval fl fh
      if {$ch <= $fl || $cl >= $fh} {
        lappend next $interval
        continue
      }
      if {$cl > $fl} {
        lappend next [list $fl $cl]
      }
      if {$ch < $fh} {
        lappend next [list $ch $fh]
      }
    }
    set free $next
  }
  return $free
}

# The free gap whose sites lie nearest to a point for a master's width, on the site grid: the row,
# the origin's x, the row's bottom and orientation, and the distance from the cell's centre, or an
# empty list.
proc find_gap {master x y} {
  set width [$master getWidth]
  set best ""
  set best_distance 1e30
  dict for {name row} $::gap_rows {
    lassign $row yl yh free orient site origin
    set dy [expr {abs(($yl + $yh) / 2 - $y)}]
    if {$dy >= $best_distance} {
      continue
    }
    foreach interval $free {
      lassign $interval fl fh
      set low [expr {$origin + int(ceil(double($fl - $origin) / $site)) * $site}]
      set high [expr {$fh - $width}]
      if {$low > $high} {
        continue
      }
      set want [expr {$x - $width / 2}]
      set cx [expr {min(max($want, $low), $high)}]
      set cx [expr {$origin + int(floor(double($cx - $origin) / $site)) * $site}]
      if {$cx < $low} {
        set cx $low
      }
      set distance [expr {abs($cx + $width / 2 - $x) + $dy}]
      if {$distance < $best_distance} {
        set best [list $name $cx $yl $orient]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  return [list {*}$best $best_distance]
}

# Puts a cell into the free gap whose sites lie nearest to a point, with the row's orientation, and
# takes that span from the gap.
proc place_in_gap {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best [find_gap [$inst getMaster] $x $y]
  if {$best eq ""} {
    error "no free gap takes [$inst getName]"
  }
  lassign $best name cx yl orient
  $inst setOrient $orient
  $inst setLocation $cx $yl
  lassign [dict get $::gap_rows $name] ryl ryh free rorient site origin
  dict set ::gap_rows $name [list $ryl $ryh [cut_intervals $free [list [list $cx [expr {$cx + $width}]]]] $rorient $site $origin]
}

# SCAN PINS OF A SPARE FLOP
# A spare scan flop has its own scan data and enable pins. A flop built from a plain flop and a
# multiplexer (spare_cNN_flopI with spare_cNN_scanI) takes scan data on the multiplexer's A1 and the
# enable on its select.
proc scan_mux_of {inst} {
  if {![regexp {^(spare_c\d+)_flop(\d+)$} [$inst getName] -> prefix index]} {
    return NULL
  }
  return [[ord::get_db_block] findInst ${prefix}_scan$index]
}

proc scan_data_iterm {inst} {
  set iterm [$inst findITerm SCD]
  if {$iterm ne "NULL"} {
    return $iterm
  }
  set mux [scan_mux_of $inst]
  if {$mux eq "NULL"} {
    error "[$inst getName] has no scan data pin and no scan multiplexer"
  }
  return [$mux findITerm A1]
}

proc scan_enable_iterm {inst} {
  set iterm [$inst findITerm SCE]
  if {$iterm ne "NULL"} {
    return $iterm
  }
  set mux [scan_mux_of $inst]
  if {$mux eq "NULL"} {
    error "[$inst getName] has no scan enable pin and no scan multiplexer"
  }
  return [$mux findITerm S]
}

# Released cells are locked around each legalization, so that only new cells move.
proc lock_cells {cells_before {moving {}}} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# TIMING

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

# SCAN CHAINS
# A chain record lists segments: index, length, scan input, scan output, clock and lockup latch,
# then the segment's cells in shift order.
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
  if {[llength $segments] == 0} {
    error "no segments in $path"
  }
  return $segments
}

proc chain_lengths {segments lane_segments lane_count} {
  set lengths {}
  foreach segment $segments {
    lappend lengths [llength [dict get $segment cells]]
  }
  if {$lane_count > 0} {
    set lengths [lmap length $lengths lane $lane_segments {expr {$length + $lane_count * [llength [dict get $lane cells]]}}]
  }
  return $lengths
}

proc flop_distance {a b} {
  lassign [inst_centre $a] ax ay
  lassign [inst_centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Shares go one at a time to the shortest chain. Each spare flop then enters a segment just before
# that segment's flop nearest to it, so that both of its scan wires stay short. The flops are shared
# out among the segments so that the longest such distance is as short as the shares allow: the
# smallest distance for which every flop finds a segment with share left within it, by augmenting
# paths. A run of spares through one segment, or nearest pairs first, left hops of millimetres.
proc spare_augment {flop limit} {
  foreach chain [dict keys [dict get $::spare_nearest $flop]] {
    if {[lindex [dict get $::spare_nearest $flop $chain] 1] > $limit || [dict exists $::spare_seen $chain]} {
      continue
    }
    dict set ::spare_seen $chain 1
    set holders [lmap {name held} $::spare_chain_of {expr {$held == $chain ? $name : [continue]}}]
    if {[llength $holders] < [lindex $::spare_shares $chain]} {
      dict set ::spare_chain_of $flop $chain
      return 1
    }
    foreach other $holders {
      if {[spare_augment $other $limit]} {
        dict set ::spare_chain_of $flop $chain
        return 1
      }
    }
  }
  return 0
}

proc spare_assign {names limit} {
  set ::spare_chain_of [dict create]
  foreach name $names {
    set ::spare_seen [dict create]
    if {![spare_augment $name $limit]} {
      return 0
    }
  }
  return 1
}

proc stitch_flops {segments lane_segments lane_count flops} {
  set block [ord::get_db_block]
  set chain_count [llength $segments]
  set lengths [chain_lengths $segments $lane_segments $lane_count]
  set shares [lrepeat $chain_count 0]
  foreach flop $flops {
    set shortest 0
    for {set i 1} {$i < $chain_count} {incr i} {
      if {[lindex $lengths $i] + [lindex $shares $i] < [lindex $lengths $shortest] + [lindex $shares $shortest]} {
        set shortest $i
      }
    }
    lset shares $shortest [expr {[lindex $shares $shortest] + 1}]
  }

  # the nearest flop of each segment to each spare
  set ::spare_nearest [dict create]
  set distances {}
  for {set i 0} {$i < $chain_count} {incr i} {
    set members [lmap name [dict get [lindex $segments $i] cells] {$block findInst $name}]
    foreach flop $flops {
      set best_distance 1e30
      foreach member $members {
        set d [flop_distance $member $flop]
        if {$d < $best_distance} {
          set best_distance $d
          set best $member
        }
      }
      dict set ::spare_nearest [$flop getName] $i [list $best $best_distance]
      lappend distances $best_distance
    }
  }

  # the smallest longest distance at which every flop has a segment
  set ::spare_shares $shares
  set names [lmap flop $flops {$flop getName}]
  set distances [lsort -real -unique $distances]
  set low 0
  set high [expr {[llength $distances] - 1}]
  if {![spare_assign $names [lindex $distances $high]]} {
    error "the spare flops cannot be shared out among the segments"
  }
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[spare_assign $names [lindex $distances $middle]]} {
      set high $middle
    } else {
      set low [expr {$middle + 1}]
    }
  }
  set longest [lindex $distances $low]
  spare_assign $names $longest

  set waiting {}
  foreach flop $flops {
    set chain [dict get $::spare_chain_of [$flop getName]]
    set entry [lindex [dict get $::spare_nearest [$flop getName] $chain] 0]

    # What fed the entry flop feeds the spare, and the spare feeds the entry flop.
    set entry_scan [scan_data_iterm $entry]
    set previous [$entry_scan getNet]
    [scan_data_iterm $flop] connect $previous
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$flop getName]_Q"]
    }
    $entry_scan disconnect
    $entry_scan connect [$q getNet]

    set segment [lindex $segments $chain]
    set cells [dict get $segment cells]
    set position [lsearch -exact $cells [$entry getName]]
    dict set segment cells [linsert $cells $position [$flop getName]]
    lset segments $chain $segment
  }
  puts [format "spare scan: every spare flop within %.1f um of the segment flop it enters before" [dbu $longest]]
  if {[llength $waiting] > 0} {
    error "[llength $waiting] spare flops were not stitched"
  }
  set lengths [chain_lengths $segments $lane_segments $lane_count]
  set spread [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::max {*}$lengths]}]
  puts [format "spare scan: %d flops, shares %s, chains of %d to %d flops (%.2f%% apart)" \
    [llength $flops] $shares [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $spread]
  return $segments
}

# Every segment is walked again from its scan input, through buffers, to its lockup latch.
proc check_segments {segments} {
  set block [ord::get_db_block]
  foreach segment $segments {
    set header [dict get $segment header]
    set previous [net_root [[$block findBTerm [lindex $header 3]] getNet]]
    foreach name [dict get $segment cells] {
      set inst [$block findInst $name]
      set scan_net [net_root [[scan_data_iterm $inst] getNet]]
      if {$scan_net ne $previous} {
        error "segment [lindex $header 1] is broken before $name: its scan input comes from [$scan_net getName], not [$previous getName]"
      }
      set previous [[$inst findITerm Q] getNet]
    }
    set latch [$block findInst [lindex $header 6]]
    if {[net_root [[$latch findITerm D] getNet]] ne $previous} {
      error "segment [lindex $header 1] does not end at [lindex $header 6]"
    }
  }
}

proc write_chains {path segments lane_segments lane_count} {
  set block [ord::get_db_block]
  set lengths [chain_lengths $segments $lane_segments $lane_count]
  set out [open $path w]
  puts $out "# segment index length scan_in scan_out clock lockup, then its cells in shift order"
  foreach segment $segments {
    set header [dict get $segment header]
    set cells [dict get $segment cells]
    lset header 2 [llength $cells]
    lset header 5 [[[[$block findInst [lindex $cells end]] findITerm CLK] getNet] getName]
    puts $out [join $header " "]
    foreach name $cells {
      puts $out "  $name"
    }
  }
  if {$lane_count > 0} {
    set lane_names [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $::env(LANE_MASTER) ? [$inst getName] : [continue]}}]]
    for {set i 0} {$i < [llength $segments]} {incr i} {
      set top [llength [dict get [lindex $segments $i] cells]]
      puts $out "# chain $i: top segment $i ($top), then segment $i of $lane_names, [lindex $lengths $i] flops"
    }
  }
  close $out
}

# ROUTING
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

# The incremental pass gives up after a few rounds. Where it leaves overflow, the nets without wires
# are routed again from the start while every other net keeps its wires; where a round still
# overflows, the nets through the crowded gcells lose their wires for the next one.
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
  tee -variable ::route_messages {global_route -end_incremental}
  set overflow 0
  regexp {exceed the adjusted capacity by (\d+) tracks} $::route_messages -> overflow
  for {set round 0} {$overflow > 0 && $round < [flow_env SPARE_REROUTE_ROUNDS 8]} {incr round} {
    puts "spare route: $overflow tracks over the reserves, all nets without wires routed again"
    tee -variable ::route_messages [list global_route -congestion_iterations 100]
    set overflow 0
    regexp {exceed the adjusted capacity by (\d+) tracks} $::route_messages -> overflow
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
      puts "spare route: wires of $freed nets through the crowded gcells removed"
    }
  }
  return [list [dict size $touched] $cleared $overflow]
}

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

# FIGURES
# Cells added, removed, resized and moved against the start.
proc compare_cells {cells_before} {
  set cells_after [dict create]
  set names {added {} removed {} resized {} moved {}}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set cells_after $name 1
    if {![dict exists $cells_before $name]} {
      dict lappend names added "$name $master"
      continue
    }
    lassign [dict get $cells_before $name] master_before x y orient
    if {$master ne $master_before} {
      dict lappend names resized "$name $master_before $master"
    }
    if {[list $x $y $orient] ne [list {*}[$inst getOrigin] [$inst getOrient]]} {
      lassign [$inst getOrigin] new_x new_y
      dict lappend names moved [format "%s %.2f %.2f %.2f %.2f" $name [dbu $x] [dbu $y] [dbu $new_x] [dbu $new_y]]
    }
  }
  dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name]} {
      dict lappend names removed "$name [lindex $cell 0]"
    }
  }
  return $names
}
