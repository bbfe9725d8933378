# ----------------------------------------------------------------------------
# regions.tcl    Floorplan regions in microns, from the core outline
# ----------------------------------------------------------------------------

namespace eval tnr {
  set block [ord::get_db_block]
  set dbu   [[$block getTech] getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set die   [$block getDieArea]

  variable die_side  [expr {double([$die dx]) / $dbu}]
  variable core_x0   [expr {double([$core xMin]) / $dbu}]
  variable core_y0   [expr {double([$core yMin]) / $dbu}]
  variable core_x1   [expr {double([$core xMax]) / $dbu}]
  variable core_y1   [expr {double([$core yMax]) / $dbu}]
  variable center_x  [expr {($core_x0 + $core_x1) / 2}]

  # Macro outlines (width, height), the widths rounded up to whole sites
  # so that every derived position falls on the site grid
  variable site 0.054
  variable base_size     [list [expr {ceil(20.33 / $site) * $site}] 166.6]
  variable prefetch_size [list [expr {ceil(16.72 / $site) * $site}] 84.0]
  variable buffer_size   [list [expr {ceil(16.72 / $site) * $site}] 42.0]
  variable coarse_size   [list [expr {ceil(16.72 / $site) * $site}] 21.6]

  # Pin channel between the two macros of a facing pair
  variable pin_channel [expr {round(12.0 / $site) * $site}]

  # North band: four base-store macros in each corner, as two facing pairs
  variable base_pair_width [expr {2 * [lindex $base_size 0] + $pin_channel}]
  variable north_west_x1   [expr {$core_x0 + 2 * $base_pair_width}]
  variable north_east_x0   [expr {$core_x1 - 2 * $base_pair_width}]
  variable north_band_y0   [expr {$core_y1 - [lindex $base_size 1]}]

  # South edge: prefetch pair west and outgoing pair east of the AXI pins
  variable south_pair_offset [expr {round(48.0 / $site) * $site}]
  variable prefetch_x1 [expr {$center_x - $south_pair_offset}]
  variable outgoing_x0 [expr {$center_x + $south_pair_offset}]

  # Center: coarse column west and fine column east of the blend lanes,
  # with the reserved area for the coring change east of the fine column
  variable lane_half_width [expr {round(14.0 / $site) * $site}]
  variable fine_y0       [expr {$north_band_y0 - 2 * [lindex $buffer_size 1] - 2.0}]
  variable reserved_width 20.0

  # Snap a coordinate down to a grid, in microns
  proc snap {value grid} {
    return [expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}]
  }

  # Numbers in a name, for ordering instances by their index
  proc name_index {name} {
    return [regexp -all -inline {\d+} $name]
  }

  proc by_index {a b} {
    foreach x [name_index $a] y [name_index $b] {
      if {$x eq ""} { return -1 }
      if {$y eq ""} { return 1 }
      if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
    }
    return [string compare $a $b]
  }
}
