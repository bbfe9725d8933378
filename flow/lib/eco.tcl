# ----------------------------------------------------------------------------
# eco.tcl    One round of closing repairs on the routed database
# ----------------------------------------------------------------------------
#
# Each round reads a routed database, extracts it, makes its edits on the
# extracted figures, legalizes only what it changed and routes the touched
# nets globally. eco_route.tcl then routes them in detail and fills.
#
#   TNR_ECO_ROUND  clock: move misplaced clock buffers, repair data slew
#                  hold:  repair slew and hold on the result of round clock
#   TNR_ECO_IN     routed database to start from (in RESULTS_DIR)
#   TNR_ECO_SPEF   its parasitics, from eco_extract.tcl
#   TNR_ECO_OUT    database after the incremental global route
#
# The clock edits change the arrival at the registers below them, which the
# extraction of the round that makes them cannot show. Hold is therefore
# repaired in a round of its own, on an extraction of the new clock wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TNR_ECO_IN) 5_route.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set round $::env(TNR_ECO_ROUND)
set ::clock_tree_built 1
source $::env(TNR_SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# eco_extract.tcl wrote the SPEF in its own session. ASAP7 has one set of
# extraction rules, read for both corners.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(TNR_ECO_SPEF)
}

# Worst slack over both corners
proc tnr_eco_report {when} {
  puts "eco $::round $when: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
    hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
}
tnr_eco_report before

# Cells, masters and places before the edits, to find what the edits touched
set old_masters {}
set old_places {}
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
  dict set old_places [$inst getName] [$inst getLocation]
}

if {$round ne "swap"} {
  remove_fillers
  global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Clock: buffers placed away from their loads
# ----------------------------------------------------------------------------

# Run 16's tree had buffers legalized tens of um from the loads they drive
# (clkbuf_6_37_0_clk_regs 95 um from the centroid of its 15 leaf buffers,
# two gated-clock buffers of the decoder 40 um from their registers). The
# long wires made 146 registers arrive up to 64 ps after the mean (limit 50)
# and 7 clock pins reach 64 ps of slew at TT (limit 60). Only the last two
# levels are moved, since a move higher up shifts whole branches. A buffer
# that drives registers moves when its registers see over 55 ps of slew at
# the slow corner, and a buffer that drives registers or leaf buffers moves
# when a register below it arrives over 40 ps after the mean. It goes to the
# centroid of its loads if it sits over 30 um from it and the move shortens
# the way to its farthest load.

proc tnr_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc tnr_sta_pin {iterm} {
  return [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Each clock driver below the port: its level (0 drives registers only),
# the latest register arrival below it and the worst slew at its own loads
set ::tnr_sinks {}
set ::tnr_below {}
proc tnr_walk {net} {
  set level 0
  set latest -1e30
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set pin [tnr_sta_pin $iterm]
    if {$pin ne ""} {
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    set out [tnr_output_net $inst]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      if {$out ne "NULL" && [$out getSigType] eq "CLOCK"} {
        lassign [tnr_walk $out] below_level below_latest below_slew
        dict set ::tnr_below [$inst getName] [list $below_level $below_latest $below_slew]
        set level [expr {max($level, $below_level + 1)}]
        set latest [expr {max($latest, $below_latest)}]
      }
      continue
    }
    if {$pin ne ""} {
      set arrival [get_property $pin arrival_max_rise]
      lappend ::tnr_sinks $arrival
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return [list $level $latest $slew]
}

proc tnr_loads {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend points [list $x $y]
    }
  }
  return $points
}

proc tnr_radius {x y points} {
  set radius 0
  foreach point $points {
    lassign $point px py
    set radius [expr {max($radius, abs($px - $x) + abs($py - $y))}]
  }
  return $radius
}

# Lower-left corner on the site grid for a cell centred at (x, y)
proc tnr_site_point {inst x y} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set master [$inst getMaster]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / [$site getWidth] * [$site getWidth]}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / [$site getHeight] * [$site getHeight]}]
  return [list $x $y]
}

set moved {}
if {$round eq "clock"} {
  set um [$block getDbUnitsPerMicron]
  tnr_walk [[$block findBTerm clk] getNet]
  set count [llength $::tnr_sinks]
  set mean [expr {[tcl::mathop::+ {*}$::tnr_sinks] / $count}]
  puts "eco clock: $count registers on clk, mean arrival [format %.1f $mean] ps at the slow corner"

  dict for {name figures} $::tnr_below {
    lassign $figures level latest slew
    set late [expr {$level <= 1 && $latest > $mean + 40.0}]
    set slow [expr {$level == 0 && $slew > 55.0}]
    set inst [$block findInst $name]
    if {!($late || $slow) || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set points [tnr_loads [tnr_output_net $inst]]
    set sx 0
    set sy 0
    foreach point $points {
      lassign $point px py
      incr sx $px
      incr sy $py
    }
    set cx [expr {$sx / [llength $points]}]
    set cy [expr {$sy / [llength $points]}]
    lassign [$inst getLocation] x y
    set bx [expr {$x + [[$inst getMaster] getWidth] / 2}]
    set by [expr {$y + [[$inst getMaster] getHeight] / 2}]
    set distance [expr {(abs($cx - $bx) + abs($cy - $by)) / double($um)}]
    set before [tnr_radius $bx $by $points]
    set after [tnr_radius $cx $cy $points]
    puts [format "eco clock: %s, level %d, latest register %.1f ps after the mean, slew %.1f ps, %.1f um from its loads, farthest load %.1f -> %.1f um" \
      $name $level [expr {$latest - $mean}] $slew $distance [expr {$before / double($um)}] [expr {$after / double($um)}]]
    if {$distance < 30.0 || $after >= $before} {
      continue
    }
    $inst setLocation {*}[tnr_site_point $inst $cx $cy]
    $inst setPlacementStatus PLACED
    lappend moved $name
  }
  puts "eco clock: [llength $moved] clock buffers moved: $moved"

  # Output port buffers
  # Six apb_prdata ports had 218 to 301 ps of slew (limit 200), because their
  # buffers were placed beside the register file, over 100 um from the pins.
  # A port buffer goes beside its pin when the port's slew at the slow corner
  # is over 180 ps. The longer wire ahead of it is repaired in the next round.
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set port [get_ports -quiet [$bterm getName]]
    if {$port eq ""} {
      continue
    }
    set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
    set iterms [[$bterm getNet] getITerms]
    if {$slew <= 180.0 || [llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$inst getLocation] x y
    puts [format "eco clock: port %s, slew %.1f ps, buffer %s moved %.1f um to its pin" [$bterm getName] $slew [$inst getName] \
      [expr {(abs($px - $x) + abs($py - $y)) / double($um)}]]
    $inst setLocation {*}[tnr_site_point $inst $px $py]
    $inst setPlacementStatus PLACED
    lappend moved [$inst getName]
    incr ports
  }
  puts "eco clock: $ports port buffers moved"
}

# ----------------------------------------------------------------------------
# Threshold-voltage swaps
# ----------------------------------------------------------------------------

# The twins of a cell in the three Vt flavours share footprint and pins, so
# a swap needs no new placement or routing. Round swap fixes with swaps
# alone what the routed rounds fixed with moves, since their detailed route
# did not finish in a release run (run 19: DRT-1231 in the third iteration,
# after an hour).

proc tnr_swap {inst flavour} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base current] || $current eq $flavour} {
    return 0
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    return 0
  }
  replace_cell [$inst getName] [$twin getName]
  return 1
}

proc tnr_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

if {$round eq "swap"} {
  # Clock branches that arrive late: every buffer of the last two levels
  # with a register over 40 ps after the mean, and the parent of each such
  # level-1 buffer, go to SLVT. On run 16's extraction that took the 146
  # late registers 27 ps earlier at SS, 16 at TT and 9 at FF.
  tnr_walk [[$block findBTerm clk] getNet]
  set count [llength $::tnr_sinks]
  set mean [expr {[tcl::mathop::+ {*}$::tnr_sinks] / $count}]
  puts "eco swap: $count registers on clk, mean arrival [format %.1f $mean] ps at the slow corner"
  set branch {}
  dict for {name figures} $::tnr_below {
    lassign $figures level latest slew
    set inst [$block findInst $name]
    if {$level > 1 || $latest <= $mean + 40.0 || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    dict set branch $name $inst
    if {$level == 1} {
      set parent [tnr_driver [[$inst findITerm A] getNet]]
      if {$parent ne "NULL"} {
        dict set branch [$parent getName] $parent
      }
    }
  }
  set swapped 0
  dict for {name inst} $branch {
    incr swapped [tnr_swap $inst SL]
  }
  puts "eco swap: $swapped clock buffers of late branches swapped to SLVT: [dict keys $branch]"

  # After replace_cell the timer's view of the parasitics is unreliable (run
  # 20: -1,127 ps of setup in the session against +39.2 ps on a fresh read),
  # so the SPEF is read again after each group of swaps
  proc tnr_reread {} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/$::env(TNR_ECO_SPEF)
    }
  }
  tnr_reread
  tnr_eco_report "after clock swaps"

  # Hold: on each path under 2 ps, the first cell from the launching
  # register on that has over 60 ps of setup slack goes to RVT. Path
  # objects die with a netlist edit, so the paths are read into names first.
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max 2.0 -group_path_count 200 -endpoint_path_count 1] {
    set outputs {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        lappend outputs [get_full_name $pin]
      }
    }
    lappend misses [get_full_name [get_property $path endpoint]] $outputs
  }
  set hold_swaps 0
  foreach {endpoint outputs} $misses {
    foreach output $outputs {
      set pin [get_pins $output]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock] || [string match clkbuf* [$inst getName]]
          || [get_property $pin slack_max] < 60.0} {
        continue
      }
      if {[tnr_swap $inst R]} {
        incr hold_swaps
        puts "eco swap: [$inst getName] to RVT for $endpoint"
        break
      }
    }
  }
  tnr_reread
  puts "eco swap: $hold_swaps cells on hold paths swapped to RVT"
  tnr_eco_report "after hold swaps"
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# Run 16 left 13 pins over the 200 ps slew limit on the extraction, six of
# them output ports (apb_prdata[7] at 301 ps): their port buffers sit
# 100 um and more from the pins. repair_design splits such nets on the
# extracted figures.
if {$round ne "swap"} {
  repair_design -slew_margin 5 -cap_margin 5 -verbose
  tnr_eco_report "after repair_design"
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# The parasitics are extracted, so 3 ps of margin is kept in place of the
# flow's 12
if {$round eq "hold"} {
  repair_timing -hold -hold_margin 3 -verbose
  tnr_eco_report "after hold repair"
}

# Round swap changes no wire, so its database is written as it is
if {$round eq "swap"} {
  orfs_write_db $::env(RESULTS_DIR)/$::env(TNR_ECO_OUT)
} else {
  # ----------------------------------------------------------------------------
  # Placement and routing of what changed
  # ----------------------------------------------------------------------------

  # Only new and moved cells move, so that few nets are rerouted
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_masters $name] && $name ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # A net is rerouted when one of its cells is new, has moved or has a new
  # master
  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_places $name] && [dict get $old_places $name] eq [$inst getLocation]
        && [dict get $old_masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    incr changed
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
  puts "eco $round: $changed cells added, moved or resized, [dict size $touched] nets to reroute"

  global_route -end_incremental

  # The detailed route runs in a session of its own (eco_route.tcl), because
  # with the parasitics of both corners loaded this session reached 37 GB
  orfs_write_db $::env(RESULTS_DIR)/$::env(TNR_ECO_OUT)
}
