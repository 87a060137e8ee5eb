source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if { ![info exists ::level] } {
  utl::error DFT 911 "::level is not set."
}

set plan [::scan::chain_plan $::level]

# SCAN FLOPS
set scan_enable [[$block findBTerm scan_en] getNet]
set domains {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set root [::scan::clock_root [$inst findITerm CLK]]
  if { [llength $root] != 2 || [lindex $root 1] || ![dict exists $plan [lindex $root 0]] } {
    utl::error DFT 913 "[$inst getName] is clocked from '$root', which no chain of $::level takes."
  }
  if { [[$inst findITerm SE] getNet] ne $scan_enable } {
    utl::error DFT 919 "SE of [$inst getName] is not on scan_en."
  }
  if { ![$inst isPlaced] } {
    utl::error DFT 914 "[$inst getName] is not placed."
  }
  dict lappend domains [lindex $root 0] $inst
}

# A chain must never hold a synchronizer stage, and so can never end on one.
set registers {}
foreach inst [$block getInsts] {
  if { [::scan::is_register $inst] } {
    lappend registers $inst
  }
}
set stages [::scan::synchronizer_stages $registers]
dict for {clock flops} $domains {
  foreach inst $flops {
    if { [dict exists $stages [$inst getName]] } {
      utl::error DFT 915 "Synchronizer stage [$inst getName] is a scan flop."
    }
  }
}

# SNAKE ORDER
# Flops are taken in bands 5.4 um tall, west to east in one band and east to
# west in the next, so each flop's neighbour in the chain is close by.
set band [expr { 5.4 * $dbu }]
proc ::scan::snake { flops band } {
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set row [expr { int($y / $band) }]
    set key [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc ::scan::port { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error DFT 916 "No port $name."
  }
  return $bterm
}

proc ::scan::distance { inst bterm } {
  set box [$inst getBBox]
  set pin [$bterm getBBox]
  return [expr { abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin]) }]
}

# STITCH
# Each clock's snake is cut into equal pieces, one a chain. A chain starts at
# the end nearer its scan_in pin. SDFH has only QN, so every flop inverts.
set chains {}
dict for {clock ports} $plan {
  if { ![dict exists $domains $clock] } {
    utl::error DFT 917 "No scan flop on $clock in $::level."
  }
  set snake [::scan::snake [dict get $domains $clock] $band]
  set count [llength $ports]
  set total [llength $snake]
  if { $total < $count } {
    utl::error DFT 918 "$total scan flops on $clock for $count chains."
  }
  for { set piece 0 } { $piece < $count } { incr piece } {
    set chain [lindex $ports $piece]
    set flops [lrange $snake [expr { $piece * $total / $count }] [expr { ($piece + 1) * $total / $count - 1 }]]
    set scan_in [::scan::port $block "scan_in\[$chain\]"]
    set scan_out [::scan::port $block "scan_out\[$chain\]"]
    if { [::scan::distance [lindex $flops end] $scan_in] < [::scan::distance [lindex $flops 0] $scan_in] } {
      set flops [lreverse $flops]
    }

    set input_net [$scan_in getNet]
    if { $input_net eq "NULL" } {
      set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $input_net
    }
    set previous [::scan::connect_chain $input_net $flops]

    # The RTL ties scan_out low. The tie is replaced by the last QN, either at
    # the port itself or at the input of the port buffer.
    set out_net [$scan_out getNet]
    set driver [expr { $out_net eq "NULL" ? "" : [::scan::driver $out_net] }]
    if { $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      set load [[$driver getInst] findITerm A]
    } else {
      set load $scan_out
    }
    set tie_net [$load getNet]
    $load disconnect
    $load connect $previous
    if { $tie_net ne "NULL" } {
      set tie [::scan::driver $tie_net]
      if { $tie ne "" && [string match TIE* [[[$tie getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $tie_net
      }
    }
    lappend chains [list $chain $clock [llength $flops] [expr { [llength $flops] % 2 }] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }
}

# CHAIN REPORT
# Length and inversion of every chain, for the scan shift simulation.
if { [info exists ::scan_report] } {
  set report_file $::scan_report
} else {
  set root [file normalize [file join [file dirname [info script]] .. .. ..]]
  set report_file [file join $root build flow $::level reports scan_chains.tsv]
}
file mkdir [file dirname $report_file]
set stream [open $report_file w]
puts $stream "chain\tclock\tlength\tinverted\tfirst\tlast"
foreach chain $chains {
  puts $stream [join $chain \t]
  utl::report [format "Scan chain %d on %s: %d flops, %s" [lindex $chain 0] [lindex $chain 1] [lindex $chain 2] \
    [expr { [lindex $chain 3] ? "inverting" : "not inverting" }]]
}
close $stream
utl::report "Scan chains of $::level written to $report_file"
