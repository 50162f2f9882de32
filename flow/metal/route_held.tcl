source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/spares/procs.tcl

# A scratch session on the patched DEF. Every routed net becomes a special net with its shapes as
# special wires, which the router keeps as they are, so only the changed nets get new wires. The
# router would otherwise move neighbours' wires to make way, on any layer.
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

# FREE NEIGHBOURS
# The new wires need ways into the spares' pins. Nets whose wires lie within reach of a spare that
# the change joins, and only on the layers that may change, stay free, so that the router can move
# them within those layers; every other net is held.
set reach [ord::microns_to_dbu [flow_env METAL_FREE_REACH 5]]
set allowed [flow_env METAL_FREE_LAYERS {Metal1 Metal2 Metal3 Metal4}]
set boxes {}
foreach name [dict keys $changed] {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
}
proc near_boxes {box boxes} {
  foreach other $boxes {
    lassign $other xl yl xh yh
    if {[$box xMax] > $xl && [$box xMin] < $xh && [$box yMax] > $yl && [$box yMin] < $yh} {
      return 1
    }
  }
  return 0
}
proc wire_layers {wire} {
  set layers {}
  set shape [odb::dbShape]
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}
set free [dict create]
if {[flow_env METAL_FREE_REACH 5] < 0} {
  set boxes {}
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $changed [$net getName]] || ![near_boxes [$wire getBBox] $boxes]} {
    continue
  }
  set outside 0
  foreach layer [wire_layers $wire] {
    if {$layer ni $allowed} {
      set outside 1
    }
  }
  if {!$outside} {
    dict set free [$net getName] 1
  }
}
set out [open $::env(METAL_FREE_NETS) w]
foreach name [lsort [dict keys $free]] {
  puts $out $name
}
close $out
puts "held routing: [dict size $free] neighbour nets within [flow_env METAL_FREE_REACH 5] um of the joined spares stay free"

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
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [dict exists $free [$net getName]]} {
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
# A kept net with wires on Metal5 must not gain any: its branch could reach that layer only through
# a new Via4. Over the reach of each such net, Via4 is obstructed in tiles, and a tile that holds an
# existing via is split around it, so that no new Via4 fits anywhere there.
set held_layers [flow_env METAL_HELD_LAYERS {Metal5 TopMetal1}]
set tile [ord::microns_to_dbu [flow_env METAL_TILE 4]]
set bloat [ord::microns_to_dbu 0.5]
set margin [ord::microns_to_dbu [flow_env METAL_OBSTRUCTION_REACH 30]]
set cut [[ord::get_db_tech] findLayer Via4]
set obstructions {}
foreach name $kept {
  set net [$block findNet $name]
  set high 0
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    set layer [expr {[$shape isVia] ? [via_top_layer $shape] : [[$shape getTechLayer] getName]}]
    if {$layer in $held_layers} {
      set high 1
    }
  }
  if {!$high} {
    continue
  }
  set box [[$net getWire] getBBox]
  set xl [expr {[$box xMin] - $margin}]
  set yl [expr {[$box yMin] - $margin}]
  set xh [expr {[$box xMax] + $margin}]
  set yh [expr {[$box yMax] + $margin}]
  foreach iterm [$net getITerms] {
    set ibox [[$iterm getInst] getBBox]
    set xl [expr {min($xl, [$ibox xMin] - $margin)}]
    set yl [expr {min($yl, [$ibox yMin] - $margin)}]
    set xh [expr {max($xh, [$ibox xMax] + $margin)}]
    set yh [expr {max($yh, [$ibox yMax] + $margin)}]
  }

  # existing Via4 cuts in the window, widened by the spacing, in every tile that they reach
  set vias [dict create]
  proc add_via_hole {bxl byl bxh byh} {
    upvar vias vias xl xl yl yl tile tile bloat bloat
    set hole [list [expr {$bxl - $bloat}] [expr {$byl - $bloat}] [expr {$bxh + $bloat}] [expr {$byh + $bloat}]]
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
            add_via_hole [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
          }
        }
      }
    }
    set wire [$other getWire]
    if {$wire ne "NULL" && [[$wire getBBox] xMax] > $xl - $tile && [[$wire getBBox] xMin] < $xh + $tile && [[$wire getBBox] yMax] > $yl - $tile && [[$wire getBBox] yMin] < $yh + $tile} {
      $itr begin $wire
      while {[$itr next $shape]} {
        if {[$shape isVia] && [via_top_layer $shape] eq "Metal5"} {
          add_via_hole [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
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
  puts [format "held routing: %s has wires on %s; Via4 obstructed in %d rectangles over %.0f x %.0f um" $name \
    [join $held_layers { or }] $count [dbu [expr {$xh - $xl}]] [dbu [expr {$yh - $yl}]]]
}

# ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_net_routing -layers [flow_env METAL_LAYERS Metal2-Metal4] [dict keys $changed]
global_route -congestion_iterations 100 -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/metal_held_drc.rpt -droute_end_iter 64 -verbose 1
set drc_count [drt::detailed_route_num_drvs]

# The held nets go back to plain nets without wires before the DEF is written: the splice takes
# only the new wiring from here, and some held shapes are patches that special wiring cannot write.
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

# Markers between the stand-in wires and the pins that they reach, and on the stand-ins' own pieces,
# come from this session's split of the kept nets and are not in the spliced layout; the finish
# checks that layout in full. Any other marker stops the stage.
set report [open $::env(REPORTS_DIR)/metal_held_drc.rpt]
set text [read $report]
close $report
set own 0
foreach sources [regexp -all -inline {srcs:[^\n]*} $text] {
  set others [lsearch -all -inline -not -glob [lrange $sources 1 end] net:held_wires_*]
  if {[llength $others] == [llength [lrange $sources 1 end]] || [lsearch -glob $others net:*] >= 0} {
    if {$own < 10} {
      puts "held routing: marker not from the stand-ins: $sources"
    }
    incr own
  }
}
puts "held routing: $drc_count markers, $own of them not from the stand-in wires"
if {$own > 0} {
  error "held routing left $own router violations"
}
