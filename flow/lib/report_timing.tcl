# ----------------------------------------------------------------------------
# report_timing.tcl    Slow-corner timing of a placed or built database
# ----------------------------------------------------------------------------

foreach lib $::env(TNR_LIBS) {
  read_liberty $lib
}
read_db $::env(TNR_DB)
source [file dirname [info script]]/setup.tcl
if {[info exists ::env(TNR_CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
source $::env(TNR_SDC_FILE)
estimate_parasitics -placement

puts "wns [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts "tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
report_checks -path_delay max -group_path_count 12 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
