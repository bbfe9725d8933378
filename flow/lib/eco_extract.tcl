# ----------------------------------------------------------------------------
# eco_extract.tcl    Parasitics of the routed database for an ECO round
# ----------------------------------------------------------------------------

# extract_parasitics rewrites every net's wire in the database (run 18: the
# shape count of 89,038 of 89,066 nets changed), and a detailed route of a
# database written after it saw about a million markers. The extraction
# therefore runs in a session of its own, which writes only the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TNR_ECO_IN) 5_route.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(TNR_ECO_SPEF)
