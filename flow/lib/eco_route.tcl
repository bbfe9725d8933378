# ----------------------------------------------------------------------------
# eco_route.tcl    Detailed route and fill after the ECO edits
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_route.sdc

# Only the nets that eco.tcl left without wires are routed; the others
# keep their wires
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# The stage fails on any marker left
set markers 0
if {[file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "*violation type*" $line]} {
      incr markers
    }
  }
  close $report
}
puts "eco route: $markers markers"
if {$markers} {
  error "eco route: $markers router markers left"
}
if {![design_is_routed]} {
  error "eco route: unrouted nets left"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
