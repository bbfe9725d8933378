# ----------------------------------------------------------------------------
# route_pre.tcl    Repair buffers kept on rows at global route
# ----------------------------------------------------------------------------

namespace eval tnr {}

proc tnr::instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Row pieces by row index, from the core's lower edge
proc tnr::row_index {block} {
  set rows {}
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_y0 [[$block getCoreArea] yMin]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [expr {([$box yMin] - $core_y0) / $height}] [list [$box xMin] [$box xMax]]
  }
  return [list $rows $height $core_y0]
}

# Nearest lower-left corner on a row that holds the whole cell
proc tnr::row_point {block inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_distance 1e30
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best [list $row_x [$box yMin]]
      set best_distance $distance
    }
  }
  return $best
}

# repair_design splits long wires at points on their global routes. A net
# to an SRAM pin at the north end of a pin channel runs over the base-store
# band, which has no rows for 166 um, and a repeater put there lies beyond
# the detailed placer's reach of 27 um (DPL-0036). Each new cell that is
# not over a row is therefore moved to the nearest row point first.
proc tnr::rows_for_new_cells {before} {
  set block [ord::get_db_block]
  lassign [tnr::row_index $block] rows height core_y0
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set index [expr {($y - $core_y0) / $height}]
    set on_row 0
    if {($y - $core_y0) % $height == 0 && [dict exists $rows $index]} {
      foreach span [dict get $rows $index] {
        lassign $span x0 x1
        if {$x >= $x0 && $x + [[$inst getMaster] getWidth] <= $x1} {
          set on_row 1
          break
        }
      }
    }
    if {$on_row} {
      continue
    }
    lassign [tnr::row_point $block $inst $x $y] row_x row_y
    puts [format "route_pre: %s from %.3f %.3f to %.3f %.3f" [$inst getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$row_x / 1000.0}] [expr {$row_y / 1000.0}]]
    $inst setLocation $row_x $row_y
    incr moved
  }
  puts "route_pre: $moved new cells moved onto rows"
}

# The stock steps are wrapped, so that the flow's own detailed placement
# after each repair finds every new cell on a row
if {[info procs ::tnr::stock_repair_design_helper] eq ""} {
  rename ::repair_design_helper ::tnr::stock_repair_design_helper
  rename ::repair_timing_helper ::tnr::stock_repair_timing_helper
}

proc ::repair_design_helper {} {
  set before [tnr::instance_names]
  tnr::stock_repair_design_helper
  tnr::rows_for_new_cells $before
}

proc ::repair_timing_helper {args} {
  set before [tnr::instance_names]
  tnr::stock_repair_timing_helper {*}$args
  tnr::rows_for_new_cells $before
}
