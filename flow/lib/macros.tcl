# ----------------------------------------------------------------------------
# macros.tcl    SRAM placement from the floorplan regions
# ----------------------------------------------------------------------------

source [file dirname [info script]]/regions.tcl

# Macros of one master whose names hold a word, in index order
proc tnr::macros {master {word ""}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*$word*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -command tnr::by_index $found]
}

# Lower-left corner snapped to the site columns and the M4 tracks, so that
# every macro pin sits on a track
proc tnr::place {name x y orientation} {
  set x [expr {$tnr::core_x0 + [tnr::snap [expr {$x - $tnr::core_x0 + 0.001}] $tnr::site]}]
  set y [tnr::snap $y 0.048]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  lappend tnr::placed [list $name $x $y $orientation]
}

# A facing pair: the west macro mirrored so that its pins face east across
# the channel, the east one in R0 with its pins facing west
proc tnr::place_pair {west east x y width} {
  tnr::place $west $x $y MY
  tnr::place $east [expr {$x + $width + $tnr::pin_channel}] $y R0
}

proc tnr::expect {names count what} {
  if {[llength $names] != $count} {
    error "macros: expected $count $what, found [llength $names]"
  }
}

set tnr::placed {}
set base     [tnr::macros fakeram7_2048x39 base_ram]
set prefetch [tnr::macros fakeram_256x128 prefetch_ram]
set outgoing [tnr::macros fakeram_256x64 outgoing_ram]
set fine     [tnr::macros fakeram_256x64 fine_ram]
set coarse   [tnr::macros fakeram7_128x64 coarse_ram]
tnr::expect $base 8 "base-store macros"
tnr::expect $prefetch 2 "prefetch macros"
tnr::expect $outgoing 2 "outgoing macros"
tnr::expect $fine 2 "fine tile buffers"
tnr::expect $coarse 2 "coarse tile buffers"

# North band, flush with the top edge: base 0 to 3 west, 4 to 7 east
lassign $tnr::base_size base_width base_height
set y [expr {$tnr::core_y1 - $base_height}]
tnr::place_pair [lindex $base 0] [lindex $base 1] $tnr::core_x0 $y $base_width
tnr::place_pair [lindex $base 2] [lindex $base 3] \
  [expr {$tnr::core_x0 + $tnr::base_pair_width}] $y $base_width
tnr::place_pair [lindex $base 4] [lindex $base 5] $tnr::north_east_x0 $y $base_width
tnr::place_pair [lindex $base 6] [lindex $base 7] \
  [expr {$tnr::north_east_x0 + $tnr::base_pair_width}] $y $base_width

# South edge, flush with the bottom edge
set width [lindex $tnr::prefetch_size 0]
tnr::place_pair {*}$prefetch \
  [expr {$tnr::prefetch_x1 - 2 * $width - $tnr::pin_channel}] $tnr::core_y0 $width
set width [lindex $tnr::buffer_size 0]
tnr::place_pair {*}$outgoing $tnr::outgoing_x0 $tnr::core_y0 $width

# Center: fine tile buffers stacked with pins facing west onto the blend
# lanes, coarse tile buffers stacked with pins facing east onto them.
# Abutted, the lowest pin of the upper macro lies on the lower macro's M4
# obstruction (a spacing marker that no routing can clear), so each stack
# keeps a gap of ten M4 tracks.
set stack_gap 0.48
lassign $tnr::buffer_size width height
set fine_x [expr {$tnr::center_x + $tnr::lane_half_width}]
tnr::place [lindex $fine 0] $fine_x $tnr::fine_y0 R0
tnr::place [lindex $fine 1] $fine_x [expr {$tnr::fine_y0 + $height + $stack_gap}] R0
set fine_top [expr {$tnr::fine_y0 + 2 * $height + $stack_gap}]

lassign $tnr::coarse_size coarse_width coarse_height
set coarse_x [expr {$tnr::center_x - $tnr::lane_half_width - $coarse_width}]
set coarse_y [expr {$tnr::fine_y0 + $height - $coarse_height}]
tnr::place [lindex $coarse 0] $coarse_x $coarse_y MY
tnr::place [lindex $coarse 1] $coarse_x [expr {$coarse_y + $coarse_height + $stack_gap}] MY

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

# Pin channels of the facing pairs carry only routing. The tap step removes
# their rows, and soft blockages mark them for global placement too.
foreach x0 [list $tnr::core_x0 [expr {$tnr::core_x0 + $tnr::base_pair_width}] \
               $tnr::north_east_x0 [expr {$tnr::north_east_x0 + $tnr::base_pair_width}]] {
  set x0 [expr {$x0 + $base_width}]
  create_blockage -soft -region [list $x0 $y [expr {$x0 + $tnr::pin_channel}] $tnr::core_y1]
}
foreach {x0 size} [list \
    [expr {$tnr::prefetch_x1 - [lindex $tnr::prefetch_size 0] - $tnr::pin_channel}] $tnr::prefetch_size \
    [expr {$tnr::outgoing_x0 + [lindex $tnr::buffer_size 0]}] $tnr::buffer_size] {
  create_blockage -soft -region [list $x0 $tnr::core_y0 \
    [expr {$x0 + $tnr::pin_channel}] [expr {$tnr::core_y0 + [lindex $size 1]}]]
}

# Reserved area for the coring change, east of the fine tile buffers
set reserved_x0 [expr {$fine_x + $width + 2.0}]
create_blockage -soft -region [list $reserved_x0 $tnr::fine_y0 \
  [expr {$reserved_x0 + $tnr::reserved_width}] $fine_top]

# Placement table for the reports
foreach entry $tnr::placed {
  lassign $entry name x y orientation
  puts [format "macro %-48s %8.3f %8.3f %s" $name $x $y $orientation]
}
