# ----------------------------------------------------------------------------
# eco.tcl    Last fixes on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
namespace eval tnr {}

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(TNR_SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, read for both corners
proc tnr::extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc tnr::report {when} {
  puts "eco $when: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
    hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
}

tnr::extract 5_4_eco_before
tnr::report before

# Cells and nets before the edits, to find what the edits touched
set old_masters {}
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}
set old_places {}
foreach inst [$block getInsts] {
  dict set old_places [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Late clock branches
# ----------------------------------------------------------------------------

# The tree builder can hang twenty or more leaf buffers on one BUFx8, whose
# 90 ps of slew makes their registers arrive over 50 ps after the mean. Each
# tree buffer with more than 60 ps at its output on the way to a register
# more than 30 ps late becomes a BUFx16f.
proc tnr::clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [$driver getInst]
    }
  }
  return ""
}

set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] || [get_name [lindex [get_property $pin clocks] 0]] ne "clk"} {
    continue
  }
  lappend arrivals [list $inst [get_property $pin arrival_max_rise]]
}
set total 0.0
foreach entry $arrivals {
  set total [expr {$total + [lindex $entry 1]}]
}
set mean [expr {$total / [llength $arrivals]}]

set strong_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set upsize {}
foreach entry $arrivals {
  lassign $entry inst arrival
  if {$arrival < $mean + 30.0} {
    continue
  }
  set buffer [tnr::clock_driver [$inst findITerm CLK]]
  while {$buffer ne "" && [string match BUF* [[$buffer getMaster] getName]]} {
    if {[[$buffer getMaster] getName] ne [$strong_buffer getName]
        && [get_property [get_pins [$buffer getName]/Y] slew_max_rise] > 60.0} {
      dict set upsize [$buffer getName] $buffer
    }
    set buffer [tnr::clock_driver [$buffer findITerm A]]
  }
}
dict for {name buffer} $upsize {
  $buffer swapMaster $strong_buffer
}
puts [format "eco: mean clk arrival %.1f ps, %d tree buffers upsized: %s" $mean [dict size $upsize] [dict keys $upsize]]

# ----------------------------------------------------------------------------
# Slew, setup and hold
# ----------------------------------------------------------------------------

# Extracted, the routed block missed the 200 ps slew limit on 59 pins and
# setup by 17 ps on 16 endpoints, which the flow's global-route parasitics
# had shown as met. The parasitics are extracted, so margins of 5 ps are
# kept instead of the flow's 12.
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose

# Only new and resized cells move, so that few nets are rerouted
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

# A net is rerouted when one of its cells is new, resized or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName]
      && [dict get $old_places $name] eq [$inst getLocation]} {
    continue
  }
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
puts "eco: [dict size $touched] nets rerouted"

global_route -end_incremental

# The detailed route runs in a session of its own (eco_route.tcl): with the
# extracted parasitics of both corners still loaded, this session reached
# 37 GB during the route.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
