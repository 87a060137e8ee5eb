source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $::env(PREVIOUS_DB)
read_constraints

# SCAN SWAP
set ::level $::env(LEVEL)
set stage_dir [pwd]
cd $::env(PROJECT_DIR)
source $::env(SCAN_DIR)/swap.tcl
cd $stage_dir
global_connect

save_stage
