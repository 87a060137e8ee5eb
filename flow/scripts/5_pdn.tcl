source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $::env(PREVIOUS_DB)
read_constraints

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(FLOW_SCRIPTS)/pdn_$::env(LEVEL).tcl
pdngen

save_stage
