# ----------------------------------------------------------------------------
# cts_post.tcl    SRAM clocks onto the register tree, then timing repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/trace.tcl

set block [ord::get_db_block]

# Leaf nets of the register tree: buffer outputs that reach flop clock pins
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match CLK [[$iterm getMTerm] getName]] && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
      incr flops
    }
  }
  if {$flops} {
    set root [tnr::ungated_root $net]
    if {$root ne ""} {
      lappend leaves [list $net $root {*}[$inst getLocation]]
    }
  }
}

# Each SRAM clock pin joins the nearest leaf of its own clock
foreach entry $::tnr_sram_clocks {
  lassign $entry name root_name
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm clk]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net root leaf_x leaf_y
    if {$root ne $root_name} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_post: no register tree leaf of $root_name for $name"
  }
  $clock_pin connect $best
  puts [format "cts_post: %s on %s, %.1f um away" $name [$best getName] \
    [expr {$best_distance / double([[$block getTech] getDbUnitsPerMicron])}]]
}

# Port budgets now count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(TNR_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
