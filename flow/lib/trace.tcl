# ----------------------------------------------------------------------------
# trace.tcl    Clock domain and synchronizer queries
# ----------------------------------------------------------------------------

namespace eval tnr {}

# Output iterm or port that drives a net
proc tnr::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Clock port behind a register's clock pin, through clock gates, buffers
# and inverters
proc tnr::clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set source [tnr::driver $net]
    if {$source eq ""} {
      return ""
    }
    if {[string match "*BTerm*" $source]} {
      return [$source getName]
    }
    set cell [$source getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A synchronizer's first stage takes its D straight from a register of
# the other clock domain, or from an asynchronous reset pin through
# buffers and inverters
proc tnr::first_stage {inst domains} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set source [tnr::driver $net]
  for {set depth 0} {$depth < 8 && $source ne "" && ![string match "*BTerm*" $source]} {incr depth} {
    set cell [$source getInst]
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
      break
    }
    set source [tnr::driver [[$cell findITerm A] getNet]]
  }
  if {$source eq ""} {
    return 0
  }
  if {[string match "*BTerm*" $source]} {
    return [expr {[$source getName] in {rst_n presetn}}]
  }
  set cell [$source getInst]
  if {![dict exists $domains [$cell getName]]} {
    return 0
  }
  return [expr {[dict get $domains [$cell getName]] ne [dict get $domains [$inst getName]]}]
}

# Clock port that reaches a net through buffers and inverters alone, so
# that no clock gate lies between them
proc tnr::ungated_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set source [tnr::driver $net]
    if {$source eq ""} {
      return ""
    }
    if {[string match "*BTerm*" $source]} {
      return [$source getName]
    }
    set cell [$source getInst]
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}
