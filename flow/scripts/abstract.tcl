source $::env(FLOW_SCRIPTS)/setup.tcl
read_db 7_place.odb

# The views come from the SDC without driving cells, because write_timing_model
# would count the clock port's driver into every arc.
set ::model_sdc 1
read_constraints
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(DESIGN_NAME)_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(DESIGN_NAME).lef
}
