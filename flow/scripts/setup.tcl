# LIBRARIES
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# Fails the stage on any SDC warning, because a constraint that matches
# nothing must never pass silently.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $messages]
  if { [llength $warnings] > 0 } {
    utl::error FLW 1 "SDC warnings in $::env(SDC_FILE):\n[join $warnings \n]"
  }
  source $::env(SET_RC_TCL)
  # The platform gives M8 and M9 no resistance, which stops the grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# SLVT stays out of flops and clock buffers. The platform bars every xp cell,
# the hold buffers too; hold repair needs them, or the input ports' fanout to
# the payload entries fills the pin edge with buffers.
proc use_repair_cells {} {
  set_dont_use [concat $::env(DONT_USE_CELLS) $::env(DONT_USE_SLVT)]
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
}

# Slew and capacitance are repaired with a margin under the Liberty limits:
# on the lane of run 016, 89 pins that met them with placement or global
# route parasitics came out over 0.32 ns at the slow corner once routed.
proc repair_design_margin {} {
  repair_design -slew_margin 20 -cap_margin 10
}

# The pin shapes of a cell, sorted: two cells whose lists and outlines are
# equal can be swapped on a routed database without touching a wire.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc save_stage {} {
  write_db $::env(STAGE).odb
}

# HOLD AT THE DATA PIN
# repair_timing -hold leaves endpoints (RSZ-0064) where a net with a
# setup-critical load also feeds a register that misses hold. On the top of
# run 031, ing_header[1] drove both the parser's ready logic and its pin
# register, so setup repair took out the port's delay cell and hold repair
# stopped at -78.7 ps. Each such pin gets a delay cell of its own, the
# largest that its setup slack allows, for a few rounds. The cells are held
# dont_touch, because the setup repair after them took them out again (run
# 035 tree stage: -7.7 ps back to -78.4 ps).
set ::hold_pin_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc hold_pin_cell { deficit } {
  set index [expr { min(4, int($deficit / 12.0) + 1) }]
  if { $deficit < 4 } {
    set index 0
  }
  return $index
}

# The delay cell of an earlier round that drives a net, if any.
proc hold_pin_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match hold_pin_* [[$iterm getInst] getName]] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A larger delay cell in place of the one that a pin already has, the largest
# that its setup slack allows.
proc upsize_hold_pin_cell { cell pin deficit setup_reserve } {
  set db [ord::get_db]
  set master [$cell getMaster]
  regsub {_(L|SL)$} [$master getName] _R base
  set current [lsearch $::hold_pin_cells $base]
  for { set index [expr { min(4, $current + 1 + int($deficit / 25.0)) }] } { $index > $current } { incr index -1 } {
    $cell setDoNotTouch 0
    $cell swapMaster [$db findMaster [lindex $::hold_pin_cells $index]]
    $cell setDoNotTouch 1
    if { [get_property $pin slack_max] >= $setup_reserve } {
      return 1
    }
  }
  $cell setDoNotTouch 0
  $cell swapMaster $master
  $cell setDoNotTouch 1
  return 0
}

proc repair_hold_at_data_pins { hold_margin setup_reserve rounds } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach inst [$block getInsts] {
    if { [string match hold_pin_* [$inst getName]] } {
      $inst setDoNotTouch 1
    }
  }
  set added 0
  set resized 0
  set skipped {}
  for { set round 0 } { $round < $rounds } { incr round } {
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 5000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if { ![get_property $pin is_port] && ![dict exists $skipped [get_full_name $pin]] } {
        dict set pins [get_full_name $pin] [list $pin [get_property $path slack]]
      }
    }
    if { [dict size $pins] == 0 } {
      break
    }
    set placed 0
    dict for {name entry} $pins {
      lassign $entry pin slack
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set load [$inst findITerm [get_property $pin lib_pin_name]]
      set net [$load getNet]
      # A pin behind a cell of an earlier round or stage gets a larger cell,
      # and a second one in series only behind the largest (top run 038:
      # HB2, HB2 and HB1, 244 ps, ahead of ing_data[62], -106.8 ps of setup
      # at global route).
      set driver [hold_pin_driver $net]
      if { $driver ne "NULL" && ![string match HB4xp67_* [[$driver getMaster] getName]] } {
        if { [upsize_hold_pin_cell $driver $pin [expr { $hold_margin - $slack }] $setup_reserve] } {
          incr resized
          incr placed
        } else {
          dict set skipped $name [format "hold %.1f ps, setup %.1f ps, behind %s" $slack [get_property $pin slack_max] [[$driver getMaster] getName]]
        }
        continue
      }
      set index [hold_pin_cell [expr { $hold_margin - $slack }]]
      if { [get_property $pin slack_max] < $setup_reserve + 10 } {
        set index -1
      }
      set kept 0
      for {} { $index >= 0 && !$kept } { incr index -1 } {
        set delay [odb::dbInst_create $block [$db findMaster [lindex $::hold_pin_cells $index]] hold_pin_$::env(STAGE)_$added]
        set delayed [odb::dbNet_create $block hold_pin_$::env(STAGE)_${added}_net]
        $load disconnect
        [$delay findITerm A] connect $net
        [$delay findITerm Y] connect $delayed
        $load connect $delayed
        $delay setLocation {*}[$inst getLocation]
        $delay setPlacementStatus PLACED
        if { [get_property $pin slack_max] >= $setup_reserve } {
          $delay setDoNotTouch 1
          set kept 1
          continue
        }
        $load disconnect
        $load connect $net
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delayed
      }
      if { !$kept } {
        dict set skipped $name [format "hold %.1f ps, setup %.1f ps" $slack [get_property $pin slack_max]]
        continue
      }
      incr added
      incr placed
    }
    if { $placed == 0 } {
      break
    }
  }
  dict for {name reason} $skipped {
    utl::warn FLW 125 "no hold delay at $name: $reason"
  }
  utl::report "Hold at data pins: $added delay cells, $resized resized, worst hold [format %.1f [sta::worst_slack -min]] ps"
  return $added
}

# The delay cells that hold repair leaves at data pins are dont_touch, so
# setup repair never speeds them up. Where a path short of the setup margin
# runs through one, the cell takes the faster threshold flavours of its
# outline, and with resize smaller cells of the list, while the endpoint
# keeps the hold margin. The paths are listed first, because a swap
# invalidates them.
proc speed_hold_pin_cells { setup_margin hold_margin {resize 0} } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swaps 0
  set resized 0
  set crossings {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 5000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    foreach point [get_property $path points] {
      if { [regexp {^(hold_pin_[^/]+)/} [get_full_name [get_property $point pin]] -> cell_name] } {
        dict set crossings $cell_name $endpoint
      }
    }
  }
  dict for {cell_name endpoint_name} $crossings {
    set endpoint [get_pins $endpoint_name]
    set inst [$block findInst $cell_name]
    if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem flavour] } {
      continue
    }
    set candidates {}
    foreach next [lrange {R L SL} [expr { [lsearch {R L SL} $flavour] + 1 }] end] {
      lappend candidates $stem$next
    }
    set last [lindex [concat $flavour [lrange {R L SL} [expr { [lsearch {R L SL} $flavour] + 1 }] end]] end]
    if { $resize } {
      set current [lsearch $::hold_pin_cells ${stem}R]
      for { set index [expr { $current - 1 }] } { $index >= 0 } { incr index -1 } {
        lappend candidates [regsub {_R$} [lindex $::hold_pin_cells $index] _$last]
      }
    }
    foreach name $candidates {
      set master [$inst getMaster]
      set next [$db findMaster $name]
      if { $next eq "NULL" || [get_property $endpoint slack_max] >= $setup_margin } {
        break
      }
      $inst setDoNotTouch 0
      $inst swapMaster $next
      if { [get_property $endpoint slack_min] < $hold_margin } {
        $inst swapMaster $master
        $inst setDoNotTouch 1
        break
      }
      $inst setDoNotTouch 1
      if { [$master getWidth] == [$next getWidth] } {
        incr swaps
      } else {
        incr resized
      }
    }
  }
  utl::report "Hold delay cells on setup paths: $swaps swapped to a faster flavour, $resized to a smaller cell"
  return [expr { $swaps + $resized }]
}

# SUPPLY VIAS ABOVE THE ROUTING LAYERS
# With the top's M8 to M9 via arrays in place, the first pass stalled at 10%
# for an hour while memory grew to 39 GB. Without them it passed that point
# in three minutes, and with them but without M9's wires it stalled again
# (run 038). No signal reaches M8, so every detailed route takes the supply
# vias above the top routing layer out and puts them back after it.
proc hold_upper_supply_vias {} {
  set block [ord::get_db_block]
  set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set held {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] || [$box getBlockVia] eq "NULL" } {
          continue
        }
        set via [$box getBlockVia]
        if { [[$via getBottomLayer] getRoutingLevel] > $top_level } {
          lappend held [list $swire $via {*}[$box getViaXY] [$box getWireShapeType]]
          odb::dbSBox_destroy $box
        }
      }
    }
  }
  utl::report "Supply vias above $::env(MAX_ROUTING_LAYER) held out of the detailed route: [llength $held]"
  return $held
}

proc restore_upper_supply_vias { held } {
  foreach entry $held {
    lassign $entry swire via x y type
    odb::dbSBox_create $swire $via $x $y $type
  }
  utl::report "Supply vias above $::env(MAX_ROUTING_LAYER) put back: [llength $held]"
  check_power_grid -net VDD
  check_power_grid -net VSS
}
