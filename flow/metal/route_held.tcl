source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/spares/procs.tcl

# A scratch session on the patched DEF. Every routed net but the changed ones becomes a special net
# with its shapes as special wires, which the router keeps as they are, so only the changed nets get
# new wires. The router would otherwise move neighbours' wires to make way, on any layer.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [flow_env ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(METAL_PATCHED_DEF)
set block [ord::get_db_block]

proc via_top_layer {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return [[$via getTopLayer] getName]
}

set changed [dict create]
set in [open $::env(METAL_CHANGED_NETS)]
while {[gets $in name] >= 0} {
  if {$name ne ""} {
    dict set changed $name 1
  }
}
close $in

# TRIMMED NETS
# A net that only lost pins is not routed: the trim took its paths onto those pins off, and it is
# held with the rest of its wires.
set in [open $::env(METAL_TRIMMED_NETS)]
while {[gets $in name] >= 0} {
  if {$name ne ""} {
    dict unset changed $name
  }
}
close $in

# KEPT WIRES
# A changed net that only gained pins keeps its wires, so that its shapes on the held layers stay:
# the router keeps sound wires and adds the branches to the new pins.
set kept [lmap name [dict keys $changed] {expr {[[$block findNet $name] getWire] ne "NULL" ? $name : [continue]}}]
puts "held routing: [llength $kept] changed nets keep their wires: [join [lsort $kept] {, }]"

# Rectangles of a window less some holes, by vertical strips between the holes' edges
proc window_less_holes {window holes} {
  lassign $window wxl wyl wxh wyh
  set xs [list $wxl $wxh]
  foreach hole $holes {
    lassign $hole xl yl xh yh
    lappend xs [expr {max($wxl, min($wxh, $xl))}] [expr {max($wxl, min($wxh, $xh))}]
  }
  set xs [lsort -integer -unique $xs]
  set rects {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xl [lindex $xs $i]
    set xh [lindex $xs [expr {$i + 1}]]
    set cuts {}
    foreach hole $holes {
      lassign $hole hxl hyl hxh hyh
      if {$hxl < $xh && $hxh > $xl} {
        lappend cuts [list $hyl $hyh]
      }
    }
    set y $wyl
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cl ch
      if {$cl > $y} {
        lappend rects [list $xl $y $xh [expr {min($cl, $wyh)}]]
      }
      set y [expr {max($y, $ch)}]
    }
    if {$y < $wyh} {
      lappend rects [list $xl $y $xh $wyh]
    }
  }
  return $rects
}

# HOLD
set held 0
set shapes 0
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held routing: $held nets held as special wires ($shapes shapes), [dict size $changed] nets to route"

# OBSTRUCTIONS
# A routing range alone does not keep new wires off Metal5, which they can reach only through a new
# Via4. Over the changed nets' reach, Via4 is obstructed in tiles, and a tile that holds an existing
# via is split around it, so that no new Via4 fits anywhere there.
set held_layers [flow_env METAL_HELD_LAYERS {Metal5 TopMetal1}]
set tile [ord::microns_to_dbu [flow_env METAL_TILE 4]]
# A hole keeps clear of each existing cut beyond the reach of the adjacent-cut rule (0.311 um), and
# leaves no room for a new cut, which must stand at least 0.41 um from an existing cut's centre.
set clear [ord::microns_to_dbu [flow_env METAL_VIA_CLEARANCE 0.32]]
set half_cut [ord::microns_to_dbu 0.095]
set margin [ord::microns_to_dbu [flow_env METAL_OBSTRUCTION_REACH 30]]
set cut [[ord::get_db_tech] findLayer Via4]
set obstructions {}
set xl 1e30
set yl 1e30
set xh -1e30
set yh -1e30
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    set box [[$net getWire] getBBox]
    set xl [expr {min($xl, [$box xMin] - $margin)}]
    set yl [expr {min($yl, [$box yMin] - $margin)}]
    set xh [expr {max($xh, [$box xMax] + $margin)}]
    set yh [expr {max($yh, [$box yMax] + $margin)}]
  }
  foreach iterm [$net getITerms] {
    set ibox [[$iterm getInst] getBBox]
    set xl [expr {min($xl, [$ibox xMin] - $margin)}]
    set yl [expr {min($yl, [$ibox yMin] - $margin)}]
    set xh [expr {max($xh, [$ibox xMax] + $margin)}]
    set yh [expr {max($yh, [$ibox yMax] + $margin)}]
  }
}
set die [$block getDieArea]
set xl [expr {int(max($xl, [$die xMin]))}]
set yl [expr {int(max($yl, [$die yMin]))}]
set xh [expr {int(min($xh, [$die xMax]))}]
set yh [expr {int(min($yh, [$die yMax]))}]
# existing Via4 cuts in the window, widened by the spacing, in every tile that they reach
set vias [dict create]
proc add_via_hole {bxl byl bxh byh} {
  upvar vias vias xl xl yl yl tile tile clear clear
  set hole [list [expr {$bxl - $clear}] [expr {$byl - $clear}] [expr {$bxh + $clear}] [expr {$byh + $clear}]]
  for {set tx [expr {([lindex $hole 0] - $xl) / $tile}]} {$tx <= ([lindex $hole 2] - $xl) / $tile} {incr tx} {
    for {set ty [expr {([lindex $hole 1] - $yl) / $tile}]} {$ty <= ([lindex $hole 3] - $yl) / $tile} {incr ty} {
      dict lappend vias "$tx $ty" $hole
    }
  }
}
foreach other [$block getNets] {
  foreach swire [$other getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox xMax] > $xl - $tile && [$sbox xMin] < $xh + $tile && [$sbox yMax] > $yl - $tile && [$sbox yMin] < $yh + $tile} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getTopLayer] getName] eq "Metal5" || [[$via getBottomLayer] getName] eq "Metal5"} {
          foreach box [$sbox getViaBoxes] {
            if {[[$box getTechLayer] getName] eq "Via4"} {
              add_via_hole [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
          }
        }
      }
    }
  }
  set wire [$other getWire]
  if {$wire ne "NULL" && [[$wire getBBox] xMax] > $xl - $tile && [[$wire getBBox] xMin] < $xh + $tile && [[$wire getBBox] yMax] > $yl - $tile && [[$wire getBBox] yMin] < $yh + $tile} {
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia] && [via_top_layer $shape] eq "Metal5"} {
        lassign [$shape getViaXY] x y
        add_via_hole [expr {$x - $half_cut}] [expr {$y - $half_cut}] [expr {$x + $half_cut}] [expr {$y + $half_cut}]
      }
    }
  }
}
set count 0
for {set tx 0} {$xl + $tx * $tile < $xh} {incr tx} {
  for {set ty 0} {$yl + $ty * $tile < $yh} {incr ty} {
    set tile_box [list [expr {$xl + $tx * $tile}] [expr {$yl + $ty * $tile}] [expr {min($xh, $xl + ($tx + 1) * $tile)}] \
      [expr {min($yh, $yl + ($ty + 1) * $tile)}]]
    set inside [expr {[dict exists $vias "$tx $ty"] ? [dict get $vias "$tx $ty"] : {}}]
    foreach rect [window_less_holes $tile_box $inside] {
      lassign $rect rxl ryl rxh ryh
      if {$rxh > $rxl && $ryh > $ryl} {
        lappend obstructions [odb::dbObstruction_create $block $cut $rxl $ryl $rxh $ryh]
        incr count
      }
    }
  }
}
puts [format "held routing: Via4 obstructed in %d rectangles over %.0f x %.0f um around the changed nets" \
  $count [dbu [expr {$xh - $xl}]] [dbu [expr {$yh - $yl}]]]


# ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_net_routing -layers [flow_env METAL_LAYERS Metal2-Metal4] [dict keys $changed]
global_route -congestion_iterations 100 -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/metal_held_drc.rpt -droute_end_iter 64 -verbose 1
set drc_count [drt::detailed_route_num_drvs]

# The held nets go back to plain nets without wires before the DEF is written: the splice takes
# only the changed nets' wiring from here, and some held shapes are patches that special wiring
# cannot write.
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
set out [open $::env(METAL_ROUTED_DEF).kept w]
foreach name $kept {
  puts $out $name
}
close $out
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}
write_def $::env(METAL_ROUTED_DEF)
puts "held routing: [dict size $changed] nets routed, $drc_count router violations"

if {$drc_count > 0} {
  error "held routing left $drc_count router violations"
}
