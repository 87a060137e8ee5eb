source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
if { ![info exists ::level] } {
  utl::error DFT 901 "::level is not set."
}
set scan_enable [$block findBTerm scan_en]
if { $scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL" } {
  utl::error DFT 902 "$::level has no connected scan_en port."
}
set scan_enable [$scan_enable getNet]

# CANDIDATES
# Plain flops only. Flops with an asynchronous clear have no scan twin and
# are left as they are, which keeps every synchronizer out of the chains.
set registers {}
set plain {}
foreach inst [$block getInsts] {
  if { [::scan::is_register $inst] } {
    lappend registers $inst
    if { [regexp {^DFFHQNx[0-9]+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]] } {
      lappend plain $inst
    }
  }
}
set stages [::scan::synchronizer_stages $registers]

# SWAP
# swapMaster refuses masters with more pins, so each flop is rebuilt under
# its own name on the SDFH of the same drive and reconnected pin by pin.
# SI takes the flop's own QN until the chains are stitched after placement.
set swapped 0
set left_out {}
foreach inst $plain {
  set name [$inst getName]
  set root [::scan::clock_root [$inst findITerm CLK]]
  if { [dict exists $stages $name] } {
    dict lappend left_out synchronizer $name
    continue
  }
  if { [llength $root] != 2 || [lindex $root 1] } {
    dict lappend left_out "no clock port" $name
    continue
  }
  regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavor
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if { $master eq "NULL" } {
    utl::error DFT 903 "No SDFHx${drive}_ASAP7_75t_$flavor for $name."
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $master $name]
  if { $status ne "NONE" && $status ne "UNPLACED" } {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  if { ![dict exists $nets QN] } {
    dict set nets QN [odb::dbNet_create $block "${name}_scan_qn"]
  }
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# REPORT
if { $swapped == 0 } {
  utl::error DFT 904 "No plain flop found to swap in $::level."
}
utl::report "Scan swap: $swapped flops of [llength $registers] to SDFH, [expr { [llength $registers] - [llength $plain] }] without a scan twin"
dict for {reason names} $left_out {
  utl::report "Scan swap: [llength $names] left out ($reason), first [lrange $names 0 4]"
}
