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
