source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if { ![info exists ::level] || ![info exists ::scan_report] } {
  utl::error DFT 931 "::level and ::scan_report must be set."
}

# The chain order of placement hops between leaf clusters at nearly every
# step, and each hop to a later leaf was a hold miss in shift (9,773 of
# 10,430 flops in the lane). Once the tree is built, each chain keeps its
# flops and its ends at the ports, but visits them leaf by leaf, and goes on
# to a leaf clocked no later than the one it leaves wherever one is near.
set uphill_tolerance 3.0
set uphill_cost 4.0

# CHAIN TRACE
# The source of an SI pin through buffers: a flop's QN or an input port.
proc ::scan::si_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 16 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver [::scan::driver $net]
    if { $driver eq "" } {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN" } {
      return [list flop [$inst getName]]
    }
    if { ![string match BUF* $master] && ![string match HB* $master] } {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set successor {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set source [::scan::si_source [$inst findITerm SI]]
  if { $source eq "" } {
    utl::error DFT 932 "SI of [$inst getName] comes from neither a scan flop nor a port."
  }
  if { [dict exists $successor $source] } {
    utl::error DFT 933 "[lindex $source 1] feeds two SI pins."
  }
  dict set successor $source $inst
}

# The loads from a chain's last QN to scan_out, one on each net: buffer inputs,
# then the port itself.
proc ::scan::tail_path { net port } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] eq $port } {
      return [list $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [$iterm isInputSignal] && ([string match BUF* $master] || [string match HB* $master]) } {
      set output [$inst findITerm Y]
      if { [$output getNet] ne "NULL" } {
        set rest [::scan::tail_path [$output getNet] $port]
        if { [llength $rest] > 0 } {
          return [list $iterm {*}$rest]
        }
      }
    }
  }
  return {}
}

proc ::scan::load_count { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# The load to move onto the new last flop. Everything behind it must serve
# scan_out alone: placement buffers a chain's end for the logic as well, and
# moving such a buffer hands its other loads to another flop (run 058).
proc ::scan::tail_load { net port } {
  set path [::scan::tail_path $net $port]
  if { [llength $path] == 0 } {
    return ""
  }
  set cut [expr { [llength $path] - 1 }]
  for { set index [expr { [llength $path] - 2 }] } { $index >= 0 } { incr index -1 } {
    set output [[[lindex $path $index] getInst] findITerm Y]
    if { [::scan::load_count [$output getNet]] != 1 } {
      break
    }
    set cut $index
  }
  return [lindex $path $cut]
}

# CLOCK ARRIVALS
# Fast corner, where hold binds, from the tree as built.
proc ::scan::clock_arrival { inst } {
  return [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
}

proc ::scan::centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

proc ::scan::distance_um { a b } {
  global dbu
  return [expr { (abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu) }]
}

proc ::scan::chain_length_um { flops start } {
  set total 0.0
  set position $start
  foreach inst $flops {
    set here [::scan::centre $inst]
    set total [expr { $total + [::scan::distance_um $position $here] }]
    set position $here
  }
  return $total
}

proc ::scan::uphill_hops { flops tolerance } {
  set count 0
  set previous ""
  foreach inst $flops {
    set arrival [::scan::clock_arrival $inst]
    if { $previous ne "" && $arrival > $previous + $tolerance } {
      incr count
    }
    set previous $arrival
  }
  return $count
}

# ORDER
# Greedy over leaf groups: the next group is the nearest one, with a cost
# for each ps that its clock arrives later than the current group's. Inside
# a group, nearest flop first.
proc ::scan::order { flops start tolerance cost_per_ps } {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set pending {}
  dict for {name members} $groups {
    set x 0.0
    set y 0.0
    set arrival 0.0
    foreach inst $members {
      lassign [::scan::centre $inst] ix iy
      set x [expr { $x + $ix }]
      set y [expr { $y + $iy }]
      set arrival [expr { $arrival + [::scan::clock_arrival $inst] }]
    }
    set count [llength $members]
    dict set pending $name [list [list [expr { $x / $count }] [expr { $y / $count }]] [expr { $arrival / $count }] $members]
  }

  set ordered {}
  set position $start
  set current_arrival ""
  while { [dict size $pending] > 0 } {
    set best ""
    set best_cost 1e30
    dict for {name group} $pending {
      lassign $group centre arrival
      set cost [::scan::distance_um $position $centre]
      if { $current_arrival ne "" && $arrival > $current_arrival + $tolerance } {
        set cost [expr { $cost + $cost_per_ps * ($arrival - $current_arrival - $tolerance) }]
      }
      if { $cost < $best_cost } {
        set best_cost $cost
        set best $name
      }
    }
    lassign [dict get $pending $best] centre current_arrival members
    dict unset pending $best

    while { [llength $members] > 0 } {
      set nearest 0
      set nearest_distance 1e30
      set index 0
      foreach inst $members {
        set distance [::scan::distance_um $position [::scan::centre $inst]]
        if { $distance < $nearest_distance } {
          set nearest_distance $distance
          set nearest $index
        }
        incr index
      }
      set inst [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend ordered $inst
      set position [::scan::centre $inst]
    }
  }
  return $ordered
}

# CHAIN END
# The last flop drives scan_out, so it is a port register and must sit on the
# mean clock arrival. The greedy order ended chains on gated entry registers
# 44 to 81 ps late (run 032), below gates that no retap can pass, so the
# chain ends on the flop nearest the port among those on the mean.
set end_tolerance 5.0
set arrivals {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend arrivals [::scan::clock_arrival $inst]
  }
}
set mean_arrival [expr { [tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) }]

proc ::scan::load_centre { load } {
  if { [catch { $load getInst } inst] } {
    set box [$load getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
  }
  return [::scan::centre $inst]
}

proc ::scan::end_flop { flops load mean tolerance } {
  set best ""
  set best_distance 1e30
  set target [::scan::load_centre $load]
  foreach inst $flops {
    if { abs([::scan::clock_arrival $inst] - $mean) > $tolerance } {
      continue
    }
    set distance [::scan::distance_um $target [::scan::centre $inst]]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best $inst
    }
  }
  return $best
}

# RESTITCH
set chains {}
foreach {clock ports} [::scan::chain_plan $::level] {
  foreach chain $ports {
    set scan_in "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"
    set flops {}
    set key [list port $scan_in]
    while { [dict exists $successor $key] } {
      set inst [dict get $successor $key]
      lappend flops $inst
      set key [list flop [$inst getName]]
    }
    if { [llength $flops] == 0 } {
      utl::error DFT 934 "Chain $chain has no flop after $scan_in."
    }
    set head_net [[[lindex $flops 0] findITerm SI] getNet]
    set tail [::scan::tail_load [[[lindex $flops end] findITerm QN] getNet] $scan_out]
    if { $tail eq "" } {
      utl::error DFT 935 "Chain $chain does not reach $scan_out."
    }

    set start [::scan::centre [lindex $flops 0]]
    set before_length [::scan::chain_length_um $flops $start]
    set before_uphill [::scan::uphill_hops $flops $uphill_tolerance]
    set last [::scan::end_flop $flops $tail $mean_arrival $end_tolerance]
    if { $last eq "" } {
      utl::error DFT 937 "Chain $chain has no flop within $end_tolerance ps of the mean clock arrival."
    }
    set ordered [::scan::order [lsearch -all -inline -not -exact $flops $last] $start $uphill_tolerance $uphill_cost]
    lappend ordered $last
    if { [llength $ordered] != [llength $flops] } {
      utl::error DFT 936 "Chain $chain lost flops in reordering."
    }

    set previous [::scan::connect_chain $head_net $ordered]
    $tail disconnect
    $tail connect $previous

    utl::report [format "Scan chain %d: %d flops, %.0f um and %d uphill hops before, %.0f um and %d after" \
      $chain [llength $ordered] $before_length $before_uphill [::scan::chain_length_um $ordered $start] \
      [::scan::uphill_hops $ordered $uphill_tolerance]]
    lappend chains [list $chain $clock [llength $ordered] [expr { [llength $ordered] % 2 }] \
      [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
  }
}

# DANGLING BUFFERS
# Buffers that only fed SI pins of the old order are left without loads.
set removed 0
set again 1
while { $again } {
  set again 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match BUF* $master] && ![string match HB* $master] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output eq "NULL" || [$output getSigType] eq "CLOCK" } {
      continue
    }
    if { [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
}
utl::report "Removed $removed buffers left without loads"

# CHAIN REPORT
set stream [open $::scan_report w]
puts $stream "chain\tclock\tlength\tinverted\tfirst\tlast"
foreach chain $chains {
  puts $stream [join $chain \t]
}
close $stream
