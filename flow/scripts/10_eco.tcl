source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $::env(PREVIOUS_DB)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
file delete reports/10_eco_drc.rpt

# ROUTED PARASITICS
# Extraction drops the detailed router's patches from the database it runs
# on, so the routed database is extracted only in the planning session
# (10_eco_swaps.tcl), and here after the stage's database is written. Each
# corner reads the SPEF itself, or the fast corner's hold comes out a few ps
# off.
proc read_routed_parasitics { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
set setup_margin 5
if { [info exists ::env(ECO_SETUP_MARGIN)] } {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
set swaps [file join [pwd] reports 10_eco_swaps.txt]
set spef [file join [pwd] 10_eco_routed.spef]
file delete $swaps $spef
exec env ECO_SPEF=$spef ECO_SWAPS=$swaps ECO_SETUP_MARGIN=$setup_margin \
  openroad -no_init -exit -threads [thread_count] -log logs/10_eco_swaps.log \
  $::env(FLOW_SCRIPTS)/10_eco_swaps.tcl >@ stdout 2>@ stderr
if { ![file exists $swaps] || ![file exists $spef] } {
  utl::error FLW 114 "the planning session wrote no SPEF or no swap list"
}
read_routed_parasitics $spef
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
utl::report [format "Routed: worst setup %.1f ps, worst hold %.1f ps" $setup_before $hold_before]

# ECO
# First round: threshold swaps only. A swap keeps the cell's outline and pins,
# so the routed wires stand as they are and the stage needs no routing. The
# margin (ECO_SETUP_MARGIN, ps) covers the gap between this extraction and the
# sign-off command's own.
proc master_names {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  return $masters
}
# Every instance whose master changed keeps its outline and pin shapes, and no
# instance was added or removed; else the stage stops.
proc check_swaps_only {block before} {
  set swapped 0
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set names $name 1
    if { ![dict exists $before $name] } {
      utl::error FLW 110 "threshold round added instance $name"
    }
    set old [dict get $before $name]
    set new [$inst getMaster]
    if { $old eq $new } {
      continue
    }
    if { [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] \
      || [pin_shapes $old] ne [pin_shapes $new] } {
      utl::error FLW 111 "$name changed from [$old getName] to [$new getName], whose outline or pins differ"
    }
    incr swapped
  }
  if { [dict size $names] != [dict size $before] } {
    utl::error FLW 112 "threshold round removed instances"
  }
  return $swapped
}
set changed_nets 0
set swapped 0
set masters [master_names $block]
set stream [open $swaps]
set db [ord::get_db]
foreach line [split [string trim [read $stream]] "\n"] {
  if { $line eq "" } {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if { $inst eq "NULL" || $master eq "NULL" } {
    utl::error FLW 115 "swap list names an unknown instance or cell: $line"
  }
  # Hold delay cells are dont_touch, and odb refuses to swap those.
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $held
}
close $stream
set swapped [check_swaps_only $block $masters]
utl::report "Threshold round: $swapped cells swapped, no wire changed"

# Second round, only where the first falls short: buffers and resizing, with
# an incremental route of the nets whose pins changed. It stays off unless the
# first round leaves a miss: its incremental route broke down once on this
# lane (run 016, listed in the run records).
set slew_violations [sta::max_slew_violation_count]
utl::report "Slew: $slew_violations pins over their limit at some corner"
if { [sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0 || $slew_violations > 0 } {
  set masters [master_names $block]
  use_repair_cells
  remove_fillers
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
  if { [info exists ::env(ROUTING_LAYER_ADJUSTMENTS)] } {
    foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  global_route -start_incremental

  # Long routed nets read about 5% more slew at the fast corner than at the
  # slow one, which repair_design judges, so it repairs 12% under the limit.
  # Run 058's lane had 32 pins on four nets at up to 0.329 ns at the fast
  # corner, against 0.32; five buffers took them all under.
  if { $slew_violations > 0 } {
    repair_design -slew_margin 12 -cap_margin 5
  }
  speed_hold_pin_cells 0 2 1
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
  repair_timing -hold -hold_margin 2 -max_buffer_percent 5
  repair_hold_at_data_pins 2 0 3
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp

  # Only cells that repair adds or resizes move. Every other cell is locked
  # through legalization, and only nets whose pins changed lose their wires.
  set locked {}
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $masters $name] && [dict get $masters $name] eq [$inst getMaster] } {
      if { [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend touched $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set changed_nets [dict size $nets]
  global_route -end_incremental
  # The router can stop on a pin without an access point (DRT-1231) on a net
  # that the ECO did not touch; that net then loses its wires too and the
  # route runs again, up to three times.
  set held_vias [hold_upper_supply_vias]
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { detailed_route -output_drc reports/10_eco_drc.rpt -droute_end_iter 64 -verbose 1 } message] } {
      break
    }
    set pin ""
    if { ![regexp {Pin (\S+) does not have access point} $message -> pin] } {
      set stream [open logs/10_eco.log]
      foreach line [split [read $stream] \n] {
        regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
      }
      close $stream
    }
    set iterm [expr { $pin eq "" ? "NULL" : [$block findITerm $pin] }]
    if { $attempt > 3 || $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      restore_upper_supply_vias $held_vias
      utl::error FLW 117 "detailed route of the ECO stopped: $message"
    }
    set net [$iterm getNet]
    utl::warn FLW 118 "pin $pin has no access point: net [$net getName] is routed again"
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed_nets
  }
  restore_upper_supply_vias $held_vias
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# WIRES
# Every signal net with a driver and a load keeps its wires; an ECO that
# drops them (as the global router's incremental mode does to a swapped
# cell's nets) stops the stage here.
proc unrouted_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    if { [$net getWire] eq "NULL" } {
      lappend names [$net getName]
    }
  }
  return $names
}
set unrouted [unrouted_nets $block]
if { [llength $unrouted] > 0 } {
  utl::error FLW 116 "[llength $unrouted] nets have no wires, among them [lrange $unrouted 0 4]"
}

save_stage

# REPORTS
# The stage's database is written; extraction may now change the one in
# memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef 10_eco.spef
read_routed_parasitics 10_eco.spef
set markers 0
if { [file exists reports/10_eco_drc.rpt] } {
  set stream [open reports/10_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
set metrics [open reports/10_eco.metrics w]
puts $metrics "setup_before_ps [format %.1f $setup_before]"
puts $metrics "hold_before_ps [format %.1f $hold_before]"
foreach corner $::env(CORNERS) {
  puts $metrics "worst_setup_${corner}_ps [format %.1f [sta::worst_slack -corner $corner -max]]"
  puts $metrics "worst_hold_${corner}_ps [format %.1f [sta::worst_slack -corner $corner -min]]"
}
puts $metrics "threshold_swaps $swapped"
puts $metrics "changed_nets $changed_nets"
puts $metrics "router_markers $markers"
close $metrics
utl::report [format "ECO: setup %.1f to %.1f ps, hold %.1f to %.1f ps, %d threshold swaps, %d nets rerouted, %d router markers" \
  $setup_before [sta::worst_slack -max] $hold_before [sta::worst_slack -min] $swapped $changed_nets $markers]
