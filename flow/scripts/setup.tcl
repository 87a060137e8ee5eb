# LIBRARIES
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# Fails the stage on any SDC warning, because a constraint that matches
# nothing must never pass silently.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $messages]
  if { [llength $warnings] > 0 } {
    utl::error FLW 1 "SDC warnings in $::env(SDC_FILE):\n[join $warnings \n]"
  }
  source $::env(SET_RC_TCL)
  # The platform gives M8 and M9 no resistance, which stops the grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc save_stage {} {
  write_db $::env(STAGE).odb
}
