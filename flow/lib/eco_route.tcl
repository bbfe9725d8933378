# ----------------------------------------------------------------------------
# eco_route.tcl    Detailed route and fill after one round of ECO edits
# ----------------------------------------------------------------------------
#
#   TNR_ECO_IN   database after eco.tcl's incremental global route
#   TNR_ECO_OUT  routed and filled database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TNR_ECO_IN) 5_route.sdc

set block [ord::get_db_block]

proc tnr_unrouted {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
# Whole reroute on the ECO's guides
# With the old wires kept, every router iteration still visits the whole
# die (27 to 38 minutes each in runs 18 and 19), and run 19 stopped in its
# third on DRT-1231 at an untouched scan pin. TNR_ECO_REROUTE = all drops
# every signal wire and keeps the global route's guides, so that the router
# does one clean route of the whole block as in the flow.
if {[info exists ::env(TNR_ECO_REROUTE)] && $::env(TNR_ECO_REROUTE) eq "all"} {
  set dropped 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  puts "eco route: wires of $dropped nets dropped, guides kept"
}
puts "eco route: [tnr_unrouted] nets without wires before the detailed route"

# Nets without wires are routed; the others keep theirs
set report $::env(REPORTS_DIR)/[file rootname $::env(TNR_ECO_OUT)]_drc.rpt
detailed_route -output_drc $report -verbose 1

# The stage fails on any marker or unrouted net left
set markers 0
if {[file exists $report]} {
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[string match "*violation type*" $line]} {
      incr markers
    }
  }
  close $stream
}
set unrouted [tnr_unrouted]
puts "eco route: $markers markers, $unrouted nets without wires"
if {$markers} {
  error "eco route: $markers router markers left"
}
if {$unrouted} {
  error "eco route: $unrouted nets left without wires"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$::env(TNR_ECO_OUT)
