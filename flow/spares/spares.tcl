source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scenes.tcl
source $::env(FLOW_DIR)/common/scan_cells.tcl
source $::env(FLOW_DIR)/spares/procs.tcl

# Sign-off times bist as well, so the stage repairs in all four modes.
set ::env(FLOW_MODES) {func shift capture bist}
set ::clock_tree_built 1
read_scene_libraries
read_db $::env(SPARE_START)
read_modes
define_scenes

set block [ord::get_db_block]
set db [ord::get_db]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set fanout_limit [flow_env SPARE_FANOUT_LIMIT 8]
set tie_loads [flow_env SPARE_TIE_LOADS 7]

# START
# Cells by master, origin and orientation, nets by their pins, for the figures at the end. The
# start DEF is what sign-off's [frozen] compares with, since its OpenROAD cannot read this database.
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
write_def $results/start.def
remove_fillers

# The ECO of release 1.1 left its do-not-touch marks in the database. They go for the edits, which
# rewire scan inputs of released flops, and every released cell gets one again before the repairs.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
set_routing_reserves
global_route -start_incremental

# REGION
# The lane's clusters cover all its rows. The top's cover the spine, between the lane columns, and
# stay out of the channels, which hold the link repeaters only.
set rows_box [rows_bbox]
lassign $rows_box region_xl region_yl region_xh region_yh
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [flow_env LANE_MASTER none]} {
    lappend lanes [$inst getBBox]
  }
}
if {[llength $lanes] > 0} {
  set middle [expr {($region_xl + $region_xh) / 2}]
  foreach box $lanes {
    if {[$box xMax] <= $middle} {
      set region_xl [expr {max($region_xl, [$box xMax])}]
    } else {
      set region_xh [expr {min($region_xh, [$box xMin])}]
    }
  }
}
puts [format "spare region x %.2f to %.2f, y %.2f to %.2f um" [dbu $region_xl] [dbu $region_xh] [dbu $region_yl] [dbu $region_yh]]

# The channels' soft blockages keep out the global placer only. Hard copies keep the legalizer out
# while the spares are placed, and go again before the database is written.
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend hard_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# GRID
# Points at the centres of an even grid over the region. A point in a macro or its halo moves to
# the nearest edge of the halo that lies inside the region.
set columns [flow_env SPARE_COLUMNS 3]
set grid_rows [flow_env SPARE_ROWS 16]
set halo [um [lindex [flow_env MACRO_PLACE_HALO {10 10}] 0]]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set edge [um 12]
set points {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$region_xl + int(($column + 0.5) * ($region_xh - $region_xl) / $columns)}]
    set y [expr {$region_yl + int(($row + 0.5) * ($region_yh - $region_yl) / $grid_rows)}]
    lappend points [out_of_keepouts $x $y $keepouts [list [expr {$region_xl + $edge}] [expr {$region_yl + $edge}] \
      [expr {$region_xh - $edge}] [expr {$region_yh - $edge}]]]
  }
}

# FREE GAPS
# Rows cut by every placed cell, the keep-outs and the channels, for the flops, which go in first.
set gaps [free_gaps [concat $keepouts [lmap b $hard_blockages {set box [$b getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]]

# CLUSTERS
# Each cluster has the same mix, enough for a small next-state cone with its hold repair, and tie
# cells that hold every input of a spare at its inactive value.
set mix {
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  inv sg13g2_inv_1 3
  aoi21 sg13g2_a21oi_1 1
  oai21 sg13g2_o21ai_1 1
  mux2 sg13g2_mux2_1 1
  xor2 sg13g2_xor2_1 1
  buf sg13g2_buf_4 1
  dly sg13g2_dlygate4sd3_1 2
  flop sg13g2_sdfrbpq_1 2
}
set tied_high {RESET_B}
set chained {SCD SCE CLK}

# The flops are the widest spares, and the crowded parts of the spine have few gaps that take one,
# so each goes into the free gap nearest to its grid point as it is made. Where that gap lies more
# than split_distance from the point and a narrower one is nearer, the flop is built from a plain
# flop with reset and a 2:1 multiplexer in front of its D, the multiplexer's A1 the scan data and
# its select the scan enable, so that it still shifts, resets and takes D as the scan flop does.
set split_distance [um [flow_env SPARE_SPLIT_DISTANCE 150]]
set narrow_flop [$db findMaster [flow_env SPARE_NARROW_FLOP sg13g2_dfrbpq_1]]
set scan_mux_master [$db findMaster sg13g2_mux2_1]
set scan_muxes {}
set skip_pins [dict create]

set spares {}
set ties {}
set spare_flops {}
set cluster_of [dict create]
set kind_count [dict create]
set index 0
foreach point $points {
  set cluster [format "c%02d" $index]
  lassign $point x y
  set members {}
  foreach {kind master count} $mix {
    for {set i 0} {$i < $count} {incr i} {
      set split 0
      if {$kind eq "flop"} {
        set full [find_gap [$db findMaster $master] $x $y]
        if {$full eq "" || [lindex $full end] > $split_distance} {
          set narrow [find_gap $narrow_flop $x $y]
          set split [expr {$narrow ne "" && ($full eq "" || [lindex $narrow end] < [lindex $full end])}]
        }
      }
      set inst [odb::dbInst_create $block [expr {$split ? $narrow_flop : [$db findMaster $master]}] spare_${cluster}_$kind$i]
      if {$inst eq "NULL"} {
        error "cannot create spare_${cluster}_$kind$i"
      }
      lappend members $inst
      dict set kind_count [$inst getName] $count
      if {$kind eq "flop"} {
        lappend spare_flops $inst
        place_in_gap $inst $x $y
        $inst setPlacementStatus PLACED
        if {$split} {
          set mux [odb::dbInst_create $block $scan_mux_master spare_${cluster}_scan$i]
          set link [odb::dbNet_create $block spare_${cluster}_scan${i}_X]
          [$mux findITerm X] connect $link
          [$inst findITerm D] connect $link
          dict set skip_pins [$mux getName] {A1 S}
          dict set skip_pins [$inst getName] {D}
          lappend members $mux
          lappend scan_muxes $mux
          dict set kind_count [$mux getName] -1
          puts [format "spares placed: %s is a plain flop with scan multiplexer %s, %.1f um from its grid point (a scan flop %s)" \
            [$inst getName] [$mux getName] [dbu [lindex $narrow end]] \
            [expr {$full eq "" ? "fits no gap" : [format "%.1f um" [dbu [lindex $full end]]]}]]
        }
      }
    }
  }

  # Ties: low inputs in groups of tie_loads a cell, high inputs on a cell of their own
  set low_pins {}
  set high_pins {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $pin in $chained} {
        continue
      }
      if {[dict exists $skip_pins [$inst getName]] && $pin in [dict get $skip_pins [$inst getName]]} {
        continue
      }
      if {$pin in $tied_high} {
        lappend high_pins $iterm
      } else {
        lappend low_pins $iterm
      }
    }
  }
  foreach {side master output pins} [list lo sg13g2_tielo L_LO $low_pins hi sg13g2_tiehi L_HI $high_pins] {
    for {set first 0; set i 0} {$first < [llength $pins]} {incr first $tie_loads; incr i} {
      set tie [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_tie$side$i]
      set net [odb::dbNet_create $block spare_${cluster}_tie$side${i}_net]
      [$tie findITerm $output] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $tie_loads - 1}]] {
        $iterm connect $net
      }
      lappend members $tie
      lappend ties $tie
      dict set kind_count [$tie getName] 0
    }
  }

  # Members start in a block of rows around the point, the kinds that a cluster holds once nearest
  # to it, and the legalizer takes them to the nearest free sites.
  set offsets {}
  foreach dy {0 -1 1 -2 2 -3 3} {
    foreach dx {0 -1 1 -2 2} {
      lappend offsets [list [expr {abs($dx) * 2 + abs($dy) * 3}] $dx $dy]
    }
  }
  set offsets [lsort -integer -index 0 $offsets]
  set ordered {}
  foreach rank {1 2 3 0} {
    foreach inst $members {
      set count [dict get $kind_count [$inst getName]]
      set single [expr {$count == 1}]
      set tie [expr {$count == 0}]
      set flop [expr {$inst in $spare_flops}]
      if {$count < 0} {
        continue
      }
      if {($rank == 1 && $single) || ($rank == 2 && !$single && !$tie && !$flop) || ($rank == 3 && $flop) || ($rank == 0 && $tie)} {
        lappend ordered $inst
      }
    }
  }
  foreach inst $ordered offset $offsets {
    if {$inst eq ""} {
      break
    }
    lassign $offset - dx dy
    dict set cluster_of [$inst getName] $cluster
    if {$inst in $spare_flops} {
      continue
    }
    $inst setLocation [expr {$x + $dx * [um 7.2]}] [expr {$y + $dy * [um 3.78]}]
    $inst setPlacementStatus PLACED
  }
  # A scan multiplexer starts beside its flop and goes to the nearest free sites.
  foreach mux $members {
    if {[dict get $kind_count [$mux getName]] >= 0} {
      continue
    }
    set flop [$block findInst [string map {_scan _flop} [$mux getName]]]
    set box [$flop getBBox]
    $mux setLocation [$box xMax] [$box yMin]
    $mux setPlacementStatus PLACED
    dict set cluster_of [$mux getName] $cluster
  }
  lappend spares {*}[lmap inst $members {expr {[string match *_tie* [$inst getName]] || $inst in $scan_muxes ? [continue] : $inst}}]
  incr index
}
set added [concat $spares $ties $scan_muxes]
set new_names [dict create]
foreach inst $added {
  dict set new_names [$inst getName] 1
}
puts "spares: [llength $points] clusters, [llength $spares] spare cells ([llength $spare_flops] flops, [llength $scan_muxes] of them with a scan multiplexer), [llength $ties] tie cells"

# PLACEMENT
# The flops stand in their gaps. The other spares and the ties go to the nearest free sites, with
# every released cell and the flops locked.
foreach flop $spare_flops {
  $flop setPlacementStatus FIRM
}
set locked [lock_cells $cells_before]
detailed_placement -max_displacement {60 30}
foreach inst [concat $locked $spare_flops] {
  $inst setPlacementStatus PLACED
}
set worst_spread 0.0
set cluster_index 0
foreach point $points {
  lassign $point x y
  set cluster [format "c%02d" $cluster_index]
  incr cluster_index
  foreach inst $added {
    if {[dict get $cluster_of [$inst getName]] ne $cluster || [string match *_clkbuf [$inst getName]]} {
      continue
    }
    lassign [inst_centre $inst] cx cy
    set spread [dbu [expr {abs($cx - $x) + abs($cy - $y)}]]
    set worst_spread [expr {max($worst_spread, $spread)}]
    if {$spread > 40} {
      puts [format "spares placed: %s of cluster %s lies %.1f um from its grid point %.1f %.1f um" [$inst getName] $cluster $spread [dbu $x] [dbu $y]]
    }
  }
}
puts [format "spares placed: cells lie at most %.1f um from their cluster's grid point" $worst_spread]

# CLOCK LEAVES
# A spare flop joins the nearest leaf of the level's own tree that feeds registers only and has
# fewer than fanout_limit sinks. The tree is followed from the level's root through buffers only,
# so a leaf behind a fine-grain clock gate is never taken. Where no such leaf lies within reach,
# the flops of the cluster get a leaf buffer of their own on the nearest tree net with room.
set clock_root [clock_root_net]
set clock_tree [tree_nets $clock_root]
puts "spare clock: root net [$clock_root getName], [llength $clock_tree] nets in its buffer tree"
set leaf_reach [um [flow_env SPARE_LEAF_REACH 150]]
set leaf_buffers {}
set leaf_of [dict create]
foreach flop $spare_flops {
  lassign [inst_centre $flop] x y
  set best ""
  set best_distance 1e30
  foreach net $clock_tree {
    if {![is_register_leaf $net] || [sink_count $net] >= $fanout_limit} {
      continue
    }
    lassign [inst_centre [[driver_of $net] getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $leaf_reach} {
    set cluster [dict get $cluster_of [$flop getName]]
    set buffer [$block findInst spare_${cluster}_clkbuf]
    if {$buffer eq "NULL"} {
      set buffer [add_leaf_buffer $cluster $clock_tree $x $y]
      lappend leaf_buffers $buffer
      lappend added $buffer
      dict set new_names [$buffer getName] 1
      dict set cluster_of [$buffer getName] $cluster
    }
    set best [[$buffer findITerm X] getNet]
  }
  [$flop findITerm CLK] connect $best
  dict set leaf_of [$flop getName] [$best getName]
}
puts "spare clock: [llength $spare_flops] flops on [llength [lsort -unique [dict values $leaf_of]]] leaves, [llength $leaf_buffers] leaf buffers added"

# SCAN ENABLE
# Each spare flop's enable joins the nearest net of the enable's buffer tree that has room.
set scan_enable ""
foreach inst [$block getInsts] {
  if {[is_scan_master [[$inst getMaster] getName]] && ![dict exists $new_names [$inst getName]]} {
    set scan_enable [net_root [[$inst findITerm SCE] getNet]]
    break
  }
}
set enable_tree [tree_nets $scan_enable]
foreach flop $spare_flops {
  lassign [inst_centre $flop] x y
  set best ""
  set best_distance 1e30
  foreach net $enable_tree {
    if {[llength [$net getBTerms]] > 0 || [driver_of $net] eq "" || [sink_count $net] >= $fanout_limit} {
      continue
    }
    lassign [inst_centre [[driver_of $net] getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no net of the scan enable tree [$scan_enable getName] has room for [$flop getName]"
  }
  [scan_enable_iterm $flop] connect $best
}
puts "spare scan enable: root [$scan_enable getName], [llength $enable_tree] nets"

# The leaf buffers stand where their tree nets are, and are legalized with the released cells locked.
set locked [lock_cells $cells_before]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach blockage $hard_blockages {
  odb::dbBlockage_destroy $blockage
}
set hard_blockages {}

# SCAN CHAINS
# The spare flops join the level's segments as evenly as keeps the eight chains within a few flops,
# each segment's share as one run entered before its flop nearest to the run.
set segments [read_chains $::env(SPARE_BASE_CHAINS)]
set lane_segments {}
set lane_count 0
if {[flow_env LANE_SCAN_CHAINS] ne ""} {
  set lane_segments [read_chains $::env(LANE_SCAN_CHAINS)]
  set lane_count [llength $lanes]
}
set segments [stitch_flops $segments $lane_segments $lane_count $spare_flops]
check_segments $segments
write_chains $results/scan_chains.txt $segments $lane_segments $lane_count

# HOLD THE RELEASE
# Spares are kept out of every repair, and released cells keep their size and place. The marks stay
# in the database, so that the flow's ECO stage after this one keeps them too.
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] || [dict exists $new_names [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# ROUTE
global_connect
set ::ripped_nets [dict create]
lassign [reroute $cells_before $nets_before] touched cleared first_overflow
puts "spare route: $touched nets touched, $cleared old wires removed, global route over the reserves by $first_overflow tracks"

# HOLD REPAIR ON GLOBAL ROUTES
layout_skip_noise_repair
layout_keep_port_buffers
estimate_parasitics -global_routing
report_scenes_slack "global route, before repair"
global_route -start_incremental
layout_repair_in_place -hold -hold_margin [flow_env HOLD_SLACK_MARGIN 0.1] -max_buffer_percent [flow_env HOLD_BUFFER_PERCENT 10]
set locked [lock_cells $cells_before $new_names]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
report_scenes_slack "global route, after repair"
lassign [reroute $cells_before $nets_before] touched cleared overflow
puts "spare route after repair: $touched nets touched, $cleared old wires removed, global route over the reserves by $overflow tracks"
detailed_route -output_drc $reports/spares_drc.rpt -droute_end_iter 64 -verbose 1
set drc_count [drt::detailed_route_num_drvs]

# FIGURES
set figures [compare_cells $cells_before]
set rerouted [dict keys [dict merge [touched_nets $cells_before $nets_before] $::ripped_nets]]
set out [open $reports/spares.txt w]
foreach kind {added removed resized moved} {
  puts $out "cells_$kind [llength [dict get $figures $kind]]"
}
puts $out "spare_clusters [llength $points]"
puts $out "spare_cells [llength $spares]"
puts $out "spare_flops [llength $spare_flops]"
puts $out "spare_ties [llength $ties]"
puts $out "spare_leaf_buffers [llength $leaf_buffers]"
puts $out "spare_scan_muxes [llength $scan_muxes]"
puts $out "spare_area_um2 [format %.1f [cells_area [concat $spares $scan_muxes]]]"
puts $out "tie_area_um2 [format %.1f [cells_area $ties]]"
puts $out "nets_rerouted [llength $rerouted]"
puts $out "global_route_overflow_tracks $first_overflow"
puts $out "global_route_overflow_final_tracks $overflow"
puts $out "router_violations $drc_count"
foreach kind {added removed resized moved} {
  foreach item [dict get $figures $kind] {
    puts $out "$kind $item"
  }
}
foreach flop $spare_flops {
  puts $out "leaf [$flop getName] [dict get $leaf_of [$flop getName]]"
}
foreach name [lsort $rerouted] {
  puts $out "rerouted $name"
}
close $out
puts [format "spares: %d cells added, %d removed, %d resized, %d moved, %d nets rerouted, %d router violations" \
  [llength [dict get $figures added]] [llength [dict get $figures removed]] [llength [dict get $figures resized]] \
  [llength [dict get $figures moved]] [llength $rerouted] $drc_count]
foreach kind {removed resized moved} {
  foreach item [lrange [dict get $figures $kind] 0 19] {
    puts "spares $kind: $item"
  }
}
check_placement -verbose
save_stage route
