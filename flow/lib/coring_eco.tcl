# ----------------------------------------------------------------------------
# coring_eco.tcl    Soft coring patch on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TNR_ECO_IN) 5_route.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set um    [$block getDbUnitsPerMicron]

remove_fillers
global_route -start_incremental

# Frozen cells and their placement status
set frozen {}
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [$inst getPlacementStatus]
}

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------

set stream [open $::env(TNR_CORING_EDITS)]
set edits [split [read $stream] \n]
close $stream

# Area east of the fine tile buffers that floorplanning kept free
set area [list [expr {round(182.31 * $um)}] [expr {round(44.40 * $um)}] \
  [expr {round(202.31 * $um)}] [expr {round(128.88 * $um)}]]
set area_x [expr {([lindex $area 0] + [lindex $area 2]) / 2}]
set area_y [expr {([lindex $area 1] + [lindex $area 3]) / 2}]

# The database escapes the brackets in flattened instance names, which the
# netlists show plain
proc tnr_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc tnr_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [tnr_db_name $name]]
  }
  return $inst
}

# Existing net named by one of its driver pins, the one nearest the area
proc tnr_existing_net {candidates} {
  set block [ord::get_db_block]
  set best NULL
  set best_distance 0
  foreach candidate [split $candidates ,] {
    if {[string match port:* $candidate]} {
      set net [[$block findBTerm [string range $candidate 5 end]] getNet]
      set distance 1e12
    } else {
      set split [string last / $candidate]
      set inst [tnr_inst [string range $candidate 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm [string range $candidate [expr {$split + 1}] end]]
      set net [$iterm getNet]
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $::area_x) + abs($y - $::area_y)}]
    }
    if {$net ne "NULL" && ($best eq "NULL" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "coring eco: no net for $candidates"
  }
  return $best
}

set created {}
set new_nets {}
set touched {}
set released {}
set clocks {}
foreach line $edits {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line kind name pin signal
  switch $kind {
    cell {
      set master [$db findMaster $pin]
      if {$master eq "NULL"} {
        error "coring eco: no master $pin"
      }
      set inst [odb::dbInst_create $block $master [tnr_db_name $name]]
      lappend created [$inst getName]
    }
    connect {
      set iterm [[tnr_inst $name] findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $iterm disconnect
        dict set released [$old getName] $old
        dict set touched [$old getName] $old
      }
      if {[string match new:* $signal]} {
        set key [string range $signal 4 end]
        if {![dict exists $new_nets $key]} {
          dict set new_nets $key [odb::dbNet_create $block coring_net_[dict size $new_nets]]
        }
        set net [dict get $new_nets $key]
      } else {
        set net [tnr_existing_net [string range $signal 4 end]]
      }
      $iterm connect $net
      dict set touched [$net getName] $net
    }
    clock {
      dict set clocks $name $pin
    }
  }
}
global_connect
puts "coring eco: [llength $created] cells created, [dict size $new_nets] nets created"

# ----------------------------------------------------------------------------
# Cells left without loads
# ----------------------------------------------------------------------------

# A frozen gate goes once none of its outputs has a load. Registers,
# macros and clock gates stay.
proc tnr_loaded {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set work [dict values $released]
while {[llength $work]} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[tnr_loaded $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]
        || ![dict exists $frozen [$inst getName]]} {
      continue
    }
    set inputs {}
    set loaded 0
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || [$other_net isSpecial]} {
        continue
      }
      if {[$other isOutputSignal] && [tnr_loaded $other_net]} {
        set loaded 1
      }
      if {[$other isInputSignal]} {
        lappend inputs $other_net
      }
    }
    if {$loaded} {
      continue
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      dict set touched [$input getName] $input
      lappend work $input
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
set stream [open $::env(RESULTS_DIR)/coring_removed.txt w]
puts $stream [join $removed \n]
close $stream
puts "coring eco: [llength $removed] frozen cells removed (coring_removed.txt)"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# The new cells start in list order on a loose grid in the reserved area,
# so that gates of one cone start side by side, and the legalizer moves
# only them
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set width 0
foreach name $created {
  incr width [[[$block findInst $name] getMaster] getWidth]
}
set span [expr {[lindex $area 2] - [lindex $area 0] - 4 * $site_width}]
set rows [expr {int(ceil(2.5 * $width / double($span)))}]
set y [expr {max([lindex $area 1], $area_y - $rows * $row_height / 2)}]
set x [lindex $area 0]
foreach name $created {
  set inst [$block findInst $name]
  set step [expr {int(2.5 * [[$inst getMaster] getWidth])}]
  if {$x + $step > [lindex $area 0] + $span} {
    set x [lindex $area 0]
    incr y $row_height
  }
  $inst setLocation [expr {$x + 2 * $site_width}] $y
  $inst setPlacementStatus PLACED
  incr x $step
}

foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $frozen $name]
  }
}
check_placement -verbose

set inside 0
foreach name $created {
  lassign [[$block findInst $name] getLocation] x y
  if {$x >= [lindex $area 0] && $x <= [lindex $area 2] && $y >= [lindex $area 1] && $y <= [lindex $area 3]} {
    incr inside
  }
}
puts "coring eco: $inside of [llength $created] new cells inside the reserved area"

# ----------------------------------------------------------------------------
# Clocks of the new flops
# ----------------------------------------------------------------------------

# Source of a clock net above the tree's buffers and inverters
proc tnr_clock_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[[$inst getMaster] isSequential] || [llength $inputs] != 1} {
      return [$inst getName]
    }
    set net [lindex $inputs 0]
  }
}

# Each new flop takes the leaf clock net of the nearest frozen register of
# its reference's unit and clock, with at most four new flops on a net
set roots {}
set leaves {}
set used {}
dict for {name reference} $clocks {
  set reference_net [[[tnr_inst $reference] findITerm CLK] getNet]
  set root [tnr_clock_root $reference_net]
  set unit [string range $reference 0 [string last . $reference]]
  if {![dict exists $roots $unit,$root]} {
    set candidates {}
    foreach inst [$block getInsts] {
      if {![string match $unit* [$inst getName]] || ![dict exists $frozen [$inst getName]]} {
        continue
      }
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![[$inst getMaster] isSequential]} {
        continue
      }
      set net [$clock getNet]
      if {![dict exists $leaves [$net getName]]} {
        dict set leaves [$net getName] [tnr_clock_root $net]
      }
      if {[dict get $leaves [$net getName]] eq $root} {
        lappend candidates [list $inst $net]
      }
    }
    dict set roots $unit,$root $candidates
  }
  set flop [tnr_inst $name]
  lassign [$flop getLocation] fx fy
  set best {}
  set best_distance 0
  foreach candidate [dict get $roots $unit,$root] {
    lassign $candidate inst net
    if {[dict exists $used [$net getName]] && [dict get $used [$net getName]] >= 4} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  lassign $best inst net
  [$flop findITerm CLK] connect $net
  dict incr used [$net getName]
  dict set touched [$net getName] $net
  puts [format "coring eco: %s clocked from %s of %s, %.1f um away" $name [$net getName] [$inst getName] \
    [expr {$best_distance / double($um)}]]
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

foreach name $created {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "coring eco: [llength $created] cells created, [llength $removed] removed, $rerouted nets to reroute"

global_route -end_incremental -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_coring_congestion.rpt

orfs_write_db $::env(RESULTS_DIR)/$::env(TNR_ECO_OUT)
