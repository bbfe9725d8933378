# ----------------------------------------------------------------------------
# place_post.tcl    port buffers at their pins, scan_mode buffer tree,
#                   supply pins of new cells
# ----------------------------------------------------------------------------

# buffer_ports adds the port buffers before global placement, and the placer
# may leave one anywhere on the line from its pin to its logic, where the
# wire length is the same. In runs 16 and 20 the apb_prdata buffers sat
# beside the register file, 110 to 120 um from their pins on the north edge,
# and the 28 fF port wire gave up to 301 ps of slew at SS against the
# 200 ps limit. Extracted, no fix on the routed database could shorten that
# wire. Each port buffer more than 10 um from its pin therefore goes beside
# the pin here; the repair_design below buffers the longer wire that the
# move leaves on the inside, and detailed placement legalises.
set block [ord::get_db_block]
set um    [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set moved 0
set farthest 0.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [$inst isFixed]} {
    continue
  }
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($px - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($py - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$inst getLocation] old_x old_y
  set distance [expr {(abs($old_x - $x) + abs($old_y - $y)) / double($um)}]
  if {$distance <= 10.0} {
    continue
  }
  set farthest [expr {max($farthest, $distance)}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  incr moved
}
puts [format "place_post: %d port buffers moved beside their pins, the farthest by %.1f um" $moved $farthest]

# Repair skips a net under case analysis, which left scan_mode driving the
# test enables of every clock gate from its pin (1.96 ns of slew). Its tree
# is built here with the case analysis lifted for the repair alone.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
check_placement -verbose

# What the port buffers are left with after legalisation
set worst 0.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  lassign [$inst getLocation] x y
  set worst [expr {max($worst, (abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($um))}]
}
puts [format "place_post: farthest port buffer %.1f um from its pin after legalisation" $worst]

global_connect
