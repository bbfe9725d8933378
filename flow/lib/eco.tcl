# ----------------------------------------------------------------------------
# eco.tcl    Closing repairs on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set ::clock_tree_built 1
source $::env(TNR_SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, read for both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

proc tnr_eco_report {when} {
  puts "eco $when: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
    hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
}
tnr_eco_report before

# Cells and places before the edits, to find what the edits touched
set old_masters {}
set old_places {}
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
  dict set old_places [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# In run 15 the worst slews and every setup miss came from one net: a
# BUFx10 that drives 82 loads of the fine lane's row buffer, whose wire the
# global-route estimate put at 36 ps and 127 ps of slew and extraction at
# 72 ps and 218 ps. repair_design splits such nets on the extracted figures.
repair_design -slew_margin 5 -cap_margin 5 -verbose
tnr_eco_report "after repair_design"

# ----------------------------------------------------------------------------
# Threshold-voltage swaps
# ----------------------------------------------------------------------------

# An SLVT cell has the footprint and pins of its LVT or RVT twin, so a swap
# needs no new placement or routing. It is used for slew and setup, where
# the flow's parasitics hid the miss.
proc tnr_eco_slvt {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base]} {
    return 0
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    return 0
  }
  $inst swapMaster $twin
  return 1
}

# Slew left over: the driver of each pin within 5% of the 200 ps limit
set slew_limit [expr {0.95 * 200.0}]
set slew_swaps 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
    set pin [get_pins -quiet [$iterm getInst]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  if {$driver ne "" && $worst > $slew_limit} {
    incr slew_swaps [tnr_eco_slvt $driver]
  }
}
puts "eco: $slew_swaps slew drivers swapped to SLVT"

# Setup: every cell on the paths within 5 ps of a miss
set setup_swaps 0
set ::tnr_eco_swapped {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 5.0] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock] && [$inst getName] ni $::tnr_eco_swapped} {
      lappend ::tnr_eco_swapped [$inst getName]
      incr setup_swaps [tnr_eco_slvt $inst]
    }
  }
}
puts "eco: $setup_swaps cells on setup paths swapped to SLVT"
tnr_eco_report "after swaps"

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# The parasitics are extracted, so 5 ps of margin is kept in place of the
# flow's 12
repair_timing -hold -hold_margin 5 -verbose
tnr_eco_report "after hold repair"

# ----------------------------------------------------------------------------
# Placement and routing of what changed
# ----------------------------------------------------------------------------

# Only new cells move, so that few nets are rerouted
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $old_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A net is rerouted when one of its cells is new or has moved
set touched {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_places $name] && [dict get $old_places $name] eq [$inst getLocation]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added or moved, [dict size $touched] nets rerouted"

global_route -end_incremental

# The detailed route runs in a session of its own (eco_route.tcl), because
# with the parasitics of both corners loaded this session reached 37 GB
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
