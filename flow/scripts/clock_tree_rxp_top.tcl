# CELLS AND PORTS
set dbu [$block getDbUnitsPerMicron]
set clock_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
set core_port [$block findBTerm core_clk]
set core_net [$core_port getNet]

proc box_centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc clock_buffer { name input x y } {
  global block clock_master
  set buffer [odb::dbInst_create $block $clock_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc output_net { buffer } {
  return [[$buffer findITerm Y] getNet]
}

proc is_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_register { inst } {
  return [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]
}

proc clock_pin_name { iterm } {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc arrival { pin_name } {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc mean_arrival { pin_names } {
  set total 0.0
  foreach name $pin_names {
    set total [expr { $total + [arrival $name] }]
  }
  return [expr { $total / max(1, [llength $pin_names]) }]
}

# FLOORPLAN BY QUERY
# The spine lies between the lanes that face east and the one that faces
# west. The wheel channel lies between the top of the lane column and the
# wheel memories.
set column_east 0
set leg_west 1e12
set column_top 0
set station_heights {}
foreach entry $lane_pins {
  set iterm [lindex $entry 0]
  set box [[$iterm getInst] getBBox]
  lassign [box_centre [$iterm getBBox]] pin_x pin_y
  if { $pin_x > ([$box xMin] + [$box xMax]) / 2 } {
    set column_east [expr { max($column_east, [$box xMax]) }]
    set column_top [expr { max($column_top, [$box yMax]) }]
  } else {
    set leg_west [expr { min($leg_west, [$box xMin]) }]
  }
  lappend station_heights $pin_y
}
if { $leg_west > [[$block getDieArea] xMax] } {
  set leg_west [expr { $column_east + $::env(SPINE_WIDTH) * $dbu }]
}
set spine_x [expr { ($column_east + $leg_west) / 2 }]

set wheel_bottom 1e12
set wheel_west 1e12
foreach entry $sram_pins {
  set box [[[lindex $entry 0] getInst] getBBox]
  set wheel_bottom [expr { min($wheel_bottom, [$box yMin]) }]
  set wheel_west [expr { min($wheel_west, [$box xMin]) }]
}
set channel_y [expr { ($column_top + $wheel_bottom) / 2 }]

# TRUNK
# One BUFx12 at the clock port, then one at the height of each lane pin up
# the spine, one where the spine meets the wheel channel and one for about
# every 70 um of the channel to the west. No hop is longer than 140 um.
lassign [box_centre [$core_port getBBox]] port_x port_y
set points [list [list $port_x [expr { $port_y + 2 * $dbu }]]]
foreach height [lsort -integer -unique $station_heights] {
  lappend points [list $spine_x $height]
}
lappend points [list $spine_x $channel_y]
set span [expr { $spine_x - $wheel_west }]
set west_count [expr { max(1, round($span / (70.0 * $dbu))) }]
for { set index 1 } { $index <= $west_count } { incr index } {
  lappend points [list [expr { $spine_x - $span * ($index - 0.5) / $west_count }] $channel_y]
}

set stations {}
set input $core_net
set previous [lindex $points 0]
foreach point $points {
  lassign $previous from_x from_y
  lassign $point to_x to_y
  set hops [expr { max(1, int(ceil((abs($to_x - $from_x) + abs($to_y - $from_y)) / (140.0 * $dbu)))) }]
  for { set hop 1 } { $hop < $hops } { incr hop } {
    set x [expr { $from_x + ($to_x - $from_x) * $hop / $hops }]
    set y [expr { $from_y + ($to_y - $from_y) * $hop / $hops }]
    set buffer [clock_buffer clock_trunk_[llength $stations] $input $x $y]
    lappend stations [list $buffer $x $y]
    set input [output_net $buffer]
  }
  set buffer [clock_buffer clock_trunk_[llength $stations] $input $to_x $to_y]
  lappend stations [list $buffer $to_x $to_y]
  set input [output_net $buffer]
  set previous $point
}
utl::report "Clock trunk of [llength $stations] stations, spine at x [format %.1f [expr { $spine_x / double($dbu) }]] um"

proc nearest_station { x y } {
  global stations
  set best 0
  set best_distance 1e30
  set index 0
  foreach station $stations {
    lassign $station buffer station_x station_y
    set distance [expr { abs($station_x - $x) + abs($station_y - $y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  return $best
}

# PORT REGISTERS
# Registers within reach of each host and ingress port through logic alone.
proc registers_from { bterm } {
  set found {}
  set seen {}
  set queue [list [$bterm getNet]]
  set inward [expr { [$bterm getIoType] eq "INPUT" }]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { $inward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      if { [is_register $inst] } {
        lappend found $inst
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if { $next eq "NULL" || [$next getSigType] ne "SIGNAL" } {
          continue
        }
        if { $inward ? [$other isOutputSignal] : [$other isInputSignal] } {
          lappend queue $next
        }
      }
    }
  }
  return $found
}

set port_groups {ingress ing_* axi axi_* completion cpl_*}
set port_sink_group {}
set port_registers {}
foreach {group pattern} $port_groups {
  foreach bterm [$block getBTerms] {
    if { ![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL" } {
      continue
    }
    foreach inst [registers_from $bterm] {
      if { [is_gate $inst] } {
        continue
      }
      set clock_iterm [$inst findITerm CLK]
      if { $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" } {
        continue
      }
      dict set port_registers [clock_pin_name $clock_iterm] $group
      # A register behind a clock gate joins its group through the gate.
      set driver "NULL"
      foreach iterm [[$clock_iterm getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver ne "NULL" && [is_gate $driver] } {
        set sink [$driver findITerm CLK]
      } else {
        set sink $clock_iterm
      }
      if { [$sink getNet] eq $core_net && ![dict exists $port_sink_group [clock_pin_name $sink]] } {
        dict set port_sink_group [clock_pin_name $sink] $group
      }
    }
  }
}
utl::report "Port registers on core_clk: [dict size $port_registers]"

# TAPS
# Every sink on the clock port goes to its nearest station, on one of four
# taps there: plain registers, gates with a tree below them, gates that
# drive their registers directly, or the port registers of one interface
# (through their gates). Each tap is a BUFx12 at the centre of its sinks.
proc gated_fanout { inst } {
  set gated [[$inst findITerm GCLK] getNet]
  if { $gated eq "NULL" } {
    return 0
  }
  return [expr { [llength [$gated getITerms]] - 1 }]
}

set tap_sinks {}
foreach iterm [$core_net getITerms] {
  if { ![$iterm isInputSignal] || [string match clock_trunk_* [[$iterm getInst] getName]] } {
    continue
  }
  set name [clock_pin_name $iterm]
  lassign [[$iterm getInst] getLocation] x y
  if { [dict exists $port_sink_group $name] } {
    set kind [dict get $port_sink_group $name]
    if { ![is_gate [$iterm getInst]] } {
      set kind ${kind}_registers
    }
  } elseif { [is_gate [$iterm getInst]] } {
    set kind [expr { [gated_fanout [$iterm getInst]] > 2 * $::env(CTS_CLUSTER_SIZE) ? "gates" : "leaf_gates" }]
  } else {
    set kind registers
  }
  dict lappend tap_sinks [list $kind [nearest_station $x $y]] $iterm
}

# A port group goes whole to the station nearest its centre, its gates on
# one tap and its plain registers on another.
foreach group [concat {*}[lmap {group pattern} $port_groups { list $group ${group}_registers }]] {
  set members {}
  foreach key [dict keys $tap_sinks] {
    if { [lindex $key 0] eq $group } {
      lappend members {*}[dict get $tap_sinks $key]
      dict unset tap_sinks $key
    }
  }
  if { [llength $members] == 0 } {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $members]
  dict set tap_sinks [list $group [nearest_station [expr { $sum_x / $count }] [expr { $sum_y / $count }]]] $members
}

set taps {}
set cts_nets {}
foreach key [lsort [dict keys $tap_sinks]] {
  lassign $key kind station
  set members [dict get $tap_sinks $key]
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $members]
  set station_net [output_net [lindex $stations $station 0]]
  set buffer [clock_buffer clock_tap_${kind}_$station $station_net [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect [output_net $buffer]
  }
  lappend taps [list $buffer $kind $station $members]
  lappend cts_nets [[output_net $buffer] getName]
  utl::report [format "Tap %-24s %5d sinks at %6.1f %6.1f um" [$buffer getName] $count \
    [expr { $sum_x / $count / double($dbu) }] [expr { $sum_y / $count / double($dbu) }]]
}

# APB TAPS
# The APB domain keeps its own root at apb_clk, with one tap for its
# registers and one for its gates.
set apb_net [[$block findBTerm apb_clk] getNet]
set apb_sinks {}
foreach iterm [$apb_net getITerms] {
  if { [$iterm isInputSignal] } {
    dict lappend apb_sinks [expr { [is_gate [$iterm getInst]] ? "apb_gates" : "apb_registers" }] $iterm
  }
}
dict for {kind members} $apb_sinks {
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $members]
  set buffer [clock_buffer clock_tap_$kind $apb_net [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect [output_net $buffer]
  }
  lappend taps [list $buffer $kind apb $members]
  lappend cts_nets [[output_net $buffer] getName]
}

# GATED NETS
# A gated net gets a tree only if it is listed, on either clock. Each gate
# is recorded with the tap that now drives it.
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set gates {}
foreach inst [$block getInsts] {
  if { ![is_gate $inst] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if { $gated eq "NULL" } {
    continue
  }
  set members {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } {
      lappend members [clock_pin_name $iterm]
    }
  }
  lappend cts_nets [$gated getName]
  lappend gates [list $inst [[net_driver [[$inst findITerm CLK] getNet]] getName] $members]
}

# LOCAL TREES
# The tree builder clones a driver whose sinks lie far apart and hangs the
# clone on the driver's input, above any delay cells put in later. A clone of
# the completion port registers' tap left record_done and record_expired
# 430 ps early, so taps and gates are held FIRM, which it never clones.
set held [concat [lmap tap $taps { lindex $tap 0 }] [lmap gate $gates { lindex $gate 0 }]]
foreach inst $held {
  $inst setPlacementStatus FIRM
}
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) end] \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -clk_nets [join $cts_nets " "]
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Every sink must still hang below its own tap or gate, or the balance
# below would measure registers that its delay cells never reach.
proc clock_path_holds { pin_name owner } {
  global block
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return 0
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return 0
    }
    if { $driver eq $owner } {
      return 1
    }
    set iterm [$driver findITerm A]
    if { $iterm eq "NULL" } {
      set iterm [$driver findITerm CLK]
    }
    if { $iterm eq "NULL" } {
      return 0
    }
  }
  return 0
}

set strays {}
foreach tap $taps {
  lassign $tap buffer kind station members
  foreach iterm $members {
    if { ![clock_path_holds [clock_pin_name $iterm] $buffer] } {
      lappend strays "[clock_pin_name $iterm] off [$buffer getName]"
    }
  }
}
foreach gate $gates {
  lassign $gate inst tap members
  foreach name $members {
    if { ![clock_path_holds $name $inst] } {
      lappend strays "$name off [$inst getName]"
    }
  }
}
if { [llength $strays] > 0 } {
  utl::error FLW 88 "[llength $strays] clock sinks left their taps or gates in the local trees:\n[join [lrange $strays 0 19] \n]"
}

# LANE AND SRAM FEEDS
# Each lane pin and each SRAM clock pin gets a BUFx12 beside it, outside
# the macro. An SRAM's buffer is fed from the station nearest it. Delay
# cells go in ahead of these buffers below.
proc feed_location { iterm } {
  global dbu
  set macro_box [[$iterm getInst] getBBox]
  lassign [box_centre [$iterm getBBox]] x y
  if { $x < ([$macro_box xMin] + [$macro_box xMax]) / 2 } {
    return [list [expr { [$macro_box xMin] - 4 * $dbu }] $y]
  }
  return [list [expr { [$macro_box xMax] + 4 * $dbu }] $y]
}

proc feed_buffer { iterm name input } {
  lassign [feed_location $iterm] x y
  set buffer [clock_buffer ${name}_clkbuf $input $x $y]
  $iterm connect [output_net $buffer]
}

proc lane_tree_delay { master } {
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
  utl::error FLW 86 "No clock tree delay for [$master getName] in its slow view"
}

# A lane needs its pin nearly 400 ps ahead of the registers, so its chain
# starts at the clock port and carries no other load, with a BUFx12 at
# least every 140 um. Fed from the trunk, lane 2 came about 70 ps later and
# its pin then set the insertion of the whole top.
proc lane_chain { iterm name } {
  global core_net core_port dbu
  lassign [box_centre [$core_port getBBox]] from_x from_y
  lassign [feed_location $iterm] to_x to_y
  set across [expr { abs($to_x - $from_x) }]
  set length [expr { $across + abs($to_y - $from_y) }]
  set hops [expr { max(1, int(ceil($length / (140.0 * $dbu)))) }]
  set net $core_net
  for { set hop 0 } { $hop < $hops } { incr hop } {
    set distance [expr { $hop * $length / $hops }]
    if { $distance <= $across } {
      set x [expr { $from_x + ($to_x > $from_x ? 1 : -1) * $distance }]
      set y [expr { $from_y + 2 * $dbu }]
    } else {
      set x $to_x
      set y [expr { $from_y + ($to_y > $from_y ? 1 : -1) * ($distance - $across) }]
    }
    set net [output_net [clock_buffer ${name}_repeater_$hop $net $x $y]]
  }
  feed_buffer $iterm $name $net
  return $hops
}

# A feed is {pin, name, target, repeaters, delay cells, lane insertion}.
set sram_lead 40.0
set feeds {}
set index 0
foreach entry $lane_pins {
  set iterm [lindex $entry 0]
  set hops [lane_chain $iterm lane_$index]
  lappend feeds [list $iterm lane_$index 0.0 $hops 0 [lane_tree_delay [[$iterm getInst] getMaster]]]
  incr index
}
set index 0
foreach entry $sram_pins {
  set iterm [lindex $entry 0]
  lassign [feed_location $iterm] x y
  feed_buffer $iterm sram_$index [output_net [lindex $stations [nearest_station $x $y] 0]]
  lappend feeds [list $iterm sram_$index 0.0 0 0 0.0]
  incr index
}

# LEAF SLEW
# A buffer whose registers lie far apart gets a twin on the same input, and
# each takes the half of the registers on its side, until no register sees
# more than 45 ps of slew. Both halves stay at the same depth, and the
# balance below measures them.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set slew_limit 45.0
for { set pass 0 } { $pass < 4 } { incr pass } {
  estimate_parasitics -placement
  set split 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver "NULL"
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [$iterm isInputSignal] } {
        lappend loads $iterm
        if { [is_register [$iterm getInst]] } {
          set slew [get_property [get_pins [clock_pin_name $iterm]] slew_max_rise]
          if { $slew ne "" && $slew > $worst } {
            set worst $slew
          }
        }
      }
    }
    if { $driver eq "NULL" || $worst <= $slew_limit || [llength $loads] < 2 || [$driver getMaster] ne $clock_master } {
      continue
    }
    set axis 0
    set xs [lsort -integer [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]]
    set ys [lsort -integer [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]]
    if { [lindex $ys end] - [lindex $ys 0] > [lindex $xs end] - [lindex $xs 0] } {
      set axis 1
    }
    set sorted [lsort -integer -index 1 [lmap iterm $loads { list $iterm [lindex [[$iterm getInst] getLocation] $axis] }]]
    set half [expr { [llength $sorted] / 2 }]
    set near [lmap entry [lrange $sorted 0 [expr { $half - 1 }]] { lindex $entry 0 }]
    set far [lmap entry [lrange $sorted $half end] { lindex $entry 0 }]
    set twin [clock_buffer [$driver getName]_half_$pass [[$driver findITerm A] getNet] 0 0]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect [output_net $twin]
    }
    foreach {group inst} [list $near $driver $far $twin] {
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $inst setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
      $inst setPlacementStatus PLACED
    }
    incr split
  }
  utl::report "Leaf slew pass $pass: $split buffers split"
  if { $split == 0 } {
    break
  }
}

# GATE DRIVE
# A clock gate drives the root of its own tree, which the tree builder puts
# at the centre of the gate's registers, however far from the gate. Lane 1's
# control gate (ICGx1) then drove 336 ps of slew into its root at global
# route in run 043, against 320 ps. A gate whose worst load sees more than
# GATE_SLEW_PS at the slow corner (placement estimate) takes the next larger
# ICG, up to ICGx4, until it meets it.
set gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}
proc gate_load_slew { inst } {
  set worst 0.0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set slew [get_property [get_pins [clock_pin_name $iterm]] slew_max_rise]
      if { $slew ne "" && $slew > $worst } {
        set worst $slew
      }
    }
  }
  return $worst
}
if { [info exists ::env(GATE_SLEW_PS)] } {
  estimate_parasitics -placement
  set resized {}
  foreach gate $gates {
    set inst [lindex $gate 0]
    set before [gate_load_slew $inst]
    if { $before <= $::env(GATE_SLEW_PS) } {
      continue
    }
    set size [lsearch $gate_sizes [[$inst getMaster] getName]]
    while { $size >= 0 && $size < [llength $gate_sizes] - 1 && [gate_load_slew $inst] > $::env(GATE_SLEW_PS) } {
      incr size
      $inst swapMaster [[ord::get_db] findMaster [lindex $gate_sizes $size]]
      estimate_parasitics -placement
    }
    lappend resized [format "%s %s %.0f to %.0f ps" [$inst getName] [[$inst getMaster] getName] $before [gate_load_slew $inst]]
  }
  utl::report "Clock gates sized up for slew: [llength $resized]"
  foreach line $resized {
    utl::report "  $line"
  }
}

# PORT LEAVES
# The balance sets a group's mean on its target, but the leaves of a port
# group spread around that mean: in run 043 the parser's ingress bus
# register was clocked 61 ps after the core mean at the slow corner and
# 49 ps at the fast one (sign-off allows 47 ps), and every ingress bit then
# needed about 50 ps of hold delay in the pin row. With PORT_LEAF_SKEW_PS,
# a port group is measured by its latest leaf, less half that skew, and each
# round first gives every leaf of the group that arrives more than that skew
# before the latest BUFx12 delay cells ahead of its buffer, or ahead of its
# clock gate where the gate drives the leaf's registers itself. A leaf on
# the tap itself stays as it is.
proc group_leaves { pins } {
  global block
  set leaves {}
  foreach name $pins {
    regexp {^(.*)/([^/]+)$} $name -> inst_name term_name
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm $term_name] getNet]
    if { $net ne "NULL" } {
      dict lappend leaves $net $name
    }
  }
  return $leaves
}

proc leaf_means { pins } {
  return [dict map {net names} [group_leaves $pins] { mean_arrival $names }]
}

proc is_port_group { name } {
  return [regexp {^clock_tap_(ingress|axi|completion)(_registers)?_[0-9]+$} $name]
}

proc group_level { name pins } {
  if { ![info exists ::env(PORT_LEAF_SKEW_PS)] || ![is_port_group $name] } {
    return [mean_arrival $pins]
  }
  set means [dict values [leaf_means $pins]]
  if { [llength $means] == 0 } {
    return [mean_arrival $pins]
  }
  return [expr { [tcl::mathfunc::max {*}$means] - $::env(PORT_LEAF_SKEW_PS) / 2.0 }]
}

set ::port_leaf_cells 0
proc compress_port_leaves { name pins } {
  set means [leaf_means $pins]
  if { [dict size $means] == 0 } {
    return 0
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  set added 0
  dict for {net mean} $means {
    set cells [expr { int(floor(($latest - $mean - $::env(PORT_LEAF_SKEW_PS) / 2.0) / 28.0 + 0.3)) }]
    if { $mean >= $latest - $::env(PORT_LEAF_SKEW_PS) || $cells <= 0 } {
      continue
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" || [string match clock_tap_* [$driver getName]] } {
      continue
    }
    # Only a driver of registers alone serves, or its delay cells would
    # move the rest of the tree below it too (the first version put three
    # ahead of an inner buffer of a merge entry's tree, which moved that
    # whole entry 60 ps late).
    set alone 1
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] } {
        set alone 0
      }
    }
    if { !$alone } {
      continue
    }
    set input [$driver findITerm A]
    if { $input eq "NULL" && [is_gate $driver] } {
      set input [$driver findITerm CLK]
    }
    if { $input eq "NULL" } {
      continue
    }
    set net [$input getNet]
    lassign [$driver getLocation] x y
    $input disconnect
    for { set step 0 } { $step < $cells } { incr step } {
      set net [output_net [clock_buffer port_leaf_${::port_leaf_cells} $net $x $y]]
      incr ::port_leaf_cells
    }
    $input connect $net
    incr added $cells
  }
  utl::report [format "Port leaves of %s: %d leaves from %.1f to %.1f ps, %d delay cells" $name [dict size $means] \
    $earliest $latest $added]
  return $added
}

# Each port group may sit off the core mean by its own offset
# (PORT_GROUP_OFFSETS_PS, group and ps pairs). The ingress registers sit
# early, because each ingress input is launched at the mean and its hold at
# the fast corner costs delay cells in the crowded pin row, while its setup
# runs from the port alone.
proc group_offset { name parent } {
  if { ![info exists ::env(PORT_GROUP_OFFSETS_PS)] } {
    return 0.0
  }
  foreach {group offset} $::env(PORT_GROUP_OFFSETS_PS) {
    foreach tap [list $name $parent] {
      if { [regexp "^clock_tap_${group}(_registers)?_\[0-9\]+\$" $tap] } {
        return $offset
      }
    }
  }
  return 0.0
}


# BALANCE GROUPS
# A group is {domain, pin that delay cells go ahead of, name, registers,
# tap of gates}. A tap of plain registers is one group, and so is each gate
# with the registers behind it. A tap of port gates is judged by the port
# registers behind them alone.
set gate_members {}
foreach gate $gates {
  lassign $gate inst tap members
  dict set gate_members [$inst getName] $members
}
set groups {}
foreach tap $taps {
  lassign $tap buffer kind station members
  if { [string match *gates $kind] } {
    continue
  }
  set domain [expr { [string match apb_* $kind] ? "apb" : "core" }]
  set pins {}
  foreach iterm $members {
    if { ![is_gate [$iterm getInst]] } {
      lappend pins [clock_pin_name $iterm]
    } elseif { [dict exists $gate_members [[$iterm getInst] getName]] } {
      foreach name [dict get $gate_members [[$iterm getInst] getName]] {
        if { [dict exists $port_registers $name] } {
          lappend pins $name
        }
      }
    }
  }
  lappend groups [list $domain [$buffer findITerm A] [$buffer getName] $pins ""]
}
foreach gate $gates {
  lassign $gate inst tap members
  if { ![regexp {^clock_tap_((leaf_)?gates_[0-9]+|apb_gates)$} $tap] || [llength $members] == 0 } {
    continue
  }
  set domain [expr { $tap eq "clock_tap_apb_gates" ? "apb" : "core" }]
  lappend groups [list $domain [$inst findITerm CLK] [$inst getName] $members $tap]
}

# The tree stage's own code reuses the name groups, so the trim after it
# reads them under a name of their own.
set port_balance_groups $groups

set core_registers {}
foreach tap $taps {
  lassign $tap buffer kind station members
  if { [string match apb_* $kind] } {
    continue
  }
  foreach iterm $members {
    if { ![is_gate [$iterm getInst]] } {
      lappend core_registers [clock_pin_name $iterm]
    }
  }
}
foreach gate $gates {
  lassign $gate inst tap members
  if { $tap ne "clock_tap_apb_gates" } {
    lappend core_registers {*}$members
  }
}

proc insert_delays { iterms count name } {
  set net [[lindex $iterms 0] getNet]
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  foreach iterm $iterms {
    $iterm disconnect
  }
  for { set step 0 } { $step < $count } { incr step } {
    set net [output_net [clock_buffer ${name}_$step $net $x $y]]
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
}

proc station_delay { station_share tap_name } {
  if { [regexp {_([0-9]+)$} $tap_name -> station] && [dict exists $station_share $station] } {
    return [dict get $station_share $station]
  }
  return 0.0
}

# BALANCE
# The latest group sets the insertion. The others get BUFx12 delay cells,
# about 28 ps each in a chain at the slow corner, counted low so that none
# overshoots. The gates of one tap first share the delay that all of them
# need, ahead of the tap. Lanes aim at the insertion less their own tree,
# and SRAMs 40 ps ahead of it.
set delay_step 28.0
set delays {}

proc add_delays { iterm count name } {
  global delays
  if { $count <= 0 } {
    return 0
  }
  set done [expr { [dict exists $delays $name] ? [dict get $delays $name] : 0 }]
  insert_delays $iterm $count clock_delay_[regsub -all {[^A-Za-z0-9_]} $name _]_$done
  dict set delays $name [expr { $done + $count }]
  return $count
}

for { set round 0 } { $round < 4 } { incr round } {
  estimate_parasitics -placement
  if { $round > 0 && [info exists ::env(PORT_LEAF_SKEW_PS)] } {
    foreach group $groups {
      lassign $group domain iterm name pins parent
      if { [is_port_group $name] } {
        compress_port_leaves $name $pins
      }
    }
    estimate_parasitics -placement
  }
  set means {}
  set latest {core 0.0 apb 0.0}
  foreach group $groups {
    lassign $group domain iterm name pins parent
    set mean [group_level $name $pins]
    dict set means $name $mean
    dict set latest $domain [expr { max([dict get $latest $domain], $mean) }]
  }
  set feed_arrivals {}
  foreach feed $feeds {
    lassign $feed iterm name target repeaters count insertion
    set pin_arrival [arrival [clock_pin_name $iterm]]
    dict set feed_arrivals $name $pin_arrival
    set lead [expr { $insertion > 0 ? $insertion : $sram_lead }]
    dict set latest core [expr { max([dict get $latest core], $pin_arrival + $lead) }]
  }
  if { $round == 0 } {
    set insertion_target $latest
  }
  utl::report [format "Balance round %d: core mean %.1f ps, target %.1f ps, apb target %.1f ps" $round \
    [mean_arrival $core_registers] [dict get $insertion_target core] [dict get $insertion_target apb]]
  set slack_factor [expr { $round == 0 ? 0.3 : 0.5 }]

  set shared {}
  foreach group $groups {
    lassign $group domain iterm name pins parent
    if { $parent ne "" } {
      set short [expr { [dict get $insertion_target $domain] + [group_offset $name $parent] - [dict get $means $name] }]
      if { ![dict exists $shared $parent] || $short < [dict get $shared $parent] } {
        dict set shared $parent $short
      }
    }
  }
  foreach group $groups {
    lassign $group domain iterm name pins parent
    if { $parent eq "" && [string match clock_tap_* $name] } {
      dict set shared $name [expr { [dict get $insertion_target $domain] + [group_offset $name $parent] - [dict get $means $name] }]
    }
  }

  # In the first round the taps of one station also share what all of them
  # need. Later rounds leave the station chains alone, because each tap then
  # has a chain of its own behind them.
  set added 0
  set station_share {}
  foreach tap [expr { $round == 0 ? $taps : {} }] {
    lassign $tap buffer kind station members
    set name [$buffer getName]
    if { $station eq "apb" || ![dict exists $shared $name] } {
      continue
    }
    if { ![dict exists $station_share $station] || [dict get $shared $name] < [lindex [dict get $station_share $station] 0] } {
      dict set station_share $station [list [dict get $shared $name] {}]
    }
  }
  foreach tap $taps {
    lassign $tap buffer kind station members
    if { [dict exists $station_share $station] } {
      dict set station_share $station [list [lindex [dict get $station_share $station] 0] \
        [concat [lindex [dict get $station_share $station] 1] [list [$buffer findITerm A]]]]
    }
  }
  dict for {station entry} $station_share {
    lassign $entry short iterms
    set count [expr { int(floor($short / $delay_step)) }]
    if { $count > 0 } {
      set done [expr { [dict exists $delays station_$station] ? [dict get $delays station_$station] : 0 }]
      insert_delays $iterms $count clock_delay_station_${station}_$done
      dict set delays station_$station [expr { $done + $count }]
      incr added $count
    }
    dict set station_share $station [expr { max(0, $count) * $delay_step }]
  }
  foreach tap $taps {
    lassign $tap buffer kind station members
    set name [$buffer getName]
    if { [dict exists $shared $name] && [dict exists $station_share $station] } {
      dict set shared $name [expr { [dict get $shared $name] - [dict get $station_share $station] }]
    }
  }

  dict for {parent short} $shared {
    if { ![string match *gates* $parent] } {
      continue
    }
    set count [expr { int(floor($short / $delay_step)) }]
    incr added [add_delays [[$block findInst $parent] findITerm A] $count $parent]
    dict set shared $parent [expr { max(0, $count) * $delay_step }]
  }
  foreach group $groups {
    lassign $group domain iterm name pins parent
    set short [expr { [dict get $insertion_target $domain] + [group_offset $name $parent] - [dict get $means $name] }]
    if { $parent ne "" } {
      set short [expr { $short - [dict get $shared $parent] - [station_delay $station_share $parent] }]
    } else {
      set short [expr { $short - [station_delay $station_share $name] }]
    }
    incr added [add_delays $iterm [expr { int(floor($short / $delay_step + $slack_factor)) }] $name]
  }

  set updated {}
  foreach feed $feeds {
    lassign $feed iterm name target repeaters count insertion
    set target [expr { [dict get $insertion_target core] - ($insertion > 0 ? $insertion : $sram_lead) }]
    set short [expr { $target - [dict get $feed_arrivals $name] }]
    set more [expr { int(floor($short / $delay_step + $slack_factor)) }]
    utl::report [format "  %s at %.1f ps, target %.1f ps, %d delay cells more" $name [dict get $feed_arrivals $name] $target $more]
    if { $more > 0 } {
      insert_delays [[$block findInst ${name}_clkbuf] findITerm A] $more ${name}_delay_$count
      incr count $more
      incr added $more
    }
    lappend updated [list $iterm $name $target $repeaters $count $insertion]
  }
  set feeds $updated
  utl::report "Balance round $round: $added delay cells"
  if { $added == 0 } {
    break
  }
}
detailed_placement
estimate_parasitics -placement

# CLOCK GROUP REPORT
set stream [open reports/8_cts_clock_groups.rpt w]
set core_mean [mean_arrival $core_registers]
puts $stream [format "core_clk registers %d, mean %.1f ps, target %.1f ps" [llength $core_registers] $core_mean \
  [dict get $insertion_target core]]
foreach group $groups {
  lassign $group domain iterm name pins parent
  set cells [expr { [dict exists $delays $name] ? [dict get $delays $name] : 0 }]
  puts $stream [format "%-4s %-60s %5d registers %7.1f ps, %2d delay cells" $domain $name [llength $pins] \
    [mean_arrival $pins] $cells]
}
dict for {name count} $delays {
  if { [string match station_* $name] || [string match clock_tap_*gates* $name] } {
    puts $stream [format "shared %-56s %2d delay cells" $name $count]
  }
}
foreach feed $feeds {
  lassign $feed iterm name target repeaters count insertion
  puts $stream [format "feed %-12s %-40s %7.1f ps, target %7.1f ps, %2d delay cells" $name [clock_pin_name $iterm] \
    [arrival [clock_pin_name $iterm]] $target $count]
}
close $stream
set total 0
dict for {name count} $delays {
  incr total $count
}
foreach feed $feeds {
  incr total [lindex $feed 4]
}
utl::report "Clock tree by query: [llength $stations] trunk stations, [llength $taps] taps, $total delay cells"

# PORT REGISTER TRIM
# The tree stage splits leaves for slew after the balance, and calls this
# then: the port leaves close up once more, and the port registers' worst
# distance from the core mean is reported at each corner, midway between the
# early and the late arrival.
proc corner_arrivals { pin_name } {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> corner] } {
        dict lappend found $corner [expr { [$path arrival] * 1e12 }]
      }
    }
    $paths finish
  }
  return [dict map {corner times} $found { expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 } }]
}

proc report_port_spread { what } {
  global core_registers port_registers
  report_checks -path_delay min_max -group_path_count 1 > /dev/null
  set sums {}
  foreach name $core_registers {
    dict for {corner time} [corner_arrivals $name] {
      dict lappend sums $corner $time
    }
  }
  set means [dict map {corner times} $sums { expr { [tcl::mathop::+ {*}$times] / [llength $times] } }]
  if { [dict size $means] == 0 } {
    utl::error FLW 89 "$what: no clock arrival found at the core registers"
  }
  foreach corner [lsort [dict keys $means]] {
    set worst {}
    dict for {name group} $port_registers {
      set arrivals [corner_arrivals $name]
      if { [dict exists $arrivals $corner] } {
        set offset [expr { [dict get $arrivals $corner] - [dict get $means $corner] }]
        foreach key [list ${group}_early ${group}_late] test {{$offset < [dict get $worst $key]} {$offset > [dict get $worst $key]}} {
          if { ![dict exists $worst $key] || [expr $test] } {
            dict set worst $key $offset
          }
        }
      }
    }
    utl::report [format "%s, %s corner: core mean %.1f ps; port registers %s" $what $corner [dict get $means $corner] \
      [join [lmap group {ingress axi completion} { format "%s %+.1f to %+.1f ps" $group \
        [dict get $worst ${group}_early] [dict get $worst ${group}_late] }] ", "]]
  }
}

proc trim_port_registers {} {
  global port_balance_groups
  if { [info exists ::env(PORT_LEAF_SKEW_PS)] } {
    report_port_spread "After the leaf split"
    foreach group $port_balance_groups {
      lassign $group domain iterm name pins parent
      if { [is_port_group $name] } {
        compress_port_leaves $name $pins
      }
    }
    estimate_parasitics -placement
  }
  report_port_spread "Port register offsets"
}
