source $::env(FLOW_SCRIPTS)/setup.tcl

# SESSIONS
# The stage's own session only drives: the plan, the ECO and each route run
# in sessions of their own (TOP_ECO_ROLE), so that the top's detailed route
# (38.4 GB at its peak in run 047) never shares the machine's memory with a
# loaded ECO session. Up to TOP_ECO_ROUTE_ATTEMPTS incremental routes, each
# with the nets of the pins that the ones before it could not reach
# unrouted first; then one route with every signal wire off and the guides
# kept. None by default: in runs 048 and 050 each incremental route stopped
# on a scan enable pin that the ECO had not touched (DRT-1231), the first
# after 12 minutes and the second after 62, and only the whole route ended.
proc run_session { role log settings } {
  set failed [catch { exec env TOP_ECO_ROLE=$role {*}$settings \
    openroad -no_init -exit -threads [thread_count] -log logs/$log.log \
    $::env(FLOW_SCRIPTS)/10_top_eco.tcl >@ stdout 2>@ stderr } message]
  return $failed
}

if { ![info exists ::env(TOP_ECO_ROLE)] } {
  if { ![info exists ::env(TOP_ECO_ROUTE_ATTEMPTS)] } {
    set ::env(TOP_ECO_ROUTE_ATTEMPTS) 0
  }
  set plan [file join [pwd] reports 10_top_eco_plan.txt]
  set spef [file join [pwd] 10_top_eco_routed.spef]
  set preroute [file join [pwd] $::env(STAGE)_preroute.odb]
  set before [file join [pwd] reports 10_top_eco_before.txt]
  set result [file join [pwd] reports 10_top_eco_route.txt]
  set nets_file [file join [pwd] reports 10_top_eco_route_nets.txt]
  file delete $plan $spef $preroute $before $result $nets_file $::env(STAGE).odb
  run_session plan 10_top_eco_plan [list PORT_CLOCK_PLAN=$plan PORT_CLOCK_SPEF=$spef]
  if { ![file exists $plan] } {
    utl::error FLW 124 "the planning session wrote no plan"
  }
  run_session eco 10_top_eco_edit [list PORT_CLOCK_PLAN_FILE=$plan PORT_CLOCK_SPEF=$spef \
    TOP_ECO_PREROUTE=$preroute TOP_ECO_BEFORE_FILE=$before]
  if { ![file exists $preroute] || ![file exists $before] } {
    utl::error FLW 135 "the ECO session wrote no database"
  }
  set stream [open $before]
  set figures [string trim [read $stream]]
  close $stream
  set access_nets {}
  set routed 0
  for { set attempt 1 } { $attempt <= $::env(TOP_ECO_ROUTE_ATTEMPTS) + 1 } { incr attempt } {
    if { $attempt > $::env(TOP_ECO_ROUTE_ATTEMPTS) } {
      set what all
      utl::report "Route attempt $attempt: every signal wire off"
    } else {
      set stream [open $nets_file w]
      puts $stream [join $access_nets "\n"]
      close $stream
      set what $nets_file
      utl::report "Route attempt $attempt: [llength $access_nets] nets off"
    }
    file delete $result
    run_session route 10_top_eco_route_$attempt [list TOP_ECO_ROUTE=$what TOP_ECO_ROUTE_RESULT=$result \
      PREVIOUS_DB=$preroute TOP_ECO_BEFORE=$figures]
    if { ![file exists $result] } {
      utl::error FLW 132 "route attempt $attempt wrote no result"
    }
    set stream [open $result]
    set line [string trim [read $stream]]
    close $stream
    if { [lindex $line 0] eq "access" } {
      utl::warn FLW 130 "route attempt $attempt stopped on [lindex $line 1] (DRT-1231), net [lindex $line 2]"
      lappend access_nets [lindex $line 2]
      continue
    }
    if { $line ne "routed" } {
      utl::error FLW 133 "route attempt $attempt stopped: $line"
    }
    set routed 1
    break
  }
  if { !$routed || ![file exists $::env(STAGE).odb] } {
    utl::error FLW 134 "the top's ECO was not routed"
  }
  file delete $preroute
  utl::report "Top ECO routed at attempt $attempt"
  exit
}

read_db $::env(PREVIOUS_DB)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# THE TOP'S OWN ECO ON THE ROUTED DATABASE
# Clock first (the hardened blocks' clock pins, then the port registers),
# then slew, setup and hold, with one incremental route for all of them; the
# ECO stage after it makes the threshold swaps.
#
# Block clock pins. The tree stage balances each lane's clock pin with
# placement parasitics. Extracted after the route, the long feeds came out
# slower: in run 047 lane 2's pin arrived 134 ps after its target (the core
# mean less the lane's own tree, max_clock_tree_path of its slow view), and
# its outputs missed setup into the top's output station by 77 ps. Each
# block pin later than its target loses delay cells of its feed, nearest the
# pin first, as many as fit into its lateness, so that none turns early.
#
# Port register clocks. The tree stage closes up a port group's leaves only
# where a leaf's buffer drives registers alone. In run 046 the axi group kept
# leaves 52.5 ps ahead of the core mean at the slow corner (sign-off allows
# 5% of the period, 47.15 ps), on buffers that also drive further buffers.
# This stage reads the routed and extracted database, and gives the port
# registers of each leaf that arrive more than PORT_CLOCK_EARLY_PS ahead of
# the mean a chain of clock buffers of their own, about 28 ps a cell at the
# slow corner, counted so that none overshoots the mean. Port registers are
# the registers within reach of the PORT_CLOCK_PORTS through logic alone.
# Settings: PORT_CLOCK, PORT_CLOCK_PORTS and PORT_CLOCK_EARLY_PS; the
# defaults are the top's (a 30-ps start keeps 17 ps inside the limit for the
# route's and extraction's spread).
foreach {name value} {PORT_CLOCK core_clk PORT_CLOCK_PORTS {ing_* axi_* cpl_*} PORT_CLOCK_EARLY_PS 30} {
  if { ![info exists ::env($name)] } {
    set ::env($name) $value
  }
}
set clock_name $::env(PORT_CLOCK)
set early_limit $::env(PORT_CLOCK_EARLY_PS)
set delay_step 28.0

proc read_routed_parasitics { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The repairs time each net whose pins they change with the placement
# estimate, and every other net with its extracted parasitics. Read alone,
# the SPEF leaves the estimator with no source (EST-0027), and each changed
# net was timed with no wire: in run 050 a repeater of the slew repair came
# out as HB1xp67 and drove 31.5 fF at 608.6 ps of slew, and 7 others broke
# the capacitance limit. So the placement estimate goes first and the SPEF
# over it, less the nets that the plan's edits changed, whose pins no longer
# match their extracted networks; the estimator then re-estimates each net
# that a repair touches.
proc write_spef_without { spef names filtered } {
  set skip [dict create]
  # The SPEF escapes dots and brackets, the database brackets only.
  foreach name $names {
    dict set skip [string map {\\ {}} $name] 1
  }
  set in [open $spef]
  set out [open $filtered w]
  set keys [dict create]
  set dropped 0
  set copy 1
  set section header
  while { [gets $in line] >= 0 } {
    if { $section eq "header" && [string match {\*NAME_MAP*} $line] } {
      set section map
    } elseif { $section eq "map" } {
      if { [string match {\*D_NET *} $line] || [string match {\*PORTS*} $line] } {
        set section nets
      } elseif { [regexp {^(\*[0-9]+) (.*)$} $line -> key name] && [dict exists $skip [string map {\\ {}} $name]] } {
        dict set keys $key 1
      }
    }
    if { [string match {\*D_NET *} $line] } {
      set key [lindex $line 1]
      set copy [expr { !([dict exists $keys $key] || [dict exists $skip $key]) }]
      if { !$copy } {
        incr dropped
      }
    }
    if { $copy } {
      puts $out $line
    }
    if { !$copy && [string match {\*END*} $line] } {
      set copy 1
    }
  }
  close $in
  close $out
  return $dropped
}

proc clock_arrival { pin side } {
  set value [get_property $pin arrival_${side}_rise]
  if { $value eq "" || $value eq "INF" || $value eq "-INF" } {
    return ""
  }
  return $value
}

# Each corner is judged on its own side: the latest arrival at the slow
# corner and the earliest at the fast one, each against the mean of all
# registers on the clock on the same side.
proc port_offsets {} {
  global clock_name
  set core [all_registers -clock $clock_name -clock_pins]
  if { [llength $core] == 0 } {
    utl::error FLW 120 "no registers on clock $clock_name"
  }
  set registers {}
  foreach pattern $::env(PORT_CLOCK_PORTS) {
    set ports [get_ports -quiet $pattern]
    if { [llength $ports] == 0 } {
      utl::error FLW 121 "PORT_CLOCK_PORTS: $pattern matches no port"
    }
    foreach port $ports {
      set direction [get_property $port direction]
      if { $direction eq "input" } {
        set ends [get_fanout -from $port -endpoints_only -flat]
      } else {
        set ends [get_fanin -to $port -startpoints_only -flat]
      }
      foreach pin $ends {
        if { [$pin is_top_level_port] } {
          continue
        }
        set inst [$pin instance]
        set master [get_name [$inst liberty_cell]]
        if { ![regexp {^(DFF|SDF)} $master] } {
          continue
        }
        dict set registers [get_full_name $inst]/CLK $pattern
      }
    }
  }
  report_checks -path_delay min_max -group_path_count 1 > /dev/null
  set result {}
  foreach side {max min} {
    set sum 0.0
    set count 0
    foreach pin $core {
      set value [clock_arrival $pin $side]
      if { $value ne "" } {
        set sum [expr { $sum + $value }]
        incr count
      }
    }
    if { $count == 0 } {
      utl::error FLW 122 "no clock arrival at the registers of $clock_name"
    }
    set mean [expr { $sum / $count }]
    dict set result mean_$side $mean
    dict for {name pattern} $registers {
      set value [clock_arrival [get_pins $name] $side]
      if { $value eq "" } {
        utl::error FLW 123 "port register $name has no clock arrival"
      }
      dict set result $side $name [expr { $value - $mean }]
      dict set result group $name $pattern
    }
  }
  return $result
}

proc report_offsets { what offsets } {
  foreach side {max min} corner {slow fast} {
    set worst {}
    dict for {name offset} [dict get $offsets $side] {
      set group [dict get $offsets group $name]
      if { ![dict exists $worst $group] } {
        dict set worst $group [list $offset $offset]
      }
      lassign [dict get $worst $group] low high
      dict set worst $group [list [expr { min($low, $offset) }] [expr { max($high, $offset) }]]
    }
    utl::report [format "%s, %s corner: mean %.1f ps; %s" $what $corner [dict get $offsets mean_$side] \
      [join [lmap {group range} $worst { format "%s %+.1f to %+.1f ps" $group {*}$range }] ", "]]
  }
}

proc block_tree_delay { master } {
  foreach lib $::env(SLOW_LIB_FILES) {
    if { [string match *[$master getName]_slow.lib $lib] } {
      set stream [open $lib]
      set found [regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $stream] -> insertion]
      close $stream
      if { $found } {
        return $insertion
      }
    }
  }
  utl::error FLW 128 "no clock tree delay for [$master getName] in its slow view"
}

proc max_arrival { inst term } {
  return [get_property [get_pins [$inst getName]/$term] arrival_max_rise]
}

# Delay cells to take out of each block's clock feed, as "remove" lines.
proc plan_block_pins { stream mean } {
  global block clock_name
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set pin [$inst findITerm $clock_name]
    if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
      continue
    }
    set target [expr { $mean - [block_tree_delay [$inst getMaster]] }]
    set late [expr { [max_arrival $inst $clock_name] - $target }]
    set removed 0.0
    set cells {}
    set net [$pin getNet]
    while { 1 } {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "NULL" || [llength [$net getITerms]] != 2 || [$driver findITerm A] eq "NULL" } {
        break
      }
      # The feed's repeaters and the buffer beside the pin stay.
      if { [string match *_delay_* [$driver getName]] } {
        set delay [expr { [max_arrival $driver Y] - [max_arrival $driver A] }]
        if { $removed + $delay > $late } {
          break
        }
        set removed [expr { $removed + $delay }]
        lappend cells [$driver getName]
      }
      set net [[$driver findITerm A] getNet]
    }
    utl::report [format "Block pin %s: %+.1f ps from its target %.1f ps, %d delay cells (%.1f ps) out" \
      [$inst getName] $late $target [llength $cells] $removed]
    foreach name $cells {
      puts $stream [list remove $name]
    }
  }
}

# SUPPLY VIAS THAT OVERHANG THEIR METAL
# pdngen joins each lane grid's M7 straps to a core M8 strap that they
# overlap by 14 nm only where they end (y 270.92 um), with one row of V7
# cuts 32 nm tall: sign-off's deck found 54 V7.AUX.1 markers there in run
# 049. A supply via whose cuts stand outside its own metal on either layer
# is taken out; the straps keep their other vias, and the grid check that
# follows (restore_upper_supply_vias) finds both nets whole.
proc remove_overhanging_supply_vias {} {
  set block [ord::get_db_block]
  set removed 0
  set boxes {}
  foreach net [$block getNets] {
    foreach swire [expr { [$net isSpecial] ? [$net getSWires] : {} }] {
      lappend boxes {*}[lmap box [$swire getWires] { expr { [$box isVia] && [$box getBlockVia] ne "NULL" ? $box : [continue] } }]
    }
  }
  foreach box $boxes {
    set cuts {}
    set metal [dict create]
    foreach shape [[$box getBlockVia] getBoxes] {
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if { [[$shape getTechLayer] getType] eq "CUT" } {
        lappend cuts $rect
      } else {
        dict lappend metal [[$shape getTechLayer] getName] $rect
      }
    }
    set overhangs 0
    foreach cut $cuts {
      lassign $cut cut_x1 cut_y1 cut_x2 cut_y2
      dict for {layer rects} $metal {
        set inside 0
        foreach rect $rects {
          lassign $rect x1 y1 x2 y2
          if { $cut_x1 >= $x1 && $cut_y1 >= $y1 && $cut_x2 <= $x2 && $cut_y2 <= $y2 } {
            set inside 1
          }
        }
        if { !$inside } {
          set overhangs 1
        }
      }
    }
    if { $overhangs } {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  utl::report "Supply vias whose cuts overhang their metal taken out: $removed"
}

# ROUTE SESSION
# Each detailed route runs in a session of its own, on the database that the
# ECO session writes before it. TOP_ECO_ROUTE names a file of nets whose
# wires go first, one a line, or is "all". In run 048 the router's
# incremental pin access (6,877 pins of 613 unique cells) left an untouched
# pin that it reached while rerouting around its own markers without an
# access point (DRT-1231), and a second route in the failed session
# restarted from those markers and grew them. With the named pin's net
# unrouted, its pins are accessed afresh; with "all", every signal wire goes
# and the guides stay.
proc route_session {} {
  global block
  set result $::env(TOP_ECO_ROUTE_RESULT)
  set cleared 0
  if { $::env(TOP_ECO_ROUTE) eq "all" } {
    foreach net [$block getNets] {
      if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  } else {
    set stream [open $::env(TOP_ECO_ROUTE)]
    set names [split [string trim [read $stream]] "\n"]
    close $stream
    foreach name $names {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        utl::error FLW 131 "route session: unknown net $name"
      }
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  utl::report "Route session: wires of $cleared nets taken off first"
  set held_vias [hold_upper_supply_vias]
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc reports/10_top_eco_drc.rpt -droute_end_iter 64 -verbose 1 } message]
  set messages [utl::teeStringEnd]
  set stream [open $result w]
  if { $failed } {
    set pin ""
    set net ""
    if { [regexp {DRT-1231\] Pin (\S+) does not have access point} $messages -> pin] } {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
      if { $inst ne "NULL" } {
        set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
        if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
          set net [[$iterm getNet] getName]
        }
      }
    }
    if { $net ne "" } {
      puts $stream [list access $pin $net]
    } else {
      puts $stream [list stopped $message $pin]
    }
    close $stream
    exit 1
  }
  remove_overhanging_supply_vias
  restore_upper_supply_vias $held_vias
  filler_placement $::env(FILL_CELLS)

  # SUPPLY PINS OF HELD CELLS
  # global_connect leaves dont_touch cells alone, so the delay cells at data
  # pins of the tree and global-route stages (1,250 at the top of run 047)
  # kept their VDD and VSS pins on no net, and sign-off's grid check failed
  # on 2,500 pins (run 049). Their hold is lifted around the connection.
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst isDoNotTouch] } {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  utl::report "Supply pins of [llength $held] held cells connected"
  check_placement -verbose
  save_stage
  puts $stream routed
  close $stream

  # REPORTS
  # The stage's database is written; extraction may now change the one in
  # memory.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef 10_top_eco.spef
  read_routed_parasitics 10_top_eco.spef
  set offsets [port_offsets]
  report_offsets "Port registers after the ECO" $offsets
  set null [open /dev/null w]
  plan_block_pins $null [dict get $offsets mean_max]
  close $null
  set markers 0
  if { [file exists reports/10_top_eco_drc.rpt] } {
    set stream [open reports/10_top_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
  }
  lassign $::env(TOP_ECO_BEFORE) setup_before hold_before
  utl::report [format "Top ECO: setup %.1f to %.1f ps, hold %.1f to %.1f ps, %d router markers" \
    $setup_before [sta::worst_slack -max] $hold_before [sta::worst_slack -min] $markers]
}

if { [info exists ::env(TOP_ECO_ROUTE)] } {
  route_session
  exit
}

# PLAN
# Extraction drops the detailed router's patches from the database it runs
# on, so the plan comes from a session of its own, whose database is thrown
# away, as "remove cell" and "leaf net cells registers" lines.
if { [info exists ::env(PORT_CLOCK_PLAN)] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(PORT_CLOCK_SPEF)
  read_routed_parasitics $::env(PORT_CLOCK_SPEF)
  set offsets [port_offsets]
  report_offsets "Routed port registers" $offsets
  set leaves {}
  dict for {name offset} [dict get $offsets max] {
    if { $offset >= -$early_limit } {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    dict lappend leaves [$net getName] [list [[$iterm getInst] getName] $offset]
  }
  set stream [open $::env(PORT_CLOCK_PLAN) w]
  plan_block_pins $stream [dict get $offsets mean_max]
  dict for {net entries} $leaves {
    set latest [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 1 }]]
    set cells [expr { int(floor(-$latest / $delay_step)) }]
    if { $cells > 0 } {
      puts $stream [list leaf $net $cells [lmap entry $entries { lindex $entry 0 }]]
    }
  }
  close $stream
  exit
}

set plan $::env(PORT_CLOCK_PLAN_FILE)
set spef $::env(PORT_CLOCK_SPEF)
set stream [open $plan]
set lines [split [string trim [read $stream]] "\n"]
close $stream

# ECO
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}
read_routed_parasitics $spef
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
utl::report [format "Routed: worst setup %.1f ps, worst hold %.1f ps" $setup_before $hold_before]
set master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set changed {}
set destroyed {}
set added 0
set index 0
set removed 0
foreach line $lines {
  if { [lindex $line 0] ne "remove" } {
    continue
  }
  set cell [$block findInst [lindex $line 1]]
  if { $cell eq "NULL" } {
    utl::error FLW 129 "plan names an unknown cell: [lindex $line 1]"
  }
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $cell
  dict unset changed [$output getName]
  lappend destroyed [$output getName]
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
  dict set changed [$input getName] $input
  incr removed
}
foreach line $lines {
  if { [lindex $line 0] ne "leaf" } {
    continue
  }
  lassign $line - net_name cells pins
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    utl::error FLW 125 "plan names an unknown net: $net_name"
  }
  set iterms {}
  set x 0
  set y 0
  foreach inst_name $pins {
    set inst [$block findInst $inst_name]
    set iterm [expr { $inst eq "NULL" ? "NULL" : [$inst findITerm CLK] }]
    if { $iterm eq "NULL" || [$iterm getNet] ne $net } {
      utl::error FLW 126 "plan names $inst_name, whose clock pin is not on $net_name"
    }
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr { $x + $inst_x }]
    set y [expr { $y + $inst_y }]
    lappend iterms $iterm
  }
  set x [expr { int($x / [llength $iterms]) }]
  set y [expr { int($y / [llength $iterms]) }]
  foreach iterm $iterms {
    $iterm disconnect
  }
  dict set changed $net_name $net
  set input $net
  for { set step 0 } { $step < $cells } { incr step } {
    set name port_clock_${index}_$step
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input $output
    incr added
  }
  foreach iterm $iterms {
    $iterm connect $input
  }
  incr index
  utl::report [format "Leaf %s: %d port registers behind %d clock buffers" $net_name [llength $iterms] $cells]
}

# Slew, setup and hold, as at global route. In run 047 a hold cell of the
# global route (HB4xp67) drove 14 fF of routed wire to two station entries
# with 326 ps of slew (0.32 ns allowed). The hold repair stopped once with
# RSZ-3009 at an input buffer whose loads were all held delay cells (run
# 042); the delay cells at data pins then take the pins that it leaves.
# The changed nets are timed on the placement estimate; the hold margin is
# 5 ps for its spread.
set filtered [file join [pwd] [file rootname [file tail $spef]]_eco.spef]
set changed_names [dict keys $changed]
set dropped [write_spef_without $spef [concat $changed_names $destroyed] $filtered]
if { $dropped != [llength $changed_names] + [llength $destroyed] } {
  utl::error FLW 144 "the SPEF held $dropped of the [expr { [llength $changed_names] + [llength $destroyed] }] nets that the plan's edits changed or removed"
}
estimate_parasitics -placement
read_routed_parasitics $filtered
file delete $filtered
utl::report [format "Repair parasitics: %d changed nets from placement, the rest extracted; setup %.1f ps, hold %.1f ps" \
  [llength $changed_names] [sta::worst_slack -max] [sta::worst_slack -min]]

# The delay cells are for hold alone. Free in the slew and setup repairs,
# they were taken as repeaters (run 050: HB1xp67 on the worst path).
set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
use_repair_cells
set_dont_use $delay_cells
set setup_bound {}
if { [info exists ::env(REPAIR_MAX_ITERATIONS)] } {
  set setup_bound [list -max_iterations $::env(REPAIR_MAX_ITERATIONS)]
}
# Routed parasitics need less slew margin than the global route's 20%.
repair_design -slew_margin 10 -cap_margin 5
speed_hold_pin_cells 0 5 1
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp {*}$setup_bound
unset_dont_use $delay_cells

# The delay cells at data pins are freed for the hold repair, as in the
# global-route stage: on run 056's routed top it stopped with RSZ-3009 at
# its first endpoint, on an input buffer (input18541) that drives only a
# held delay cell.
set freed {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] && [string match hold_pin_* [$inst getName]] } {
    $inst setDoNotTouch 0
    lappend freed $inst
  }
}
set failed [catch { repair_timing -hold -hold_margin 5 -max_buffer_percent 5 } message]
foreach inst $freed {
  $inst setDoNotTouch 1
}
if { $failed } {
  if { ![string match "*RSZ-3009*" $message] } {
    error $message
  }
  utl::warn FLW 127 "hold repair stopped ($message); delay cells at data pins take the rest"
}
repair_hold_at_data_pins 5 0 3
set_dont_use $delay_cells
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp {*}$setup_bound

# Only new and resized cells move, and only nets whose pins changed lose
# their wires.
set touched {}
set touched_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [dict get $before $name] ne [$inst getMaster] } {
    lappend touched $inst
    dict set touched_names $name 1
  }
}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set changed [$net getName] $net
    }
  }
}

# The global router starts only now: with its routes loaded, the repairs
# took their parasitics from it and stopped on a changed net (GRT-0703). A
# net joins its incremental route when a pin connects to it, so each changed
# net has one pin connected again, dont_touch lifted for that moment.
global_route -start_incremental
dict for {name net} $changed {
  set iterm [lindex [$net getITerms] 0]
  if { $iterm eq "" } {
    continue
  }
  set inst [$iterm getInst]
  set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch [lindex $held 0]
  $net setDoNotTouch [lindex $held 1]
}

# Every other cell is locked through legalization.
set locked {}
foreach inst [$block getInsts] {
  if { ![dict exists $touched_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
dict for {name net} $changed {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
check_placement -verbose
utl::report "Top ECO: $removed feed delay cells out, $index leaves, $added clock buffers, [llength $touched] cells new or resized, [dict size $changed] nets routed again"

write_db $::env(TOP_ECO_PREROUTE)
set stream [open $::env(TOP_ECO_BEFORE_FILE) w]
puts $stream [list $setup_before $hold_before]
close $stream
