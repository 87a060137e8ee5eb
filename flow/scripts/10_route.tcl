source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $::env(PREVIOUS_DB)
set ::clock_tree_built 1
read_constraints

# DETAILED ROUTE
# The database of the global route stage holds its guides.
if { ![grt::have_routes] } {
  utl::error FLW 100 "$::env(PREVIOUS_DB) holds no global routes"
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# A shorter run (DROUTE_END_ITER) gives a database with markers, for a first
# sign-off run while the full one goes on.
set end_iteration 64
if { [info exists ::env(DROUTE_END_ITER)] } {
  set end_iteration $::env(DROUTE_END_ITER)
}

# VIAS ABOVE THE ROUTING LAYERS
# Held out of the router and put back after it (hold_upper_supply_vias).
set held_vias [hold_upper_supply_vias]
detailed_route -output_drc reports/10_route_drc.rpt -droute_end_iter $end_iteration -drc_report_iter_step 10 -verbose 1

restore_upper_supply_vias $held_vias

# ANTENNAS
# The ASAP7 technology LEF holds no antenna rules, so the check has nothing to
# judge; it still runs so that a rule added later is seen.
check_antennas -report_file reports/10_route_antennas.rpt

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ROUTER MARKERS
set markers 0
if { [file exists reports/10_route_drc.rpt] } {
  set stream [open reports/10_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
utl::report "Detailed route: $markers router markers"
save_stage
