source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $::env(PREVIOUS_DB)
set ::clock_tree_built 1
read_constraints
use_repair_cells
set block [ord::get_db_block]

# GLOBAL ROUTE
# The SRAM clock pins sit among the macros' signal pins on M4, and the router
# found no path to one of them with the clock's layers (M4 and up) alone. The
# nets from their own buffers take the signal layers.
foreach net [$block getNets] {
  if { [string match sram_clknet_* [$net getName]] } {
    $net setSigType SIGNAL
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
# Capacity taken off the crowded lower layers sends long wires up, where the
# detailed router has room.
if { [info exists ::env(ROUTING_LAYER_ADJUSTMENTS)] } {
  foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
pin_access
utl::teeStringBegin
global_route -congestion_iterations 30 -congestion_report_file reports/9_grt_congestion.rpt -allow_congestion -verbose
set router_messages [utl::teeStringEnd]

# CONGESTION AFTER THE FIRST ROUTE
# The incremental router of the repairs stops with GRT-0232 on a route that
# has any overflow. The lane of 13c97cc (run 061) left one edge over at the
# first route (capacity 23, usage 24 on the south pin row at x = 119 um,
# among frag_data's input nets), and the stage stopped there. Such a route
# is made again with every layer adjustment 0.05 lower.
if { [string match "*GRT-0115*" $router_messages] } {
  utl::warn FLW 146 "the first global route left congestion; routing again with every layer adjustment 0.05 lower"
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    [expr { $::env(ROUTING_ADJUSTMENT) - 0.05 }]
  if { [info exists ::env(ROUTING_LAYER_ADJUSTMENTS)] } {
    foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer [expr { max(0.0, $adjustment - 0.05) }]
    }
  }
  utl::teeStringBegin
  global_route -congestion_iterations 30 -congestion_report_file reports/9_grt_congestion_again.rpt -allow_congestion -verbose
  append router_messages [utl::teeStringEnd]
}

# INCREMENTAL ROUTE AFTER REPAIR
# On the top of run 043 the incremental route ended with congestion (GRT-0115)
# after 1,968 hold cells went in beside the parser's bus register at the
# ingress pin edge, and left nets to new hold cells without a route; the slew
# repair then stopped with RSZ-0074. The whole design is then routed again,
# with the first route's congestion iterations and the layer adjustment that
# the router names in GRT-0704 (the whole reroute of run 043 at 0.25 left one
# M4 edge over, in the pin row at the south edge, and named 0.20).
# The slew repair's incremental route of run 043 stopped with GRT-0232
# ("Routing congestion too high") in spite of -allow_congestion; that error
# takes the same way, and any other stops the stage.
proc finish_incremental_route { name } {
  utl::teeStringBegin
  set failed [catch { global_route -end_incremental -allow_congestion -congestion_report_file reports/9_grt_congestion_$name.rpt } error]
  set messages [utl::teeStringEnd]
  if { $failed } {
    if { ![string match "*GRT-0232*" $error] } {
      error $error
    }
    append messages "\n$error"
  } elseif { ![string match "*GRT-0115*" $messages] } {
    return $messages
  }
  set adjustment [expr { $::env(ROUTING_ADJUSTMENT) - 0.05 }]
  if { [regexp {GRT-0704\] Try reduce the layer adjustment from \d+% to (\d+)%} $messages -> advised] } {
    set adjustment [expr { min($adjustment, $advised / 100.0) }]
  }
  utl::warn FLW 142 "the incremental route after the $name repair left congestion; routing the whole design again at a layer adjustment of $adjustment"
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $adjustment
  if { [info exists ::env(ROUTING_LAYER_ADJUSTMENTS)] } {
    foreach {layer value} $::env(ROUTING_LAYER_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer [expr { min($value, $adjustment) }]
    }
  }
  utl::teeStringBegin
  global_route -congestion_iterations 30 -congestion_report_file reports/9_grt_congestion_${name}_whole.rpt -allow_congestion -verbose
  append messages [utl::teeStringEnd]
  return $messages
}

# REPAIR ON ROUTED PARASITICS
# The incremental router must be started before the repairs, or the nets that
# they split keep their old routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_margin
# REPAIR_MAX_ITERATIONS bounds each setup repair, as in the tree stage.
set setup_bound {}
if { [info exists ::env(REPAIR_MAX_ITERATIONS)] } {
  set setup_bound [list -max_iterations $::env(REPAIR_MAX_ITERATIONS)]
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -skip_last_gasp {*}$setup_bound
# Hold repair may not spend setup slack, or it puts delay cells on shared
# outputs ahead of long paths; setup is repaired once more after it.
# On the top of run 042 the hold repair stopped with RSZ-3009 ("no loads
# specified") at an input buffer whose loads were all held hold cells; the
# delay cells at data pins below then take the pins that it leaves. In run
# 053 it stopped so at its first endpoint, on a delay cell of the tree stage
# (hold18606/Y), and left all 2,906 endpoints to the delay cells at data
# pins: 3,070 cells and 3,151 resized, after which the second setup repair
# stopped in the router's pin access (DRT-9419). Each driver that the repair
# stops on now has its net held while the repair runs again, up to
# HOLD_REPAIR_ATTEMPTS times; the nets are freed after it.
set held_nets {}
set attempts [expr { [info exists ::env(HOLD_REPAIR_ATTEMPTS)] ? $::env(HOLD_REPAIR_ATTEMPTS) : 20 }]
for { set attempt 1 } { $attempt <= $attempts } { incr attempt } {
  utl::teeStringBegin
  set failed [catch { repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 40 } message]
  set messages [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  if { ![string match "*RSZ-3009*" $message] } {
    error $message
  }
  if { ![regexp {RSZ-3009\] insert_buffer failed on drvr_pin '([^']+)'} $messages -> pin] } {
    utl::error FLW 145 "hold repair stopped with RSZ-3009 and no driver pin in its message"
  }
  set net [get_nets -of_objects [get_pins $pin]]
  if { [lsearch -exact $held_nets [get_full_name $net]] >= 0 || $attempt == $attempts } {
    utl::warn FLW 141 "hold repair stopped on $pin (RSZ-3009, attempt $attempt); delay cells at data pins take the rest"
    break
  }
  lappend held_nets [get_full_name $net]
  set_dont_touch $net
  utl::report "Hold repair stopped on $pin (RSZ-3009): its net is held and the repair runs again"
}
foreach name $held_nets {
  unset_dont_touch [get_nets $name]
}
repair_hold_at_data_pins $::env(HOLD_MARGIN_PS) $::env(SETUP_MARGIN_PS) 3
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -skip_last_gasp {*}$setup_bound
detailed_placement
append router_messages [finish_incremental_route repair]

# SLEW AFTER REROUTE
# Nets of moved cells are routed again, and long ones on M2 and M3 broke the
# slew limit (run 025: 51 pins up to 609 ps, behind input buffers whose
# entries lie 90 um from the pin).
estimate_parasitics -global_routing
set slew_violations [sta::max_slew_violation_count]
if { $slew_violations > 0 } {
  utl::report "Repairing $slew_violations slew violations after the incremental route"
  global_route -start_incremental
  repair_design_margin
  detailed_placement
  append router_messages [finish_incremental_route slew]
}
check_placement -verbose
global_connect

# REPORTS
# Overflow is the last total of the router's final congestion table. The
# congestion report files hold the markers of the first pass, before the
# router's extra iterations.
estimate_parasitics -global_routing
speed_hold_pin_cells 0 5
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > reports/9_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -digits 1 > reports/9_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > reports/9_grt_drv.rpt
set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $router_messages]
if { [llength $totals] == 0 } {
  utl::error FLW 91 "No congestion table found in the router's messages"
}
set overflow [lindex $totals end]
set metrics [open reports/9_grt.metrics w]
foreach corner $::env(CORNERS) {
  puts $metrics "worst_setup_${corner}_ps [format %.1f [sta::worst_slack -corner $corner -max]]"
  puts $metrics "worst_hold_${corner}_ps [format %.1f [sta::worst_slack -corner $corner -min]]"
}
puts $metrics "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $metrics "overflow $overflow"
close $metrics
utl::report [format "Global route: worst setup %.1f ps, TNS %.1f ps, worst hold %.1f ps, %d overflowing edges" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $overflow]
if { $overflow > 0 } {
  write_db $::env(STAGE).failed.odb
  utl::error FLW 90 "Global route left $overflow overflowing edges (reports/9_grt_congestion*.rpt)"
}
save_stage
