# ----------------------------------------------------------------------------
# check_floorplan.tcl    Floorplan and scan targets on the placed design
# ----------------------------------------------------------------------------

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}
proc note {message} {
  puts "  $message"
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

# export NAME = VALUE lines of the flow's settings, then any overrides
# given as TNR_SET="NAME=VALUE ..."
set settings {}
set config [open $::env(TNR_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
if {[info exists ::env(TNR_SET)]} {
  foreach pair $::env(TNR_SET) {
    lassign [split $pair =] name value
    dict set settings $name $value
  }
}
proc setting {name} {
  if {![dict exists $::settings $name]} {
    fail "setting $name is missing"
    return ""
  }
  return [dict get $::settings $name]
}

puts "Settings"
foreach {name expected} {MAX_ROUTING_LAYER M7 TNR_SCAN_CHAINS 32 TNR_UTILIZATION 52} {
  if {[setting $name] ne $expected} {
    fail "$name is [setting $name], expected $expected"
  }
}
if {[setting TNR_SCAN_MAX_LENGTH] > 500} {
  fail "TNR_SCAN_MAX_LENGTH is [setting TNR_SCAN_MAX_LENGTH], above 500"
}
if {[lindex [setting ASAP7_USE_VT] 0] eq "SLVT"} {
  fail "ASAP7_USE_VT puts SLVT first, so every flop and clock buffer would be SLVT"
}
note "routing M1..[setting MAX_ROUTING_LAYER], Vt [setting ASAP7_USE_VT]"

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

# The self-test reads a DEF against the platform's LEFs instead
if {[info exists ::env(TNR_FLOORPLAN_DEF)]} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
  foreach sram {fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_lef $lef_dir/$sram.lef
  }
  read_def $::env(TNR_FLOORPLAN_DEF)
  set block [ord::get_db_block]
  set start_block $block
  set placed 0
} else {
  read_db $::env(TNR_PLACED_DB)
  set block [ord::get_db_block]
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(TNR_FLOORPLAN_DB)
  set start_block [[$start_db getChip] getBlock]
  set placed 1
}
set dbu   [[$block getTech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Outline and utilization at the start
# ----------------------------------------------------------------------------

puts "Outline"
set die  [$block getDieArea]
set core [$block getCoreArea]
if {[$die dx] != [$die dy] || [$core dx] != [$core dy]} {
  fail [format "outline is not square: die %.2f x %.2f, core %.2f x %.2f um" \
    [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set start_core [$start_block getCoreArea]
set core_area [expr {[um [$start_core dx]] * [um [$start_core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {abs($utilization - 52.0) > 2.0} {
  fail [format "utilization at the start is %.1f%%, not 52 +- 2%%" $utilization]
}
note [format "die %.2f um, core %.2f um square, utilization %.1f%% (cells %.0f um2, macros %.0f um2)" \
  [um [$die dx]] [um [$core dx]] $utilization $cell_area $macro_area]

# ----------------------------------------------------------------------------
# Macros, keep-outs and blockages
# ----------------------------------------------------------------------------

puts "Macros"
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 16} {
  fail "[llength $macros] macros, expected 16"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$r xMax] &&
        [$r yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$r yMax]} {
      fail "row [$row getName] lies inside the keep-out of $name"
      break
    }
  }
  note [format "%-44s %-16s %8.3f %8.3f %s" $name [[$inst getMaster] getName] \
    [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}

# Each pin channel of a facing pair and the reserved area beside the fine
# tile buffers hold a soft blockage
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
proc soft_blockage_touches {box margin} {
  foreach b $::soft {
    if {[$b xMin] <= [$box xMax] + $margin && [$box xMin] - $margin <= [$b xMax] &&
        [$b yMin] < [$box yMax] && [$box yMin] < [$b yMax]} {
      return 1
    }
  }
  return 0
}
set margin [expr {round(3.0 * $dbu)}]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set in_pair [expr {$master in {fakeram7_2048x39 fakeram_256x128} || [string match *outgoing_ram* $name]}]
  if {($in_pair || [string match *fine_ram* $name]) && ![soft_blockage_touches [$inst getBBox] $margin]} {
    fail "no soft blockage beside $name"
  }
}
note "[llength $soft] soft blockages"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

puts "Pins"
set sides {west 0 east 0 south 0 north 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    pix_in_*  { set expected west }
    pix_out_* { set expected east }
    axi_*     { set expected south }
    default   { set expected north }
  }
  set side unplaced
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { set side west }
      if {[$box xMax] >= [$die xMax]} { set side east }
      if {[$box yMin] <= [$die yMin]} { set side south }
      if {[$box yMax] >= [$die yMax]} { set side north }
      set layer [[$box getTechLayer] getRoutingLevel]
      if {$layer > 7} {
        fail "pin $name is on [[$box getTechLayer] getName], above M7"
      }
    }
  }
  if {$side ne $expected} {
    fail "pin $name is on the $side edge, expected $expected"
  } else {
    dict incr sides $side
  }
}
note "pins west [dict get $sides west], east [dict get $sides east], south [dict get $sides south], north [dict get $sides north]"

# ----------------------------------------------------------------------------
# Power grid layers
# ----------------------------------------------------------------------------

puts "Grid"
foreach net_name {VDD VSS} {
  set layers {}
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          dict incr layers [[$shape getTechLayer] getName]
        }
      }
    }
  }
  foreach layer {M1 M2 M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "$net_name has no straps on $layer"
    }
  }
  note "$net_name straps on [lsort [dict keys $layers]]"
}

# ----------------------------------------------------------------------------
# Placed design: scan chains, signal layers and Vt mix
# ----------------------------------------------------------------------------

if {!$placed} {
  fail "no placed design to check scan chains and Vt mix"
} else {
  source [file dirname [info script]]/../flow/lib/trace.tcl

  puts "Scan"

  # Next chain element behind a net, through the buffers and delay cells
  # that repair added:
  # {flop INST} or {port NAME}
  proc scan_next {net} {
    set nets [list $net]
    for {set k 0} {$k < [llength $nets] && $k < 200} {incr k} {
      set current [lindex $nets $k]
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
          return [list flop $inst]
        }
        if {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend nets $output
          }
        }
      }
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          return [list port [$bterm getName]]
        }
      }
    }
    return {port ""}
  }
  set domains {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set domains [$inst getName] [tnr::clock_domain $inst]
    }
  }
  set chained {}
  set lengths {}
  for {set chain 0} {$chain < 32} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set members {}
    set end ""
    while {$net ne "NULL" && [llength $members] <= 2000} {
      lassign [scan_next $net] kind next
      if {$kind ne "flop"} {
        set end $next
        break
      }
      lappend members $next
      set net [[$next findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
      fail "chain $chain from scan_in\[$chain\] ends at '$end', not scan_out\[$chain\]"
    }
    if {[llength $members] > 500} {
      fail "chain $chain has [llength $members] flops, above 500"
    }
    set clocks [lsort -unique [lmap inst $members {dict get $domains [$inst getName]}]]
    if {[llength $clocks] != 1} {
      fail "chain $chain mixes clock domains: $clocks"
    }
    if {[llength $members] && [tnr::first_stage [lindex $members end] $domains]} {
      fail "chain $chain ends on the synchronizer stage [[lindex $members end] getName]"
    }
    foreach inst $members {
      dict incr chained [$inst getName]
    }
    lappend lengths "$chain:[lindex $clocks 0]:[llength $members]"
  }
  set unchained 0
  dict for {name domain} $domains {
    if {![dict exists $chained $name]} {
      incr unchained
    } elseif {[dict get $chained $name] > 1} {
      fail "$name sits on more than one chain"
    }
  }
  if {$unchained} {
    fail "$unchained scan flops are on no chain"
  }
  note "[dict size $domains] scan flops, chains $lengths"

  puts "Signals and Vt"
  set high 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        incr high
        break
      }
    }
  }
  if {$high} {
    fail "$high signal nets are routed above M7"
  }
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  set share [expr {$cells ? 100.0 * $slvt / $cells : 0}]
  if {$share > 35.0} {
    fail [format "SLVT is %.1f%% of the cells, above 35%%" $share]
  }
  note [format "%d cells, SLVT %.1f%%" $cells $share]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: clean"
