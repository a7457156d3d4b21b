# Parasitics of the routed database for the timing ECO

# extract_parasitics drops the router's patches from the database in
# memory, so it runs in a session of its own that writes only the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source [file join [file dirname [info script]] eco_names.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
