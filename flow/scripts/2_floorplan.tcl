source $::env(FLOW_SCRIPTS)/setup.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog 1_synth.v
link_design $::env(DESIGN_NAME)
read_constraints

# OUTLINE
initialize_floorplan \
  -die_area $::env(DIE_AREA) \
  -core_area $::env(CORE_AREA) \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr { [$core dx] * [$core dy] / 1e6 }]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]
utl::report [format "Floorplan: core %.0f um2, macros %.0f um2, cells %.0f um2, utilization %.1f%%" \
  $core_area $macro_area $cell_area $utilization]

save_stage
