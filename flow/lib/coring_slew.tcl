# ----------------------------------------------------------------------------
# coring_slew.tcl    Slew swaps on the routed coring ECO's own extraction
# ----------------------------------------------------------------------------
#
#   TNR_ECO_IN    routed and filled ECO database (in RESULTS_DIR)
#   TNR_ECO_SPEF  its parasitics, from eco_extract.tcl
#   TNR_ECO_OUT   database after the swaps
#
# The edit session repairs the new nets on placement estimates. On run 30
# (the ECO on run 27's database) the extraction then read 11 pins over the
# 200 ps slew limit at SS, worst 214.1 ps, all on three nets: the outputs
# of the fine lane's write_data[0], [10] and [11] scan flops (SDFHx1, LVT),
# which now also drive the coring's gates in the reserved area, 30 um away.
# Each driver of a net that is near the limit on the extraction goes to its
# SLVT twin, which has the same footprint and pins, so no cell moves and no
# wire changes. A swap that costs a path through the driver its hold margin
# at either corner is undone. On run 30's signoff extraction the SLVT twin
# took those three nets from 214.1 to 186.0 ps at SS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TNR_ECO_IN) 5_route.sdc

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(TNR_SDC_FILE)
set_propagated_clock [all_clocks]

# ASAP7 has one set of extraction rules, read for both corners. After
# replace_cell the timer's view of the parasitics is unreliable (run 20 of
# the closing ECO), so the SPEF is read again after each group of swaps.
proc tnr_read_spef {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(TNR_ECO_SPEF)
  }
}
tnr_read_spef

# The SDC's limit (set_max_transition 200 in both modes), the share of it
# that is treated as reached, and the hold slack a swap must leave
set slew_limit  200.0
set slew_margin 5.0
set hold_guard  10.0
set candidate   [expr {$slew_limit * (1.0 - $slew_margin / 100.0)}]

# Pins over a slew in ps, read from the timer's own check with the limit
# set to that slew; the SDC's limit is set back afterwards
proc tnr_slew_pins {slew} {
  set file $::env(REPORTS_DIR)/coring_slew_pins.rpt
  set_max_transition $slew [current_design]
  sta::redirect_file_begin $file
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set_max_transition $::slew_limit [current_design]
  set pins {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit actual]} {
      dict set pins $pin $actual
    }
  }
  close $stream
  return $pins
}

proc tnr_report {when} {
  set pins [tnr_slew_pins $::slew_limit]
  set worst 0.0
  dict for {pin actual} $pins {
    set worst [expr {max($worst, $actual)}]
  }
  puts [format "coring slew %s: %d pins over %.0f ps, worst %s; setup %s ps, hold %s ps" $when \
    [dict size $pins] $::slew_limit [expr {[dict size $pins] ? [format "%.1f ps" $worst] : "none"}] \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]
}
tnr_report before

# Driver of each net with a pin near the limit
set drivers {}
dict for {name actual} [tnr_slew_pins $candidate] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "coring slew: no pin $name"
  }
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {![[$inst getMaster] isBlock]} {
        dict set drivers [$inst getName] [get_full_name $driver]
      }
    }
  }
}

# The SLVT twin of each driver, undone where hold through it falls under
# the guard or setup through it gets worse than before
set swapped {}
set undone {}
dict for {name output} $drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} {
    puts "coring slew: $name ($master) has no faster twin"
    continue
  }
  set pin [get_pins $output]
  set setup_before [get_property $pin slack_max]
  replace_cell $name ${base}_ASAP7_75t_SL
  tnr_read_spef
  set pin [get_pins $output]
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$hold < $hold_guard || $setup < min($setup_before, 0.0)} {
    replace_cell $name $master
    tnr_read_spef
    lappend undone $name
    puts [format "coring slew: %s back to %s, hold %.1f ps, setup %.1f ps" $name $master $hold $setup]
    continue
  }
  lappend swapped $name
  puts [format "coring slew: %s %s to SLVT, hold %.1f ps, setup %.1f ps" $name $master $hold $setup]
}
puts "coring slew: [llength $swapped] drivers to SLVT, [llength $undone] undone"
tnr_report after

# No cell moved and no wire changed, so the database is written as it is
orfs_write_db $::env(RESULTS_DIR)/$::env(TNR_ECO_OUT)
