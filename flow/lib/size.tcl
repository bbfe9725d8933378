# ----------------------------------------------------------------------------
# size.tcl    Utilization of the synthesized netlist on the outline
# ----------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# Cell and macro area
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }

  # Every DFFHQN becomes an SDFH of the same drive after the floorplan,
  # so the area counts the scan flop
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1e6}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# Fixed core from the flow settings
lassign $::env(CORE_AREA) x0 y0 x1 y1
lassign $::env(DIE_AREA) dx0 dy0 dx1 dy1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
set planned   $::env(TNR_UTILIZATION)
set measured  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set out [open $::env(TNR_SIZE_REPORT) w]
puts $out [format "cells %.1f um2, %d flops, macros %.1f um2" $cell_area $flops $macro_area]
puts $out [format "core %.2f x %.2f um, die %.2f x %.2f um" \
  [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}]]
puts $out [format "utilization %.1f%%, planned %s%%" $measured $planned]
close $out
puts [read [open $::env(TNR_SIZE_REPORT)]]
