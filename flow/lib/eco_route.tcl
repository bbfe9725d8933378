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
puts "eco route: [tnr_unrouted] nets without wires before the detailed route"

# Nets that eco.tcl left without wires are routed; the others keep theirs.
# The router's first pass still visits the whole die.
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
