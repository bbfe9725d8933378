# ----------------------------------------------------------------------------
# place_post.tcl    scan_mode buffer tree, supply pins of new cells
# ----------------------------------------------------------------------------

# Repair skips a net under case analysis, which left scan_mode driving the
# test enables of every clock gate from its pin (1.96 ns of slew). Its tree
# is built here with the case analysis lifted for the repair alone.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
check_placement -verbose

global_connect
