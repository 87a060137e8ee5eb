source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $::env(PREVIOUS_DB)
read_constraints

set block [ord::get_db_block]
use_repair_cells

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of their flops. They come off the clock here and go back on the
# register tree after it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] eq "clk" && [$iterm getNet] ne "NULL" } {
      lappend sram_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
utl::report "Took [llength $sram_pins] SRAM clock pins off the tree"

# HARDENED BLOCKS
# A lane brings its own tree, whose insertion delay its view gives. The tree
# builder clocked the lanes' pins about 500 ps late and then delayed every
# register of the top to match, so the lane pins also come off the clock here
# and are hung on the built tree like the SRAMs.
set lane_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm core_clk]
  if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
    lappend lane_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::report "Took [llength $lane_pins] block clock pins off the tree"

# CLOCK TREE
# The platform's clock wire estimate is far above M5's, which the tree uses.
set_wire_rc -clock -layer M5
repair_clock_inverters
# The top builds its trunk, taps and feeds by query, then balances them.
if { $::env(LEVEL) eq "rxp_top" } {
  source $::env(FLOW_SCRIPTS)/clock_tree_rxp_top.tcl
} else {
  clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) end] \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets
}

# SRAM TAPS
# Each SRAM clock pin (25 fF) gets a buffer of its own, fed from the ungated
# tree net near it whose arrival brings the SRAM closest to 40 ps ahead of
# the mean flop, for its 50 ps hold. A net behind a clock gate never
# serves, since the SRAM must see every edge, nor a net of another clock.
# SRAMs leave the root nets alone, because five long wires on a root net
# slowed the whole tree.
proc clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# The root net of a clock net, or "" where a clock gate lies on the way up.
proc ungated_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [clock_driver $net]
    if { $driver eq "NULL" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return ""
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set net [$iterm getNet]
      }
    }
    if { $net eq "NULL" } {
      return ""
    }
  }
  return ""
}

# The top's tree is balanced on M5's clock wire estimate. The SDC read puts
# back the platform's, which moved the same tree's taps from 64 ps ahead of
# the mean to 67 ps after it, so the top keeps M5's estimate. Its clock is
# routed on M4 to M7, whose resistance lies near M5's.
set ::clock_tree_built 1
read_constraints
if { $::env(LEVEL) eq "rxp_top" } {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 > /dev/null

# LEAF SPLIT
# A leaf buffer whose flops lie far apart drives a long wire, and the slew at
# its far flops breaks the clock slew bar (run 019: eight u_st_word flops on
# 28.8 fF, 114 ps at the slow corner). Its loads are split at the median of
# the longer side of their box, and each group after the first gets a buffer
# of its own on the same input net, so that all groups stay at the same depth
# of the tree. Every buffer stands at the centre of its group.
# CLOCK_LEAF_SLEW_PS is the limit on a leaf's worst flop slew at the slow
# corner with placement parasitics. CLOCK_LEAF_REACH_UM bounds the distance
# from a leaf buffer to its farthest load. The estimate misses what long leaf
# wires do once routed: in run 024 the leaves that reached over 20 um came out
# up to 47 ps above their estimate at the typical corner (27.6 ps estimated,
# 74.2 ps routed), and all others 4 ps below it.
proc load_centre { loads } {
  set sx 0
  set sy 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr { $sx / [llength $loads] }] [expr { $sy / [llength $loads] }]]
}

proc load_reach { loads x y } {
  set reach 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] lx ly
    set reach [expr { max($reach, abs($lx - $x) + abs($ly - $y)) }]
  }
  return $reach
}

proc bisect_loads { loads } {
  set xs [lsort -integer [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]]
  set ys [lsort -integer [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set sorted [lsort -integer -index 1 [lmap iterm $loads { list $iterm [lindex [[$iterm getInst] getLocation] $axis] }]]
  set half [expr { [llength $sorted] / 2 }]
  return [list [lmap entry [lrange $sorted 0 [expr { $half - 1 }]] { lindex $entry 0 }] \
    [lmap entry [lrange $sorted $half end] { lindex $entry 0 }]]
}

# A clock gate (ICGx1) slowed by one more buffer on its output delays its
# whole branch, so a buffer fed from a gate is never split for reach.
proc gate_fed { buffer } {
  set feeder [clock_driver [[$buffer findITerm A] getNet]]
  return [expr { $feeder ne "NULL" && [string match ICG* [[[$feeder getInst] getMaster] getName]] }]
}

proc reach_groups { loads reach } {
  if { [llength $loads] < 2 || [load_reach $loads {*}[load_centre $loads]] <= $reach } {
    return [list $loads]
  }
  set groups {}
  foreach half [bisect_loads $loads] {
    lappend groups {*}[reach_groups $half $reach]
  }
  return $groups
}

if { [info exists ::env(CLOCK_LEAF_SLEW_PS)] } {
  set limit_ps $::env(CLOCK_LEAF_SLEW_PS)
  set reach 1e30
  if { [info exists ::env(CLOCK_LEAF_REACH_UM)] } {
    set reach [expr { $::env(CLOCK_LEAF_REACH_UM) * [$block getDbUnitsPerMicron] }]
  }
  estimate_parasitics -placement
  set split 0
  set moved 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver "NULL"
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { $driver eq "NULL" || [llength $loads] == 0 } {
      continue
    }
    set buffer [$driver getInst]
    if { ![string match clkbuf_* [$buffer getName]] || [[$buffer findITerm A] getNet] eq "NULL" } {
      continue
    }
    set worst 0.0
    foreach iterm $loads {
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]
      if { $slew ne "" && $slew > $worst } {
        set worst $slew
      }
    }
    set flops {}
    set others {}
    foreach iterm $loads {
      if { [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] } {
        lappend flops $iterm
      } else {
        lappend others $iterm
      }
    }
    set location [$buffer getLocation]
    set fixed 0
    if { $worst > $limit_ps && [llength $loads] >= 4 } {
      set groups [concat {*}[lmap half [bisect_loads $loads] { reach_groups $half $reach }]]
    } elseif { [llength $flops] > 0 && [load_reach $flops {*}$location] > $reach && ![gate_fed $buffer] } {
      set groups [reach_groups $flops $reach]
      # A buffer that also drives clock cells keeps its place, and only its far
      # flop groups leave it.
      if { [llength $others] > 0 } {
        set stay $others
        set away {}
        foreach group $groups {
          if { [load_reach $group {*}$location] > $reach } {
            lappend away $group
          } else {
            lappend stay {*}$group
          }
        }
        set groups [linsert $away 0 $stay]
        set fixed 1
      }
    } else {
      continue
    }

    # First group on the leaf's own buffer
    set index 0
    foreach group $groups {
      set inst $buffer
      if { $index > 0 } {
        set suffix [expr { $index == 1 ? "_twin" : "_twin$index" }]
        set inst [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]$suffix]
        set group_net [odb::dbNet_create $block [$net getName]$suffix]
        $group_net setSigType CLOCK
        [$inst findITerm A] connect [[$buffer findITerm A] getNet]
        [$inst findITerm Y] connect $group_net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $group_net
        }
      }
      if { $index > 0 || !$fixed } {
        $inst setLocation {*}[load_centre $group]
        $inst setPlacementStatus PLACED
      }
      incr index
    }
    if { [llength $groups] > 1 } {
      incr split
    } else {
      incr moved
    }
  }
  utl::report "Leaf buffers split for clock slew and reach: $split, moved to their loads: $moved"
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 1 > /dev/null
}

# PORT REGISTERS
# Port budgets count from the mean flop arrival, and sign-off holds every
# register on a port path within 47 ps of it at every corner. The tree builder
# balances the leaves only to about +-60 ps, so port registers on a leaf whose
# arrival lies more than PORT_REGISTER_SKEW_PS from the mean (slow corner,
# placement parasitics) move to a buffer of their own at their centre. It is
# fed from the leaf's net or one of its parents behind the same clock gate,
# with delay buffers ahead of it where even the leaf's net is early. No
# buffer goes on a clock gate's own output, because the weak gate then
# delayed its branch by 50 ps more.
proc flop_arrivals {} {
  global block
  set arrivals {}
  foreach inst [$block getInsts] {
    if { [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      if { $arrival ne "" } {
        dict set arrivals [$inst getName] $arrival
      }
    }
  }
  return $arrivals
}

proc mean_of { values } {
  return [expr { [tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values]) }]
}

proc port_register_spread { names arrivals mean } {
  set offsets [lmap name $names { expr { [dict get $arrivals $name] - $mean } }]
  set offsets [lsort -real $offsets]
  return [list [lindex $offsets 0] [lindex $offsets end]]
}

# The scan restitch below moves the chain ends, which drive scan_out, so the
# registers are taken again after it.
set ::port_taps 0
proc retap_port_registers {} {
  global block
  set bound $::env(PORT_REGISTER_SKEW_PS)
  set port_buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 1 > /dev/null
  set arrivals [flop_arrivals]
  set mean [mean_of [dict values $arrivals]]

  # Registers on port paths
  set port_registers {}
  foreach side {max min} {
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1] {
      dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]] getName] 1
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      if { ![get_property $start is_port] } {
        dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects $start]] getName] 1
      }
    }
  }
  set port_registers [lmap name [dict keys $port_registers] { expr { [dict exists $arrivals $name] ? $name : [continue] } }]
  lassign [port_register_spread $port_registers $arrivals $mean] early late
  utl::report [format "%d port registers from %.1f to %.1f ps of the mean flop arrival %.1f ps" \
    [llength $port_registers] $early $late $mean]

  # Port registers off the mean, by leaf net. A leaf whose other port
  # registers sit on the mean kept a lone one 65 ps late (run 028).
  set leaves {}
  foreach name $port_registers {
    if { abs([dict get $arrivals $name] - $mean) <= $bound } {
      continue
    }
    set iterm [[$block findInst $name] findITerm CLK]
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }

  set retapped 0
  set delays 0
  dict for {leaf_name iterms} $leaves {
    set offset [expr { [mean_of [lmap iterm $iterms { dict get $arrivals [[$iterm getInst] getName] }]] - $mean }]
    if { abs($offset) <= $bound } {
      continue
    }

    # Sources: the leaf's net and its parents up to a clock gate or the port
    set leaf_net [$block findNet $leaf_name]
    set leaf_driver [clock_driver $leaf_net]
    if { $leaf_driver eq "NULL" } {
      continue
    }
    set leaf_inst [$leaf_driver getInst]
    set leaf_input [$leaf_inst findITerm A]
    if { $leaf_input eq "NULL" } {
      continue
    }
    set output_arrival [get_property [get_pins [$leaf_inst getName]/[[$leaf_driver getMTerm] getName]] arrival_max_rise]
    set stage [expr { $output_arrival - [get_property [get_pins [$leaf_inst getName]/[[$leaf_input getMTerm] getName]] arrival_max_rise] }]
    set sources {}
    set net $leaf_net
    while { $net ne "NULL" } {
      set driver [clock_driver $net]
      if { $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL" } {
        break
      }
      set inst [$driver getInst]
      lappend sources [list $net [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]]
      set net [[$inst findITerm A] getNet]
    }

    # Source and delay count whose estimate lands nearest the mean
    set best ""
    set best_error 1e30
    foreach source $sources {
      lassign $source net arrival
      for { set count 0 } { $count <= 3 } { incr count } {
        set error [expr { abs($arrival + (1 + $count) * $stage - $mean) }]
        if { $error < $best_error } {
          set best_error $error
          set best [list $net $count]
        }
      }
    }
    lassign $best net count
    lassign [load_centre $iterms] x y
    for { set step 0 } { $step <= $count } { incr step } {
      set inst [odb::dbInst_create $block $port_buffer_master port_clkbuf_${::port_taps}_$step]
      set output [odb::dbNet_create $block port_clknet_${::port_taps}_$step]
      $output setSigType CLOCK
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set net $output
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    incr retapped
    incr ::port_taps
    incr delays $count
  }
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 1 > /dev/null
  set arrivals [flop_arrivals]
  set mean [mean_of [dict values $arrivals]]
  lassign [port_register_spread $port_registers $arrivals $mean] early late
  utl::report [format "Port registers of %d leaves on their own buffers with %d delay buffers: %.1f to %.1f ps of the mean %.1f ps" \
    $retapped $delays $early $late $mean]
}

if { [info exists ::env(PORT_REGISTER_SKEW_PS)] } {
  retap_port_registers
}
# The top trims its port registers' leaves by a procedure of its tree script.
if { [info procs trim_port_registers] ne "" } {
  trim_port_registers
}

# The port behind a clock pin, through buffers and clock gates.
proc clock_port { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [clock_driver $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if { $iterm eq "NULL" } {
      set iterm [$inst findITerm A]
    }
    if { $iterm eq "NULL" } {
      return ""
    }
  }
  return ""
}

# Mean arrival at the core_clk flops, slow corner.
proc mean_core_flop {} {
  global block
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
      continue
    }
    set iterm [$inst findITerm CLK]
    if { [clock_port $iterm] ne "core_clk" } {
      continue
    }
    set total [expr { $total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] }]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 85 "No flop on core_clk"
  }
  return [list [expr { $total / $count }] $count]
}
set mean_flop [lindex [mean_core_flop] 0]
set sram_lead 40.0
set buffer_delay 56.0
set tap_distance 60.0
set target [expr { $mean_flop - $sram_lead - $buffer_delay }]

# Candidate taps: nets of the tree that no clock gate drives, with their
# root and arrival.
set taps {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [clock_driver $net]
  if { $driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]] } {
    continue
  }
  set root [ungated_root $net]
  if { $root eq "" } {
    continue
  }
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  lassign [[$driver getInst] getLocation] x y
  lappend taps [list $net $x $y [get_property $pin arrival_max_rise] $root [string match clknet_0_* [$net getName]]]
}
if { [llength $taps] == 0 } {
  utl::error FLW 81 "No ungated clock nets found for the SRAM clock pins"
}

set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]

proc choose_tap { x y target reach root allow_root_nets } {
  global taps dbu
  set best ""
  set best_cost 1e30
  foreach tap $taps {
    lassign $tap net tx ty arrival tap_root is_root_net
    if { $tap_root ne $root || ($is_root_net && !$allow_root_nets) } {
      continue
    }
    set distance [expr { (abs($tx - $x) + abs($ty - $y)) / double($dbu) }]
    if { $distance > $reach } {
      continue
    }
    set cost [expr { abs($arrival - $target) + 0.2 * $distance }]
    if { $cost < $best_cost } {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}

# The new buffer stands beside the pin, outside the macro and its halo, and
# legalization moves it to a row.
proc hang_on_buffer { iterm tap name } {
  global block buffer_master dbu
  set macro [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clkbuf]
  set own_net [odb::dbNet_create $block ${name}_clknet]
  $own_net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $tap 0]
  [$buffer findITerm Y] connect $own_net
  $iterm connect $own_net
  set macro_box [$macro getBBox]
  if { $x < ([$macro_box xMin] + [$macro_box xMax]) / 2 } {
    $buffer setLocation [expr { [$macro_box xMin] - 4 * $dbu }] $y
  } else {
    $buffer setLocation [expr { [$macro_box xMax] + 4 * $dbu }] $y
  }
  $buffer setPlacementStatus PLACED
}

# FEEDS
# A pin whose nearby taps all arrive late gets a chain of its own: from the
# tap, or the clock port, whose arrival plus the chain's estimated delay
# comes nearest below the pin's target, a BUFx12 at the source and every
# 120 um, then delay buffers ahead of the pin's own buffer until it meets
# its target within 10 ps. A lane's chain runs up the spine beside its pins.
set repeater_pitch 120.0
set stage_delay 85.0
set delay_step 25.0
set spine_offset 4.0
set clock_port [$block findBTerm core_clk]
set port_box [$clock_port getBBox]
set port_arrival 0.0
foreach iterm [[$clock_port getNet] getITerms] {
  if { [$iterm isInputSignal] } {
    set port_arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    break
  }
}
set port_arrival_location [list [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }] \
  [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]]
lappend taps [list [$clock_port getNet] [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }] \
  [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }] $port_arrival [[$clock_port getNet] getName] 1]

proc add_clock_buffer { name input x y } {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

# The corner of the chain's path: beside the pin in the spine for a lane,
# straight below or above the pin otherwise.
proc feed_corner { iterm } {
  global spine_offset dbu
  lassign [pin_centre $iterm] x y
  set box [[$iterm getInst] getBBox]
  if { [[$iterm getMTerm] getName] eq "core_clk" } {
    set side [expr { $x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1 }]
    return [list [expr { $x + $side * $spine_offset * $dbu }] $y]
  }
  return [list $x $y]
}

proc feed_stages { tap iterm } {
  global repeater_pitch dbu
  lassign [feed_corner $iterm] x y
  set length [expr { abs([lindex $tap 1] - $x) + abs([lindex $tap 2] - $y) }]
  return [expr { max(1, int(ceil($length / ($repeater_pitch * $dbu)))) }]
}

proc choose_feed_source { iterm target root } {
  global taps stage_delay buffer_delay
  set best ""
  set best_estimate -1e30
  set fallback ""
  set fallback_estimate 1e30
  foreach tap $taps {
    if { [lindex $tap 4] ne $root && [[lindex $tap 0] getName] ne $root } {
      continue
    }
    set estimate [expr { [lindex $tap 3] + [feed_stages $tap $iterm] * $stage_delay + $buffer_delay }]
    if { $estimate <= $target && $estimate > $best_estimate } {
      set best_estimate $estimate
      set best $tap
    }
    if { $estimate < $fallback_estimate } {
      set fallback_estimate $estimate
      set fallback $tap
    }
  }
  return [expr { $best ne "" ? $best : $fallback }]
}

# The first repeater stands at the source, so that the tap net, which may
# carry the whole tree, sees a short stub only. The others stand at the ends
# of equal steps along the path, the last step ending at the pin's own buffer.
proc build_feed { iterm tap name } {
  if { $tap eq "" } {
    utl::error FLW 84 "No clock source of the same root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lassign [feed_corner $iterm] corner_x corner_y
  set source_x [lindex $tap 1]
  set source_y [lindex $tap 2]
  set across [expr { abs($corner_x - $source_x) }]
  set length [expr { $across + abs($corner_y - $source_y) }]
  set stages [feed_stages $tap $iterm]
  set net [lindex $tap 0]
  for { set step 0 } { $step < $stages } { incr step } {
    set distance [expr { $step * $length / $stages }]
    if { $distance <= $across } {
      set x [expr { $source_x + ($corner_x > $source_x ? 1 : -1) * $distance }]
      set y $source_y
    } else {
      set x $corner_x
      set y [expr { $source_y + ($corner_y > $source_y ? 1 : -1) * ($distance - $across) }]
    }
    set repeater [add_clock_buffer ${name}_repeater_$step $net $x $y]
    set net [[$repeater findITerm Y] getNet]
  }
  hang_on_buffer $iterm [list $net] $name
  return $stages
}

proc lane_insertion { master } {
  foreach lib $::env(SLOW_LIB_FILES) {
    if { [string match *[$master getName]_slow.lib $lib] } {
      set stream [open $lib]
      set found [regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $stream] -> insertion]
      close $stream
      if { $found } {
        return $insertion
      }
    }
  }
  utl::error FLW 83 "No clock tree delay for [$master getName] in its slow view"
}

proc pin_arrival { iterm } {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# The top's feeds are built with its tree, so it skips to the report.
if { $::env(LEVEL) ne "rxp_top" } {
# SRAMs take a near tap where one serves. Targets are arrivals at the pin.
set feeds {}
set index 0
foreach entry $sram_pins {
  set iterm [lindex $entry 0]
  lassign [pin_centre $iterm] x y
  set tap [choose_tap $x $y $target $tap_distance [lindex $entry 1] 0]
  set pin_target [expr { $target + $buffer_delay }]
  if { $tap ne "" && [lindex $tap 3] < $target + 20.0 } {
    hang_on_buffer $iterm $tap sram_$index
    utl::report [format "%s/clk on its own buffer from %s (%.1f ps, target %.1f ps)" [[$iterm getInst] getName] \
      [[lindex $tap 0] getName] [lindex $tap 3] $target]
  } else {
    set tap [choose_feed_source $iterm $pin_target [lindex $entry 1]]
    set repeaters [build_feed $iterm $tap sram_$index]
    lappend feeds [list $iterm sram_$index $pin_target $repeaters 0 0.0]
  }
  incr index
}

# A lane's chain starts at the clock port, ahead of any root delay below, so
# that a root delay moves the top's registers and leaves the lanes' chains
# alone. In run 020 lane 2's chain started on a tree net: the root delay
# moved it with the tree, and its registers stayed 67 ps after the mean.
set port_tap [lindex $taps end]
set index 0
foreach entry $lane_pins {
  set iterm [lindex $entry 0]
  set insertion [lane_insertion [[$iterm getInst] getMaster]]
  set pin_target [expr { $mean_flop - $insertion }]
  set tap $port_tap
  set repeaters [build_feed $iterm $tap lane_$index]
  lappend feeds [list $iterm lane_$index $pin_target $repeaters 0 $insertion]
  incr index
}

# ROOT DELAY
# Where the farthest lane's chain cannot arrive early enough, the top's tree
# starts later: delay buffers go in at the clock port ahead of everything the
# tree builder made, and every target moves with the new mean flop.
estimate_parasitics -placement
set late 0.0
foreach feed $feeds {
  lassign $feed iterm name pin_target repeaters delays insertion
  if { $insertion > 0 } {
    set late [expr { max($late, [pin_arrival $iterm] - $pin_target) }]
  }
}
set root_delays 0
if { $late > 10.0 } {
  set port_net [$clock_port getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if { ![regexp {^(lane|sram)_[0-9]+_} [[$iterm getInst] getName]] } {
      lappend loads $iterm
    }
  }
  set net $port_net
  set root_delays [expr { int(ceil($late / $delay_step)) }]
  for { set count 0 } { $count < $root_delays } { incr count } {
    set delay [add_clock_buffer root_delay_$count $net [lindex $port_arrival_location 0] [lindex $port_arrival_location 1]]
    set net [[$delay findITerm Y] getNet]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  estimate_parasitics -placement
  set mean_flop [lindex [mean_core_flop] 0]
  set updated {}
  foreach feed $feeds {
    lassign $feed iterm name pin_target repeaters delays insertion
    if { $insertion > 0 } {
      set pin_target [expr { $mean_flop - $insertion }]
    } else {
      set pin_target [expr { $mean_flop - $sram_lead }]
    }
    lappend updated [list $iterm $name $pin_target $repeaters $delays $insertion]
  }
  set feeds $updated
}
utl::report [format "%d delay buffers at the clock port for lanes up to %.1f ps late, mean flop %.1f ps" \
  $root_delays $late $mean_flop]

# Delay buffers in at most four rounds, each estimated afresh.
for { set round 0 } { $round < 4 && [llength $feeds] > 0 } { incr round } {
  estimate_parasitics -placement
  set changed 0
  set updated {}
  foreach feed $feeds {
    lassign $feed iterm name pin_target repeaters delays insertion
    set shortfall [expr { $pin_target - [pin_arrival $iterm] }]
    set added [expr { int(floor($shortfall / $delay_step)) }]
    if { $shortfall > 10.0 && $added > 0 } {
      set last [[$block findInst ${name}_clkbuf] findITerm A]
      set net [$last getNet]
      lassign [[$last getInst] getLocation] x y
      $last disconnect
      for { set count 0 } { $count < $added } { incr count } {
        set delay [add_clock_buffer ${name}_delay_$delays $net $x $y]
        set net [[$delay findITerm Y] getNet]
        incr delays
      }
      $last connect $net
      set changed 1
    }
    lappend updated [list $iterm $name $pin_target $repeaters $delays $insertion]
  }
  set feeds $updated
  if { !$changed } {
    break
  }
}
}
estimate_parasitics -placement
foreach feed $feeds {
  lassign $feed iterm name pin_target repeaters delays
  utl::report [format "%s/%s fed by %d repeaters and %d delay buffers: %.1f ps at the pin, target %.1f ps" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $repeaters $delays [pin_arrival $iterm] $pin_target]
}
global_connect
detailed_placement
write_db 8_cts_tree.odb

# PROPAGATED CLOCKS
# The SDC is read again with the tree built, so that the port budgets count
# from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
if { $::env(LEVEL) eq "rxp_top" } {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement
report_clock_skew -digits 1 > reports/8_cts_skew.rpt

# SCAN ORDER BY LEAF
# SCAN_RESTITCH = 0 keeps the chains in their placement order. At the top the
# reorder by leaf lengthened chain 17 from 12,699 to 19,450 um, and its long
# hops on the scan flops' weak outputs cost up to 350 ps of setup (run 017).
if { ![info exists ::env(SCAN_RESTITCH)] || $::env(SCAN_RESTITCH) } {
  report_checks -path_delay min -group_path_count 1 > /dev/null
  set ::level $::env(LEVEL)
  set ::scan_report [file join [pwd] reports scan_chains.tsv]
  source $::env(SCAN_DIR)/restitch.tcl
  if { [info exists ::env(PORT_REGISTER_SKEW_PS)] } {
    retap_port_registers
  }
  detailed_placement
  estimate_parasitics -placement
}

# SRAM OFFSET
# Arrival at each SRAM clock pin against the mean of the flops, slow corner.
report_checks -path_delay max -group_path_count 1 > /dev/null
lassign [mean_core_flop] mean_flop count
set offsets [open reports/8_cts_sram_offset.rpt w]
puts $offsets [format "mean core_clk flop arrival %.1f ps over %d flops" $mean_flop $count]
foreach entry $sram_pins {
  set pin [get_pins [[[lindex $entry 0] getInst] getName]/clk]
  set arrival [get_property $pin arrival_max_rise]
  puts $offsets [format "%s %.1f ps, %.1f ps ahead" [get_full_name $pin] $arrival [expr { $mean_flop - $arrival }]]
}
foreach feed $feeds {
  lassign $feed iterm name pin_target repeaters delays insertion
  if { [[$iterm getMTerm] getName] eq "core_clk" } {
    set arrival [pin_arrival $iterm]
    puts $offsets [format "%s/core_clk %.1f ps at the pin, registers %.1f ps after the mean" [[$iterm getInst] getName] \
      $arrival [expr { $arrival + $insertion - $mean_flop }]]
  }
}
close $offsets
report_checks -path_delay min -to [get_pins *u_ram/*] -group_path_count 5 \
  -format full_clock_expanded -digits 1 > reports/8_cts_sram_hold.rpt

# INPUT HOLD
# Every input is launched by a register outside at the mean clock arrival
# (minimum delay 0), and each fragment bit reaches six payload entries by the
# pin edge. One delay cell at each port serves all its loads, where hold
# repair would put cells at every load and overfill the rows by the pins.
# The delay cell drives only the port buffer, which drives the loads: a
# delay cell that drove six entries itself left 35 pins over the slew limit
# at the slow corner (run 019).
set input_buffer_cell BUFx4_ASAP7_75t_R
set input_hold_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
    lappend port_buffers [$bterm getName]
  }
}
buffer_ports -inputs -buffer_cell $input_buffer_cell
set hold_cells 0
foreach name $port_buffers {
  set net [[$block findBTerm $name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 || [[[lindex $loads 0] getInst] getMaster] ne [[ord::get_db] findMaster $input_buffer_cell] } {
    continue
  }
  set load [lindex $loads 0]
  regsub -all {[^A-Za-z0-9_]} $name _ stem
  set delay [odb::dbInst_create $block $input_hold_master input_hold_$stem]
  set delayed [odb::dbNet_create $block input_hold_${stem}_net]
  $load disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delayed
  $load connect $delayed
  lassign [[$load getInst] getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  incr hold_cells
}
utl::report "Delay cells ahead of $hold_cells input buffers"
detailed_placement
estimate_parasitics -placement
repair_design_margin

# REPAIR
# REPAIR_MAX_ITERATIONS bounds each setup repair. At the top one repair
# iteration took about a minute at 4 threads, and the unbounded repair of
# run 017 had not ended after 70 minutes.
set setup_bound {}
if { [info exists ::env(REPAIR_MAX_ITERATIONS)] } {
  set setup_bound [list -max_iterations $::env(REPAIR_MAX_ITERATIONS)]
}
proc stamp { what } {
  utl::report [format "%s %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" [clock format [clock seconds] -format %T] \
    $what [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}
set_placement_padding -global -left 0 -right 0
stamp "before repair"
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -skip_last_gasp {*}$setup_bound
stamp "after setup repair"
# Hold repair may not spend setup slack, or it puts delay cells on shared
# outputs ahead of long paths; setup is repaired once more after it.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 40
stamp "after hold repair"
repair_hold_at_data_pins $::env(HOLD_MARGIN_PS) $::env(SETUP_MARGIN_PS) 3
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -skip_last_gasp {*}$setup_bound
stamp "after second setup repair"
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
# Legalization moves the hold delay cells placed on their registers, and setup
# read 64 ps worse after it than inside repair (top run 038).
speed_hold_pin_cells 0 5
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > reports/8_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -digits 1 > reports/8_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > reports/8_cts_drv.rpt
set metrics [open reports/8_cts.metrics w]
foreach corner $::env(CORNERS) {
  puts $metrics "worst_setup_${corner}_ps [format %.1f [sta::worst_slack -corner $corner -max]]"
  puts $metrics "worst_hold_${corner}_ps [format %.1f [sta::worst_slack -corner $corner -min]]"
}
puts $metrics "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $metrics "cells [llength [$block getInsts]]"
close $metrics
utl::report [format "Clock tree: worst setup %.1f ps, TNS %.1f ps, worst hold %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
save_stage
