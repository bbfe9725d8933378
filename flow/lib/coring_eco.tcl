# ----------------------------------------------------------------------------
# coring_eco.tcl    Soft coring patch on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/trace.tcl
load_design $::env(TNR_ECO_IN) 5_route.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set um    [$block getDbUnitsPerMicron]

remove_fillers

# The block is routed globally before the edits, so that the changed nets
# are routed around the others and the timing below sees the wire of every
# net. The router skips nets that already have detailed wires, however, and
# its estimate then gives them no wire at all, so on a detail-routed
# database the timing is estimated from placement.
global_route
global_route -start_incremental
if {[grt::have_detailed_route $block]} {
  set parasitics placement
} else {
  set parasitics global_routing
}

# Frozen cells, their placement status and their places
set frozen {}
set places {}
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [$inst getPlacementStatus]
  dict set places [$inst getName] [$inst getLocation]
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

# Existing net named by one of its driver pins, the one nearest the area.
# A hold delay cell comes last, because a new load behind it takes on its
# delay and slows the frozen path that it was put on for.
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
      if {[string match HB* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} {
        set distance [expr {$distance + 1e9}]
      }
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
set scan_flops {}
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

      # New flops are made as the scan twins that scan_insert.tcl gives
      # the frozen ones, so that the legalizer places the wider cell
      if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $pin -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$master eq "NULL"} {
          error "coring eco: no scan flop for $pin"
        }
      }
      set inst [odb::dbInst_create $block $master [tnr_db_name $name]]
      lappend created [$inst getName]
      if {[string match SDFH* [$master getName]]} {
        lappend scan_flops [$inst getName]
      }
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
puts "coring eco: [llength $created] cells created ([llength $scan_flops] scan flops), [dict size $new_nets] nets created"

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

# Frozen registers of a reference register's unit on the same clock root,
# each with its leaf net, kept per unit and root in tnr_roots
set tnr_roots {}
set tnr_leaves {}
proc tnr_unit_registers {reference} {
  set block [ord::get_db_block]
  set root [tnr_clock_root [[[tnr_inst $reference] findITerm CLK] getNet]]
  set unit [string range $reference 0 [string last . $reference]]
  if {![dict exists $::tnr_roots $unit,$root]} {
    set candidates {}
    foreach inst [$block getInsts] {
      if {![string match $unit* [$inst getName]] || ![dict exists $::frozen [$inst getName]]} {
        continue
      }
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![[$inst getMaster] isSequential]} {
        continue
      }
      set net [$clock getNet]
      if {![dict exists $::tnr_leaves [$net getName]]} {
        dict set ::tnr_leaves [$net getName] [tnr_clock_root $net]
      }
      if {[dict get $::tnr_leaves [$net getName]] eq $root} {
        lappend candidates [list $inst $net]
      }
    }
    dict set ::tnr_roots $unit,$root $candidates
  }
  return [list $unit $root]
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the centre of the cells that it connects to, found
# over a few passes, and the legalizer then moves only new cells to free
# sites nearby. The coring logic is held inside the reserved area, on the
# side that faces the cells that it connects to. On run 34's edit session,
# where the cells started on a grid in the middle of the area, the legs
# from the detail registers to the area and back ran 110 um, and
# repair_design buffered them with 4 to 7 cells each.
#
# Clock, scan and scan-enable pins do not place a cell, since those nets
# are chosen after placement, and nor do nets of more than 16 pins.
proc tnr_place_neighbours {inst} {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 16} {
      continue
    }
    foreach other $pins {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [[$other getMTerm] getName] ni {CLK SE SI}} {
        lappend neighbours $other_inst
      }
    }
  }
  return $neighbours
}

# A new flop whose unit has no register on its clock root within 60 um of
# the area (the threshold register of the APB unit and its copy in the
# core's register file) starts on the register of its unit and root that is
# nearest the area, so that it hangs on a leaf of its own unit's tree. In
# run 23's ECO, placed in the area, they were clocked from leaves 90 to
# 120 um away (132.5 ps of clock-pin slew at TT), and a clock buffer beside
# them moved their clock against their neighbours (runs 25 and 26).
set far_limit [expr {60 * $um}]
set far {}
dict for {name reference} $clocks {
  lassign [tnr_unit_registers $reference] unit root
  set home {}
  set home_distance 0
  foreach candidate [dict get $tnr_roots $unit,$root] {
    lassign [[lindex $candidate 0] getLocation] rx ry
    set distance [expr {abs($rx - $area_x) + abs($ry - $area_y)}]
    if {$home eq {} || $distance < $home_distance} {
      set home [list $rx $ry]
      set home_distance $distance
    }
  }
  if {$home ne {} && $home_distance > $far_limit} {
    set inst [tnr_inst $name]
    $inst setLocation {*}$home
    $inst setPlacementStatus PLACED
    dict set far [$inst getName] 1
  }
}

# New flops outside the blend belong to unchanged RTL that the frozen
# synthesis removed as unused, such as the SPARE copy that each input
# sample carries from the register file through the pin register and skid
# buffer to the sequencer. They are placed like the logic that they join,
# at the centre of what they connect to, and not held in the area. Held
# there, run 37's were 40 to 120 um from that logic, and repair_design
# added 366 cells.
set outside_blend {}
foreach name $created {
  if {![dict exists $far $name] && ![string match u_blend.* $name] &&
      [[[$block findInst $name] getMaster] isSequential]} {
    dict set outside_blend $name 1
  }
}
puts "coring eco: [dict size $outside_blend] new flops outside the blend are placed by their connections"

# Cells that stay outside the area: the gates whose new loads, through
# other new gates, are only such flops (their enable and capture logic, on
# run 34 placed in the area 130 um from their flops), and new flops that
# connect only to frozen cells (reference_3, a delay of the reference
# sample between two frozen registers of the fine lane). All others are
# held inside the area.
set free [dict merge $far $outside_blend]
foreach name $created {
  if {[dict exists $free $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {[[$inst getMaster] isSequential]} {
    set only_frozen 1
    foreach neighbour [tnr_place_neighbours $inst] {
      if {![dict exists $frozen [$neighbour getName]]} {
        set only_frozen 0
      }
    }
    if {$only_frozen} {
      dict set free $name 1
    }
    continue
  }
  set loads {}
  set seen [dict create $name 1]
  set work [list $inst]
  while {[llength $work]} {
    set cell [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set load_inst [$load getInst]
        set load_name [$load_inst getName]
        if {![$load isInputSignal] || [dict exists $frozen $load_name] || [dict exists $seen $load_name]} {
          continue
        }
        dict set seen $load_name 1
        if {[[$load_inst getMaster] isSequential]} {
          lappend loads $load_name
        } else {
          lappend work $load_inst
        }
      }
    }
  }
  if {[llength $loads]} {
    set all_far 1
    foreach load $loads {
      if {![dict exists $far $load] && ![dict exists $outside_blend $load]} {
        set all_far 0
      }
    }
    if {$all_far} {
      dict set free $name 1
    }
  }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set neighbours {}
foreach name $created {
  dict set neighbours $name [tnr_place_neighbours [$block findInst $name]]
  if {![dict exists $far $name]} {
    [$block findInst $name] setLocation $area_x $area_y
    [$block findInst $name] setPlacementStatus PLACED
  }
}
for {set pass 0} {$pass < 40} {incr pass} {
  foreach name $created {
    if {[dict exists $far $name] || ![llength [dict get $neighbours $name]]} {
      continue
    }
    set inst [$block findInst $name]
    set xs 0.0
    set ys 0.0
    foreach neighbour [dict get $neighbours $name] {
      lassign [$neighbour getLocation] ox oy
      set xs [expr {$xs + $ox}]
      set ys [expr {$ys + $oy}]
    }
    set count [llength [dict get $neighbours $name]]
    set x [expr {round($xs / $count)}]
    set y [expr {round($ys / $count)}]
    if {![dict exists $free $name]} {
      set x [expr {min(max($x, [lindex $area 0] + 2 * $site_width), [lindex $area 2] - [[$inst getMaster] getWidth] - 2 * $site_width)}]
      set y [expr {min(max($y, [lindex $area 1]), [lindex $area 3] - $row_height)}]
    }
    $inst setLocation $x $y
  }
}
set held [expr {[llength $created] - [dict size $free]}]
puts "coring eco: [dict size $far] new flops start beside their unit, [expr {[dict size $free] - [dict size $far]}] cells outside the area beside the cells that they connect, $held held in the area"

# Frozen cells are locked while the legalizer runs, so that only new cells
# move
proc tnr_place_new {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::frozen [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::frozen $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [dict get $::frozen $name]
    }
  }
  check_placement -verbose
}
tnr_place_new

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

# Each new flop takes the leaf clock net of the nearest frozen register of
# its reference's unit and clock, with at most four new flops on a net
set used {}
dict for {name reference} $clocks {
  lassign [tnr_unit_registers $reference] unit root
  set flop [tnr_inst $name]
  lassign [$flop getLocation] fx fy
  set best {}
  set best_distance 0
  foreach candidate [dict get $::tnr_roots $unit,$root] {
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
# Scan chains of the new flops
# ----------------------------------------------------------------------------

# Scan flop or scan_in port that drives a net, through buffers and
# inverters that hold repair or the enable tree put on the chain
proc tnr_scan_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set source [tnr::driver $net]
    if {$source eq "" || [string match "*BTerm*" $source]} {
      return $source
    }
    set cell [$source getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDFH* $master]} {
      return $cell
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# Frozen links, each flop to the next one on its chain
set scan_limit $::env(TNR_SCAN_MAX_LENGTH)
set starts {}
set next {}
set frozen_scan {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $frozen [$inst getName]]} {
    continue
  }
  lappend frozen_scan $inst
  set source [tnr_scan_source [[$inst findITerm SI] getNet]]
  if {$source eq ""} {
    error "coring eco: [$inst getName] has no scan flop or scan_in port behind its SI"
  } elseif {[string match "*BTerm*" $source]} {
    dict set starts [$source getName] $inst
  } elseif {[dict exists $next [$source getName]]} {
    error "coring eco: [$source getName] feeds two scan inputs"
  } else {
    dict set next [$source getName] $inst
  }
}

set links {}
set lengths {}
set room {}
set chain_domains {}
set on_chains 0
for {set chain 0} {$chain < $::env(TNR_SCAN_CHAINS)} {incr chain} {
  if {![dict exists $starts "scan_in\[$chain\]"]} {
    error "coring eco: no flop after scan_in\[$chain\]"
  }
  set inst [dict get $starts "scan_in\[$chain\]"]
  dict set chain_domains $chain [tnr::clock_domain $inst]
  set length 1
  while {[dict exists $next [$inst getName]]} {
    set following [dict get $next [$inst getName]]
    set net [[$following findITerm SI] getNet]
    lassign [[[tnr::driver $net] getInst] getLocation] x y
    lappend links [list $chain $inst $following $net $x $y {*}[$following getLocation]]
    set inst $following
    incr length
  }
  dict set lengths $chain $length
  dict set room $chain [expr {$scan_limit - $length}]
  incr on_chains $length
}
if {$on_chains != [llength $frozen_scan]} {
  error "coring eco: [llength $frozen_scan] frozen scan flops, $on_chains of them on chains"
}

# Each new flop joins the link of its own clock domain that it lengthens
# least, on a chain with room. The link's wire starts at the driver of the
# next flop's SI, which is a buffer where hold repair put one.
set joins {}
set sources {}
foreach name $scan_flops {
  set flop [$block findInst $name]
  set domain [tnr::clock_domain $flop]
  lassign [$flop getLocation] nx ny
  set best {}
  set best_cost 0
  foreach link $links {
    lassign $link chain first second net fx fy sx sy
    if {[dict get $chain_domains $chain] ne $domain || [dict get $room $chain] <= 0} {
      continue
    }
    set cost [expr {abs($nx - $fx) + abs($ny - $fy) + abs($sx - $nx) + abs($sy - $ny)
                    - abs($sx - $fx) - abs($sy - $fy)}]
    if {$best eq {} || $cost < $best_cost} {
      set best $link
      set best_cost $cost
    }
  }
  if {$best eq {}} {
    error "coring eco: no $domain chain has room for $name"
  }
  set second [lindex $best 2]
  dict lappend joins [$second getName] $flop
  dict set sources [$second getName] $best
  dict incr room [lindex $best 0] -1
}

# Several new flops on one link go in nearest-first order from its start
set inserted 0
dict for {second_name flops} $joins {
  lassign [dict get $sources $second_name] chain first second net x y
  set previous $net
  set path [list [$first getName]]
  while {[llength $flops]} {
    set nearest 0
    set nearest_distance -1
    for {set k 0} {$k < [llength $flops]} {incr k} {
      lassign [[lindex $flops $k] getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest $k
        set nearest_distance $distance
      }
    }
    set flop [lindex $flops $nearest]
    set flops [lreplace $flops $nearest $nearest]
    [$flop findITerm SI] connect $previous
    dict set touched [$previous getName] $previous
    set qn [$flop findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$flop getName]_scan_qn"]
    }
    set previous [$qn getNet]
    lappend path [$flop getName]
    lassign [$flop getLocation] x y
    incr inserted
  }
  set si [$second findITerm SI]
  $si disconnect
  $si connect $previous
  dict set touched [$previous getName] $previous
  lappend path [$second getName]
  puts "coring eco: scan chain $chain, [join $path { -> }]"
}
if {$inserted != [llength $scan_flops]} {
  error "coring eco: $inserted of [llength $scan_flops] new flops on chains"
}
dict for {chain length} $lengths {
  set final [expr {$scan_limit - [dict get $room $chain]}]
  if {$final != $length} {
    puts [format "coring eco: scan chain %2d  %-4s %4d -> %4d flops" $chain [dict get $chain_domains $chain] $length $final]
  }
}

# Scan enable comes from the enable tree's leaf net of the nearest frozen
# scan flop, at most four new flops on a net, because the port net only
# feeds the tree's root buffer
set enable_used {}
foreach name $scan_flops {
  set flop [$block findInst $name]
  lassign [$flop getLocation] nx ny
  set best NULL
  set best_distance 0
  foreach inst $frozen_scan {
    set net [[$inst findITerm SE] getNet]
    if {[dict exists $enable_used [$net getName]] && [dict get $enable_used [$net getName]] >= 4} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $nx) + abs($y - $ny)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$flop findITerm SE] connect $best
  dict incr enable_used [$best getName]
  dict set touched [$best getName] $best
}
puts "coring eco: scan enable of [llength $scan_flops] new flops from [dict size $enable_used] leaf nets"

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

# ----------------------------------------------------------------------------
# Timing of the new paths
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -$::parasitics

# Worst slack through the pins of the new cells, then over the block, both
# corners
proc tnr_slack_report {when} {
  set setup 1e30
  set hold 1e30
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::frozen [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set setup [expr {min($setup, [get_property $pin slack_max])}]
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
  }
  puts [format "coring eco %s: new paths setup %.1f ps, hold %.1f ps; block setup %s ps, hold %s ps" $when \
    $setup $hold [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]
  return [list $setup $hold]
}
tnr_slack_report "before repair"

# Repairs stay on the new paths. Nets without a new cell are dont-touch
# while they run, and so are the frozen cells in kept and those that are
# no load of the other nets. Those loads stay open, because a repair stops
# on a buffer ahead of a dont-touch load pin (RSZ-3006).
proc tnr_hold_frozen {kept} {
  set block [ord::get_db_block]
  set held {}
  set open_loads {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set open 0
    foreach iterm [$net getITerms] {
      if {![dict exists $::frozen [[$iterm getInst] getName]]} {
        set open 1
        break
      }
    }
    if {!$open} {
      $net setDoNotTouch 1
      lappend held $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict set open_loads [[$iterm getInst] getName] 1
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::frozen $name] && ![$inst isDoNotTouch]
        && (![dict exists $open_loads $name] || $name in $kept)} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  return $held
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# One repair on the new paths. A frozen cell that it resized gets its own
# master back, since a wider cell would overlap its locked neighbours, and
# the repair runs once more with that cell kept.
proc tnr_repair {label args} {
  set block [ord::get_db_block]
  set count [llength [$block getInsts]]
  global_route -start_incremental
  set kept {}
  for {set pass 0} {$pass < 2} {incr pass} {
    set held [tnr_hold_frozen $kept]
    {*}$args
    foreach object $held {
      $object setDoNotTouch 0
    }
    set restored {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $::frozen $name] && [[$inst getMaster] getName] ne [dict get $::masters $name]} {
        replace_cell $name [dict get $::masters $name]
        lappend restored $name
      }
    }
    if {![llength $restored]} {
      break
    }
    puts "coring eco: $label resized [llength $restored] frozen cells, restored"
    lappend kept {*}$restored
  }
  puts "coring eco: $label added [expr {[llength [$block getInsts]] - $count}] cells"
}

# Route and parasitics of what a repair added. The incremental window
# opens ahead of the repair, since the global router routes only the nets
# that change inside it: nets that repair_design made before the window
# had no guides and no wires after the detailed route (94 nets in run 23).
source [file dirname [info script]]/route_pre.tcl
proc tnr_route_repairs {} {
  tnr::rows_for_new_cells $::frozen
  tnr_place_new
  global_route -end_incremental
  estimate_parasitics -$::parasitics
}

# The synthesized cones come without the flow's buffering of long and
# high-fanout nets
# Repair margins of the new paths
# The edit session sees the new nets only on placement estimates. On run
# 23's ECO the extraction read 40 ps less setup than the estimate on the
# coring's carry chain and up to 237 ps of slew on pins that the 20% margin
# had kept under 160 ps, so the margins here carry those gaps. Hold on the
# new scan links, where almost every hold buffer goes, read at most 10.4 ps
# less at FF on run 40's extraction than on this estimate (median 0.8 ps
# more, 153 links), now that new flops hang on leaves beside them. Run 23's
# gap of 17 ps came from flops clocked from leaves 90 to 120 um away.
set setup_margin [expr {$::env(SETUP_SLACK_MARGIN) + 40}]
set hold_margin  [expr {$::env(HOLD_SLACK_MARGIN) + 11}]
set slew_margin  35

tnr_repair "repair_design" repair_design -slew_margin $slew_margin -cap_margin $::env(CAP_MARGIN) -verbose
tnr_route_repairs
lassign [tnr_slack_report "after repair_design"] setup hold

# Setup is repaired only where a new path is inside the flow's margin.
# Pin swaps, clones and buffer removal are left out, since they would tie
# an open frozen load to a dont-touch net (ODB-0373).
if {$setup < $setup_margin} {
  tnr_repair "setup repair" repair_timing -setup \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
  tnr_route_repairs
  tnr_slack_report "after setup repair"
}

tnr_repair "hold repair" repair_timing -hold \
  -setup_margin $setup_margin -hold_margin $hold_margin -verbose

# repair_timing -hold can leave a few endpoints under its margin
# (RSZ-0064). On run 35's edit session one new scan link (lead_slot to
# slot_threshold[1][3], 82 um, its capture clock 40 ps late) stayed at
# 5.8 ps against the 30 ps asked, with no buffer added in 250 iterations.
# Each input pin of a register on a net with a new cell that is still under
# the margin gets a BUFx2 in front of it, at most three rounds, where its
# setup has 60 ps beyond the setup margin to give.
proc tnr_mend_hold {hold_margin setup_margin} {
  set block [ord::get_db_block]
  set mended 0
  for {set round 0} {$round < 3} {incr round} {
    set short {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "CLK"} {
          continue
        }
        set open 0
        foreach other [$net getITerms] {
          if {![dict exists $::frozen [[$other getInst] getName]]} {
            set open 1
          }
        }
        if {!$open} {
          continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} {
          continue
        }
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold < $hold_margin && $setup > $setup_margin + 60} {
          lappend short [list $pin $net $hold]
        }
      }
    }
    if {![llength $short]} {
      break
    }
    foreach item $short {
      lassign $item pin net hold
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -load_pins $pin \
        -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
      puts [format "coring eco: hold mend %d on %s (%.1f ps)" $mended [get_full_name $pin] $hold]
      incr mended
    }
    estimate_parasitics -$::parasitics
  }
  puts "coring eco: hold mend added $mended cells"
}
tnr_mend_hold $hold_margin $setup_margin

# ----------------------------------------------------------------------------
# Placement and routing of the repairs
# ----------------------------------------------------------------------------

tnr_route_repairs
tnr_slack_report "routed"
report_check_types -max_slew -max_capacitance -max_fanout

# Counts against the ECO's goals
set added 0
set moved 0
set resized 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen $name]} {
    incr added
    lappend changed $inst
    continue
  }
  if {[$inst getLocation] ne [dict get $places $name]} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne [dict get $masters $name]} {
    incr resized
    lappend changed $inst
  }
}
puts "coring eco: $added cells added, [llength $removed] frozen cells removed, $moved frozen cells moved, $resized resized"
if {$moved} {
  error "coring eco: $moved frozen cells moved"
}

# Every net with two pins or more needs a guide for the detailed route
set unguided {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL" && ![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "coring eco: [llength $unguided] nets without wires or guides: [lrange $unguided 0 9]"
}

# Nets of new and resized cells go to the detailed route without wires
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

orfs_write_db $::env(RESULTS_DIR)/$::env(TNR_ECO_OUT)
