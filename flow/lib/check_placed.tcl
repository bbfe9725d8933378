# ----------------------------------------------------------------------------
# check_placed.tcl    Constraint, macro and supply checks on the placed design
# ----------------------------------------------------------------------------

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

foreach lib $::env(TNR_LIBS) {
  read_liberty $lib
}
read_db $::env(TNR_PLACED_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every object query in the SDC must match something. The queries are
# wrapped while the file is read, so an empty match names its line.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query tnr_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [tnr_QUERY {*}$args]
    if {![llength $found]} {
      set caller [info frame -1]
      set line [expr {[dict exists $caller line] ? [dict get $caller line] : "?"}]
      fail "SDC line $line: QUERY $args matches nothing"
    }
    return $found
  }]
}
source $::env(TNR_SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename tnr_$query $query
}

estimate_parasitics -placement

# Unconstrained endpoints, unclocked registers, loops and the like
set setup_report [sta::with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}]
if {[string trim $report] ne ""} {
  puts $report
  fail "check_setup is not clean"
}
set unconstrained [sta::with_output_to_variable paths {
  report_checks -unconstrained -format end -group_path_count 20
}]
if {[regexp -nocase {unconstrained} $paths]} {
  puts $paths
  fail "unconstrained paths remain"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % 1 || $y % 1} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "[expr {$open_supplies - 10}] more supply pins are open"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid of $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
  puts "check_placed: [llength $failures] failures"
  exit 1
}
puts "check_placed: clean"
