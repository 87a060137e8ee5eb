source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $::env(ABSTRACT_SOURCE).odb

# The views come from the SDC without driving cells, because write_timing_model
# would count the clock port's driver into every arc.
set ::model_sdc 1
if { $::env(ABSTRACT_SOURCE) ne "7_place" } {
  set ::clock_tree_built 1
}
read_constraints
if { $::env(ABSTRACT_SOURCE) in {7_place 8_cts 9_grt} } {
  estimate_parasitics -placement
} else {
  read_spef $::env(ABSTRACT_SOURCE).spef
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set lib $::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $lib

# EARLY OUTPUT ARCS
# write_timing_model gives every clock-to-output arc the latest arrival at its
# port. The fast view carries the top's hold checks, so there each arc is moved
# to the earliest arrival. On the lane of run 019, out_data[467] read 473 ps in
# the fast view and 254 ps in the routed netlist, and the top missed the hold
# violations at its output stations that flat timing found.
proc shift_values {block kind shift} {
  set at [string first "$kind\(" $block]
  set open [expr { [string first "values(\"" $block $at] + 8 }]
  set close [expr { [string first "\")" $block $open] - 1 }]
  set values {}
  foreach value [split [string range $block $open $close] ,] {
    lappend values [format %.5f [expr { [string trim $value] + $shift }]]
  }
  return [string replace $block $open $close [join $values ", "]]
}

if { $corner eq "fast" } {
  # The model is built without derates, so the arrivals are taken without them.
  unset_timing_derate
  set arrivals [dict create]
  foreach rf {rise fall} {
    foreach kind {min max} {
      foreach path [find_timing_paths -path_delay $kind -${rf}_to [all_outputs] -group_path_count 100000] {
        set port [get_full_name [get_property $path endpoint]]
        set point [lindex [get_property $path points] end]
        dict set arrivals $port $kind$rf [get_property $point arrival]
      }
    }
  }

  set stream [open $lib]
  set text [read $stream]
  close $stream
  set starts [regexp -all -indices -inline {\n    pin\("([^"]+)"\)} $text]
  lappend starts [list [string length $text] 0] {}
  set pieces [list [string range $text 0 [expr { [lindex $starts 0 0] - 1 }]]]
  set shifted 0
  foreach {match name} [lrange $starts 0 end-2] {next -} [lrange $starts 2 end] {
    set block [string range $text [lindex $match 0] [expr { [lindex $next 0] - 1 }]]
    set port [string range $text {*}$name]
    if { [string match "*timing_type : rising_edge;*" $block] } {
      foreach rf {rise fall} {
        if { ![dict exists $arrivals $port min$rf] || ![dict exists $arrivals $port max$rf] } {
          utl::error FLW 124 "no $rf path to $port for its clock-to-output arc in $lib"
        }
        set shift [expr { [dict get $arrivals $port min$rf] - [dict get $arrivals $port max$rf] }]
        set block [shift_values $block cell_$rf $shift]
      }
      incr shifted
    }
    lappend pieces $block
  }
  if { $shifted == 0 } {
    utl::error FLW 124 "no clock-to-output arcs in $lib"
  }
  set stream [open $lib w]
  puts -nonewline $stream [join $pieces ""]
  close $stream
  utl::report "$lib: $shifted clock-to-output arcs moved to the earliest arrival"
}

# INPUT SLEW LIMITS
# write_timing_model gives the input pins no slew limit, and their setup and
# hold constraints are scalars, so the top neither repaired nor judged the
# slew that it brings to a lane pin. On the routed top of run 047, 300 of
# the 2,448 lane input pins saw more than 320 ps at the slow corner (up to
# 1.0 ns), and flat timing found lane 2's input hold cell 286 ps slower
# than the lane's own timing does (-175.4 ps setup where the view-based
# timing read +138.5 ps). Each input pin gets the limit of the cells that it
# drives, less the slew that the lane's own wire adds on the way to them.
# The limit is that of the standard cells (ASAP7's libraries: 320 ps, their
# default_max_transition); LANE_INPUT_MAX_SLEW_PS sets another.
if { [info exists ::env(LANE_INPUT_MAX_SLEW_PS)] } {
  set slew_limit $::env(LANE_INPUT_MAX_SLEW_PS)
} else {
  set slew_limit 320
}
set port_limits [dict create]
foreach port [all_inputs] {
  set added 0.0
  set net [get_nets -quiet [get_full_name $port]]
  if { $net ne "" } {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if { $slew ne "" && $slew > $added } {
        set added $slew
      }
    }
  }
  dict set port_limits [get_full_name $port] [expr { floor($slew_limit - $added) }]
}
set stream [open $lib]
set text [read $stream]
close $stream
set pieces {}
set start 0
set limited 0
foreach {match name indent} [regexp -all -indices -inline {\n\s*pin\("([^"]+)"\) \{\n(\s*)direction : input;\n} $text] {
  set port [string range $text {*}$name]
  if { ![dict exists $port_limits $port] } {
    # The supply pins stand in the view as inputs.
    set net [[ord::get_db_block] findNet $port]
    if { $net ne "NULL" && [$net getSigType] in {POWER GROUND} } {
      continue
    }
    utl::error FLW 142 "$lib: input pin $port is no input port of the lane"
  }
  set end [lindex $match 1]
  lappend pieces [string range $text $start $end] \
    "[string range $text {*}$indent]max_transition : [format %.1f [dict get $port_limits $port]];\n"
  set start [expr { $end + 1 }]
  incr limited
}
lappend pieces [string range $text $start end]
if { $limited != [dict size $port_limits] } {
  utl::error FLW 143 "$lib: $limited input pins limited, the lane has [dict size $port_limits] input ports"
}
set stream [open $lib w]
puts -nonewline $stream [join $pieces ""]
close $stream
utl::report [format "%s: %d input pins limited to %.0f ps less the lane's own wire (tightest %.1f ps)" \
  $lib $limited $slew_limit [tcl::mathfunc::min {*}[dict values $port_limits]]]

# OBSTRUCTIONS
# The abstract obstructs each layer only over the extent of the lane's own
# shapes, which moves with every lane build. The top of run 020 routed in the
# strips left free along the lane's south and north edges and shorted to the
# metal of a later lane build there, so every layer is obstructed over the
# whole outline. On a pin layer the pins and a spacing around each stay open,
# and the strip between two neighbouring pins stays obstructed.
proc obstruct_outline {width height holes} {
  set edges [list 0 $height]
  foreach hole $holes {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -integer -unique $edges]
  set holes [lsort -integer -index 1 $holes]
  set active {}
  set rects {}
  set open {}
  set previous {}
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    while { [llength $holes] > 0 && [lindex $holes 0 1] <= $bottom } {
      lappend active [lindex $holes 0]
      set holes [lrange $holes 1 end]
    }
    set active [lsearch -all -inline -exact -not -index 3 $active $bottom]
    set free {}
    set x 0
    foreach hole [lsort -integer -index 0 $active] {
      lassign $hole x1 - x2
      if { $x1 > $x } {
        lappend free [list $x $x1]
      }
      set x [expr { max($x, $x2) }]
    }
    if { $x < $width } {
      lappend free [list $x $width]
    }
    if { $free ne $previous } {
      foreach span $previous {
        lappend rects [list [lindex $span 0] $open [lindex $span 1] $bottom]
      }
      set open $bottom
      set previous $free
    }
  }
  foreach span $previous {
    lappend rects [list [lindex $span 0] $open [lindex $span 1] $height]
  }
  return $rects
}

if { $corner eq "slow" } {
  set lef $::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  set stream [open $lef]
  set text [read $stream]
  close $stream
  if { ![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height] } {
    utl::error FLW 120 "no SIZE in $lef"
  }
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  if { $start < 0 || $end < 0 } {
    utl::error FLW 121 "no obstruction section in $lef"
  }
  set section [string range $text $start $end]
  set layers [regexp -all -inline {LAYER (\S+) ;} $section]
  if { ![regexp {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} $section] } {
    utl::error FLW 122 "no obstruction rectangles in $lef"
  }

  # Pin shapes in nanometres, by layer, with a spacing to either side of the
  # track and two pitches beyond the line end
  set tech [ord::get_db_tech]
  set scale [expr { 1000.0 / [$tech getDbUnitsPerMicron] }]
  set pins [dict create]
  foreach {- layer shapes} [regexp -all -inline {LAYER (\S+) ;((?:\s*RECT\s+[-0-9.\s]+;)+)} [string range $text 0 $start]] {
    set routing [$tech findLayer $layer]
    set side [expr { round([$routing getSpacing] * $scale) }]
    set reach [expr { round(2 * [$routing getPitch] * $scale) }]
    if { [$routing getDirection] eq "VERTICAL" } {
      lassign [list $side $reach] reach side
    }
    foreach {- x1 y1 x2 y2} [regexp -all -inline {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $shapes] {
      dict lappend pins $layer [list \
        [expr { max(0, round($x1 * 1000) - $reach) }] [expr { max(0, round($y1 * 1000) - $side) }] \
        [expr { min(round($width * 1000), round($x2 * 1000) + $reach) }] \
        [expr { min(round($height * 1000), round($y2 * 1000) + $side) }]]
    }
  }
  if { [dict size $pins] == 0 } {
    utl::error FLW 123 "no pin shapes in $lef"
  }

  set section "\n  OBS\n"
  foreach {- layer} $layers {
    if { [dict exists $pins $layer] } {
      # The strips left between pins are as narrow as a wire, and the router
      # would give the obstruction the wide-metal spacing of its full height.
      set rule [format %.3f [expr { [[$tech findLayer $layer] getWidth] * $scale / 1000.0 }]]
      append section "    LAYER $layer DESIGNRULEWIDTH $rule ;\n"
      set rects [obstruct_outline [expr { round($width * 1000) }] [expr { round($height * 1000) }] [dict get $pins $layer]]
    } else {
      append section "    LAYER $layer ;\n"
      set rects [list [list 0 0 [expr { round($width * 1000) }] [expr { round($height * 1000) }]]]
    }
    foreach rect $rects {
      append section "     RECT [join [lmap value $rect { format %.3f [expr { $value / 1000.0 }] }]] ;\n"
    }
  }
  set stream [open $lef w]
  puts -nonewline $stream "[string range $text 0 [expr { $start - 1 }]]$section[string range $text [expr { $end + 1 }] end]"
  close $stream
}
