# ----------------------------------------------------------------------------
# cts_post.tcl    SRAM clocks onto the register tree, then timing repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/trace.tcl

set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]

# Port budgets now count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(TNR_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock buffers away from their loads
# ----------------------------------------------------------------------------

# The tree builder places a branch buffer at its geometric branch point,
# which need not lie among its loads where sinks are sparse. In run 16 a
# level-1 buffer sat beside an SRAM 95 um from its 15 leaf buffers (146
# registers 64 ps after the mean at SS, port skew limit 50 ps), and two
# buffers below the decoder's word clock gate sat 40 um from their
# registers (64.4 ps of clock-pin slew at TT, limit 60). Both are wire, so
# no resize or Vt swap fixed them on the routed database. A buffer of the
# last two levels (driving registers, or driving buffers that do) that lies
# over 10 um outside the bounding box of its loads moves to their centroid,
# where every load is nearer. Higher levels are not moved, since a move
# there shifts whole branches. The tree builder's dummy loads (inverters
# with no output net, placed beside the buffer to balance it) are left out
# of the box and move with their buffer; counted as loads, they had hidden
# the buffer of run 16 and of the first tree of run 23.
proc tnr::drives_registers {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && [$master isSequential] &&
        ![string match ICG* [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc tnr::dummy_load {inst} {
  if {[[$inst getMaster] isSequential]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set clock_buffers {}
set level_of {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst findITerm Y] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend clock_buffers $inst
  if {[tnr::drives_registers $inst]} {
    dict set level_of [$inst getName] 0
  }
}
foreach inst $clock_buffers {
  if {[dict exists $level_of [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [dict exists $level_of [[$iterm getInst] getName]] &&
        [dict get $level_of [[$iterm getInst] getName]] == 0} {
      dict set level_of [$inst getName] 1
      break
    }
  }
}

set site [[lindex [$block getRows] 0] getSite]
set core [$block getCoreArea]
set clock_moves 0
foreach inst $clock_buffers {
  if {![dict exists $level_of [$inst getName]]} {
    continue
  }
  set points {}
  set dummies {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[tnr::dummy_load [$iterm getInst]]} {
      lappend dummies [$iterm getInst]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y]
  }
  if {![llength $points]} {
    continue
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set bx [expr {$x + [$master getWidth] / 2}]
  set by [expr {$y + [$master getHeight] / 2}]
  set outside [expr {(max(0, [tcl::mathfunc::min {*}$xs] - $bx, $bx - [tcl::mathfunc::max {*}$xs]) +
                      max(0, [tcl::mathfunc::min {*}$ys] - $by, $by - [tcl::mathfunc::max {*}$ys])) / double($dbu)}]
  if {$outside <= 10.0} {
    continue
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set before 0
  set after 0
  foreach point $points {
    lassign $point px py
    set before [expr {max($before, abs($px - $bx) + abs($py - $by))}]
    set after [expr {max($after, abs($px - $cx) + abs($py - $cy))}]
  }
  if {$after >= $before} {
    continue
  }
  set nx [expr {min(max($cx - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set ny [expr {min(max($cy - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set nx [expr {[$core xMin] + ($nx - [$core xMin]) / [$site getWidth] * [$site getWidth]}]
  set ny [expr {[$core yMin] + ($ny - [$core yMin]) / [$site getHeight] * [$site getHeight]}]
  puts [format "cts_post: %s, level %d, %.1f um outside its %d loads, farthest load %.1f -> %.1f um" [$inst getName] \
    [dict get $level_of [$inst getName]] $outside [llength $points] [expr {$before / double($dbu)}] [expr {$after / double($dbu)}]]
  $inst setLocation $nx $ny
  $inst setPlacementStatus PLACED
  foreach dummy $dummies {
    $dummy setLocation $nx $ny
    $dummy setPlacementStatus PLACED
  }
  incr clock_moves
}
puts "cts_post: $clock_moves clock buffers moved to their loads"
if {$clock_moves} {
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

# Leaf nets: buffer outputs that reach register clock pins. Clock gates
# also have a CLK pin but belong to the gated branches.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK" && [$master getType] eq "CORE" && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {$registers} {
    set root [tnr::ungated_root $net]
    if {$root ne ""} {
      lappend leaves [list $net $root {*}[$inst getLocation]]
    }
  }
}

# Late arrival at the register clock pins of each clock
set register_sum {}
set register_count {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set root [tnr::clock_domain $inst]
  if {![dict exists $register_sum $root]} {
    dict set register_sum $root 0.0
  }
  dict incr register_count $root
  dict set register_sum $root [expr {[dict get $register_sum $root] + [get_property $pin arrival_max_rise]}]
}

proc tnr::arrival {net} {
  set driver [tnr::driver $net]
  if {[string match "*BTerm*" $driver]} {
    return 0.0
  }
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
}

# ----------------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------------

# The tree builder never saw the SRAM clock pins. Each pin gets a buffer of
# its own on the row point nearest to it, because the north macros have
# their clock pins at the far end of a pin channel without rows.
proc tnr::nearest_row_point {block x y} {
  set best {}
  set best_distance 1e30
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - 2000)}]
    set row_y [$box yMin]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $row_x $row_y]
      set best_distance $distance
    }
  }
  return $best
}

set sram_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set sram_buffers {}
foreach entry $::tnr_sram_clocks {
  lassign $entry name root_name
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  lassign [tnr::nearest_row_point $block $x $y] buffer_x buffer_y

  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net root leaf_x leaf_y
    if {$root ne $root_name} {
      continue
    }
    set distance [expr {abs($leaf_x - $buffer_x) + abs($leaf_y - $buffer_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_post: no register tree leaf of $root_name for $name"
  }

  set buffer_name "clkbuf_sram_[llength $sram_buffers]"
  set buffer [odb::dbInst_create $block $sram_buffer $buffer_name]
  set output [odb::dbNet_create $block "clknet_sram_[llength $sram_buffers]"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $output
  $clock_pin connect $output
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers [list $buffer $name $root_name]
}
estimate_parasitics -placement

# Each buffer then moves up its branch to the tree net that brings the SRAM
# closest to the mean register arrival. A late SRAM clock costs hold at its
# inputs (50 ps) and setup on its read data (240 ps clock to output). Only
# nets driven within 30 um take a buffer, and each takes one, so that no
# branch of registers is slowed by the extra wire.
set reach [expr {30 * $dbu}]
set taken {}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach entry $sram_buffers {
    lassign $entry buffer name root_name
    set target [expr {[dict get $register_sum $root_name] / [dict get $register_count $root_name]}]
    set input [[$buffer findITerm A] getNet]
    lassign [$buffer getLocation] buffer_x buffer_y
    set sram_arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set stage [expr {$sram_arrival - [tnr::arrival $input]}]
    set best $input
    set best_error [expr {abs($sram_arrival - $target)}]
    set net $input
    while {1} {
      set driver [tnr::driver $net]
      if {$driver eq "" || [string match "*BTerm*" $driver] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      set upper [tnr::driver $net]
      if {$upper eq "" || [string match "*BTerm*" $upper]} {
        break
      }
      lassign [[$upper getInst] getLocation] net_x net_y
      if {abs($net_x - $buffer_x) + abs($net_y - $buffer_y) > $reach || [dict exists $taken [$net getName]]} {
        continue
      }
      set error [expr {abs([tnr::arrival $net] + $stage - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne $input} {
      dict set taken [$best getName] 1
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $best
    }
  }
  estimate_parasitics -placement
}

# The eight base-store buffers found no tree net within reach, and all
# hung on the one leaf in the north centre, whose registers then saw 88 ps
# of clock slew at SS on the estimate (run 23). A tree net that feeds more
# than one SRAM buffer hands them to a BUFx16f of their own, placed at the
# net's driver and fed from the driver's input, so that the registers keep
# a short net and the SRAMs' arrival stays about the same.
set fanouts {}
foreach entry $sram_buffers {
  set net [[[lindex $entry 0] findITerm A] getNet]
  dict lappend fanouts [$net getName] [lindex $entry 0]
}
dict for {net_name buffers} $fanouts {
  if {[llength $buffers] < 2} {
    continue
  }
  set net [$block findNet $net_name]
  set driver [tnr::driver $net]
  set source $net
  if {$driver ne "" && ![string match "*BTerm*" $driver] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set source [[[$driver getInst] findITerm A] getNet]
  }
  set fanout [odb::dbInst_create $block $sram_buffer "clkbuf_sram_fanout_$net_name"]
  set output [odb::dbNet_create $block "clknet_sram_fanout_$net_name"]
  $output setSigType CLOCK
  [$fanout findITerm A] connect $source
  [$fanout findITerm Y] connect $output
  foreach buffer $buffers {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $output
  }
  if {$driver ne "" && ![string match "*BTerm*" $driver]} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    lassign [[lindex $buffers 0] getLocation] x y
  }
  $fanout setLocation $x $y
  $fanout setPlacementStatus PLACED
  puts "cts_post: [llength $buffers] SRAM buffers moved from $net_name to [$fanout getName] on [$source getName]"
}
detailed_placement
estimate_parasitics -placement

foreach entry $sram_buffers {
  lassign $entry buffer name root_name
  set pin [get_pins $name/clk]
  puts [format "cts_post: %s on %s, arrival %.1f ps, slew %.1f ps, registers %.1f ps" $name \
    [[[$buffer findITerm A] getNet] getName] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] \
    [expr {[dict get $register_sum $root_name] / [dict get $register_count $root_name]}]]
}
global_connect

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The SDC is read again, so that the port budgets count from the mean
# arrival of the finished tree
source $::env(TNR_SDC_FILE)
estimate_parasitics -placement

# The platform bars every xp cell, the HB delay cells too. Hold repair with
# BUFx2 alone took 7,163 buffers on run 15's tree, 4,055 of them on scan
# links. With HB4xp67 freed it took 3,979 cells but stopped 4.7 ps short of
# the margin, so a second pass with buffers alone finishes it. The delay
# cells are barred again, so that no later repair uses them as buffers.
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing_helper
set_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect
