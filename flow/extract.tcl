# ------------------------------------------------------------------------------
# extract.tcl : parasitics of the routed database for the timing ECO
# ------------------------------------------------------------------------------

# A session of its own, because extract_parasitics drops the router's
# patches from the database that it reads, which then cannot be routed on.
source $::env(PROJECT_ROOT)/flow/load.tcl
load_stage $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
