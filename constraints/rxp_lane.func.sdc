# CLOCKS
create_clock -name core_clk -period 943 [get_ports core_clk]
set core_period 943
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The context and bitmap memories have only a typical view, so their delays get twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# MODE
# Functional mode: scan shift off, every clock gate under its own enable.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICALS
# Timing views are written with ::model_sdc set to 1. write_timing_model would count a driving cell into every arc, so the ports get none then.
if {![info exists ::model_sdc] || !$::model_sdc} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Delays outside the block count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# SPINE BUSES, 30% of the period outside
# Every frag_ and ctl_ input is launched by a station register of the top at this lane's end of the spine, and every out_
# and whl_ output is captured by one. Outside the lane that costs the station's clock to output (about 60 ps), one
# repeater and up to 40 um of M4 or M6 to the pin edge (about 50 ps), and up to 50 ps of clock skew between the two
# levels, which is about 17% of the period. 30% (283 ps) keeps margin for the longer stubs of L1 and L2.
# out_ready alone comes from the merge unit's register, up to 300 um away, and needs a repeater chain to fit.
set spine_delay [expr {ceil(0.30 * $core_period)}]
set spine_in [get_ports -filter "direction == input" {frag_* ctl_* out_*}]
set spine_out [get_ports -filter "direction == output" {frag_* ctl_* out_* whl_*}]
set_input_delay {*}$core_outside -max $spine_delay $spine_in
set_input_delay {*}$core_outside -min 0 $spine_in
set_output_delay {*}$core_outside -max $spine_delay $spine_out
set_output_delay {*}$core_outside -min 0 $spine_out

# RESET, 50% of the period outside
# core_rst_n comes from the top's reset synchronizer and its test bypass, and crosses the die to all four lanes.
set reset_delay [expr {ceil(0.50 * $core_period)}]
set_input_delay {*}$core_outside -max $reset_delay [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# SCAN DATA, 50% of the period outside
set scan_delay [expr {ceil(0.50 * $core_period)}]
set_input_delay {*}$core_outside -max $scan_delay [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
