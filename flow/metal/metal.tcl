source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scenes.tcl
source $::env(FLOW_DIR)/spares/procs.tcl

# Sign-off times bist as well.
set ::env(FLOW_MODES) {func shift capture bist}
set ::clock_tree_built 1
read_scene_libraries
read_db $::env(METAL_START)
read_modes
define_scenes

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set fanout_limit [flow_env METAL_FANOUT_LIMIT 8]

# START
# Cells by master, origin and orientation, nets by their pins. Fill stays: every base layer of the
# spare top is kept.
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
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
# PATCH
# The plan's lines: net NAME makes a net, cut INST PIN takes a pin off its net, conn INST PIN NET
# joins it. Only spare cells and the one released pin that the plan names change.
set in [open $::env(METAL_PLAN)]
set edits 0
set cut_boxes {}
while {[gets $in line] >= 0} {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    net {
      if {[odb::dbNet_create $block [lindex $fields 1]] eq "NULL"} {
        error "cannot create net [lindex $fields 1]"
      }
    }
    cut {
      lassign $fields - name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "no pin $name/$pin"
      }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        set box [$iterm getBBox]
        lappend cut_boxes [list [[$iterm getNet] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      $iterm disconnect
    }
    conn {
      lassign $fields - name pin net_name
      set inst [$block findInst $name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "cannot join $name/$pin to $net_name"
      }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    default {
      error "cannot read plan line: $line"
    }
  }
  incr edits
}
close $in
puts "metal patch: $edits edits from $::env(METAL_PLAN)"

# FANOUT
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [dict exists $nets_before $name] && [dict get $nets_before $name] ne [net_pins $net]
      && [sink_count $net] > $fanout_limit} {
    error "net $name has [sink_count $net] loads after the patch, over $fanout_limit"
  }
}

# CHANGED NETS
# A net that only gained pins keeps its wires, so that its shapes on the held layers stay, and the
# router adds the branches to its new pins. A net that only lost pins and has wires on the held
# layers, a tie net of the spares taken, keeps them but for the paths onto the pins that it lost,
# which the trim takes off. Every other changed net loses its wires and is routed again. The held
# routing session routes them with every other wire held, and the finish reads the result back.
proc on_held_layers {wire} {
  set shape [odb::dbShape]
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni [flow_env METAL_LAYER_NAMES {Metal1 Metal2 Metal3 Metal4}]} {
      return 1
    }
  }
  return 0
}
set touched [touched_nets $cells_before $nets_before]
set trimmed {}
dict for {name net} $touched {
  set wire [$net getWire]
  set pins [net_pins $net]
  set gained [expr {![dict exists $nets_before $name] || [llength [lmap pin $pins {expr {$pin in [dict get $nets_before $name] ? [continue] : $pin}}]] > 0}]
  set lost [expr {[dict exists $nets_before $name] && [llength [lmap pin [dict get $nets_before $name] {expr {$pin in $pins ? [continue] : $pin}}]] > 0}]
  if {$wire ne "NULL" && $lost && !$gained && [on_held_layers $wire]} {
    lappend trimmed $name
  } elseif {$wire ne "NULL" && $lost} {
    odb::dbWire_destroy $wire
  }
}
puts "metal patch: [llength $trimmed] nets that only lost pins keep their wires but for the stubs: [join $trimmed {, }]"
set out [open $results/trimmed_nets.txt w]
foreach name $trimmed {
  puts $out $name
}
close $out
set out [open $results/cut_pins.txt w]
foreach item $cut_boxes {
  puts $out [join $item \t]
}
close $out
set out [open $results/gained_pins.txt w]
dict for {name net} $touched {
  if {[dict exists $nets_before $name]} {
    foreach pin [net_pins $net] {
      if {$pin ni [dict get $nets_before $name]} {
        puts $out "$name\t$pin"
      }
    }
  }
}
close $out
set out [open $results/changed_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $out $name
}
close $out
set figures [compare_cells $cells_before]
set out [open $reports/metal_patch.txt w]
foreach kind {added removed resized moved} {
  puts $out "cells_$kind [llength [dict get $figures $kind]]"
}
puts $out "nets_changed [dict size $touched]"
close $out
write_def $results/patched.def
puts "metal patch: [dict size $touched] nets to route again: [join [lsort [dict keys $touched]] {, }]"
