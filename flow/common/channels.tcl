# CHANNELS
# The channels between stacked lanes carry the links of CHANNEL_PORTS and their repeaters only. Their
# soft blockages keep out the global placer, but the legalizer and the repairs still drop cells at
# the channels' mouths. Before each legalization such cells move across the mouth into the spine,
# and hard copies of the blockages keep the legalizer from taking them back. Link repeaters, and
# diodes on link nets, stay where they are.

proc channel_boxes {} {
  return [lmap blockage [[ord::get_db_block] getBlockages] {expr {[$blockage isSoft] ? [$blockage getBBox] : [continue]}}]
}

proc channel_signal_pins {master} {
  return [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}}]
}

proc channel_is_repeater {inst} {
  set directions [lsort [lmap mterm [channel_signal_pins [$inst getMaster]] {$mterm getIoType}]]
  return [expr {$directions eq {INPUT OUTPUT}}]
}

proc channel_pin_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isOutputSignal] == $output} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc channel_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Repeaters from each link input port on to its logic, and from each link output port back to its
# logic, with the nets between them
proc link_repeaters {patterns} {
  set repeaters [dict create]
  set link_nets [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {$net eq "NULL" || !$matched} {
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
          if {[$iterm isInputSignal] && [channel_is_repeater $inst] && ![dict exists $repeaters [$inst getName]]} {
            dict set repeaters [$inst getName] 1
            set next [channel_pin_net $inst 1]
            if {$next ne "NULL"} {
              lappend pending $next
            }
          }
        }
      }
    } else {
      while {$net ne "NULL"} {
        dict set link_nets [$net getName] 1
        set driver [channel_net_driver $net]
        if {$driver eq "NULL" || ![channel_is_repeater $driver] || [dict exists $repeaters [$driver getName]]} {
          break
        }
        dict set repeaters [$driver getName] 1
        set net [channel_pin_net $driver 0]
      }
    }
  }
  return [list $repeaters $link_nets]
}

proc in_any_box {box boxes} {
  foreach other $boxes {
    if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
      return $other
    }
  }
  return ""
}

# Cells of the channels that are not link repeaters move in x to the spine's side of their channel.
# Returns the cells that stay: the repeaters and link diodes in the channels.
proc move_out_of_channels {} {
  set boxes [channel_boxes]
  if {[llength $boxes] == 0} {
    return {}
  }
  set block [ord::get_db_block]
  set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  lassign [link_repeaters [flow_env CHANNEL_PORTS {}]] repeaters link_nets
  set kept {}
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set channel [in_any_box [$inst getBBox] $boxes]
    if {$channel eq ""} {
      continue
    }
    set master [$inst getMaster]
    set diode_net "NULL"
    if {[lmap mterm [channel_signal_pins $master] {$mterm getName}] eq {A}} {
      set diode_net [[$inst findITerm A] getNet]
    }
    if {[dict exists $repeaters [$inst getName]] || ($diode_net ne "NULL" && [dict exists $link_nets [$diode_net getName]])} {
      lappend kept $inst
      continue
    }
    lassign [$inst getLocation] x y
    if {([$channel xMin] + [$channel xMax]) / 2 < $die_middle} {
      set x [$channel xMax]
    } else {
      set x [expr {[$channel xMin] - [$master getWidth]}]
    }
    $inst setLocation $x $y
    incr moved
  }
  puts "channels: $moved cells moved into the spine, [llength $kept] link repeaters and link diodes stay"
  return $kept
}

# Legalization with the channels held. Repeaters that a repair has just added are legalized where
# they are first; then cells that the legalizer left in a channel move out again and are legalized
# with hard copies of the blockages, and with the cells that stay in the channels locked.
proc legalize_clear_of_channels {args} {
  set block [ord::get_db_block]
  move_out_of_channels
  detailed_placement {*}$args
  set kept [move_out_of_channels]
  if {[llength [channel_boxes]] == 0} {
    return
  }
  set hard {}
  foreach box [channel_boxes] {
    lappend hard [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst $kept {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement {*}$args
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $hard {
    odb::dbBlockage_destroy $blockage
  }
}
