namespace eval ::scan {}

# CHAINS BY CLOCK
# Lane chains 0 to 3 are on core_clk. At the top, chains 0 to 15 run through
# the lanes, 16 to 18 are on core_clk and 19 on apb_clk.
proc ::scan::chain_plan { level } {
  switch $level {
    rxp_lane { return {core_clk {0 1 2 3}} }
    rxp_top { return {core_clk {16 17 18} apb_clk {19}} }
    default { utl::error DFT 912 "No chain plan for $level." }
  }
}

# CLOCK TRACING
# The clock port behind a clock pin, through buffers, inverters and clock
# gates, as {port inverted}. Empty when the pin is driven by anything else.
proc ::scan::clock_root { iterm } {
  set inverted 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [::scan::driver $net]
    if { $driver eq "" } {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set iterm [$inst findITerm CLK]
    } elseif { [string match BUF* $master] || [string match HB* $master] } {
      set iterm [$inst findITerm A]
    } elseif { [string match INV* $master] } {
      set inverted [expr { !$inverted }]
      set iterm [$inst findITerm A]
    } else {
      return {}
    }
  }
  return {}
}

proc ::scan::driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  return ""
}

proc ::scan::is_register { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return 0
  }
  return [expr { [$inst findITerm CLK] ne "NULL" && [regexp {^(DFF|SDF)} [$master getName]] }]
}

# A first synchronizer stage takes its D straight from a register of another
# clock. The stage after it takes its D straight from the first.
proc ::scan::synchronizer_stages { registers } {
  set first {}
  foreach inst $registers {
    set source [::scan::d_source $inst]
    if { $source ne "" && [lindex [::scan::clock_root [$source findITerm CLK]] 0] ne [lindex [::scan::clock_root [$inst findITerm CLK]] 0] } {
      dict set first [$inst getName] 1
    }
  }
  set stages $first
  foreach inst $registers {
    set source [::scan::d_source $inst]
    if { $source ne "" && [dict exists $first [$source getName]] } {
      dict set stages [$inst getName] 1
    }
  }
  return $stages
}

# The register that drives D, through buffers only.
proc ::scan::d_source { inst } {
  set iterm [$inst findITerm D]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    set driver [::scan::driver $net]
    if { $driver eq "" } {
      return ""
    }
    set source [$driver getInst]
    if { [::scan::is_register $source] } {
      return $source
    }
    if { ![string match BUF* [[$source getMaster] getName]] } {
      return ""
    }
    set iterm [$source findITerm A]
  }
  return ""
}

# Each SI in turn takes the net before it. Returns the last QN net.
proc ::scan::connect_chain { head_net flops } {
  set previous $head_net
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  return $previous
}
