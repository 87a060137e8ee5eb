source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $::env(PREVIOUS_DB)
read_constraints

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { int($::env(MACRO_HALO) * $dbu) }]
set halo_y $halo
if { [info exists ::env(MACRO_HALO_Y)] } {
  set halo_y [expr { int($::env(MACRO_HALO_Y) * $dbu) }]
}

proc snap_up { value step } {
  return [expr { int(ceil(double($value) / $step) * $step) }]
}

proc snap_down { value step } {
  return [expr { int(floor(double($value) / $step) * $step) }]
}

proc place_fixed { inst x y orient } {
  global dbu
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::report [format "Macro %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] $orient]
}

proc instances_of { master_name } {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

source $::env(FLOW_SCRIPTS)/macros_$::env(LEVEL).tcl

# HALOS AND ROWS
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    odb::dbBox_create $inst $halo $halo_y $halo $halo_y
  }
}
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_ROW_HALO_Y) \
  -row_min_width 14

save_stage
