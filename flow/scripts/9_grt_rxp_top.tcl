# The top's global-route stage is the shared one, with its hold repair run
# on free delay cells. The delay cells at data pins (hold_pin_*) are held
# dont_touch so that setup repair keeps them (run 035). On the slew-limited
# lane views, 949 nets of the top's tree-stage database drive nothing but
# held cells, and hold repair stopped on such a driver with RSZ-3009 at its
# first endpoint, then on two more in its next attempts (run 053). So each
# call of repair_timing -hold frees the held cells for its length and holds
# them again after it.
rename repair_timing stock_repair_timing
proc repair_timing { args } {
  if { [lsearch -exact $args -hold] < 0 } {
    return [uplevel 1 [list stock_repair_timing {*}$args]]
  }
  set freed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst isDoNotTouch] && [string match hold_pin_* [$inst getName]] } {
      $inst setDoNotTouch 0
      lappend freed $inst
    }
  }
  utl::report "Hold repair with [llength $freed] delay cells at data pins freed"
  set failed [catch { uplevel 1 [list stock_repair_timing {*}$args] } message options]
  foreach inst $freed {
    $inst setDoNotTouch 1
  }
  return -options $options $message
}

source $::env(FLOW_SCRIPTS)/9_grt.tcl
