source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $::env(PREVIOUS_DB)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
file delete reports/10_eco_drc.rpt

# ROUTED PARASITICS
# Each corner reads the extracted SPEF itself, or the fast corner's hold
# comes out a few ps off.
proc read_routed_parasitics {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef 10_eco_routed.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner 10_eco_routed.spef
  }
}
define_process_corner -ext_model_index 0 X
read_routed_parasitics
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
utl::report [format "Routed: worst setup %.1f ps, worst hold %.1f ps" $setup_before $hold_before]

# ECO
# Only cells that repair adds or resizes move. Every other cell is locked
# through legalization, and only nets whose pins changed lose their wires.
set changed_nets 0
if { $setup_before < 0 || $hold_before < 0 } {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  use_repair_cells
  remove_fillers
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
  global_route -start_incremental

  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
  repair_timing -hold -hold_margin 2 -max_buffer_percent 5
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp

  set locked {}
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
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
  detailed_route -output_drc reports/10_eco_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  read_routed_parasitics
}

# REPORTS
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
puts $metrics "changed_nets $changed_nets"
puts $metrics "router_markers $markers"
close $metrics
utl::report [format "ECO: setup %.1f to %.1f ps, hold %.1f to %.1f ps, %d nets rerouted, %d router markers" \
  $setup_before [sta::worst_slack -max] $hold_before [sta::worst_slack -min] $changed_nets $markers]
save_stage
