# ------------------------------------------------------------------
# eco_extract.tcl  Parasitics of the routed block for the ECO
# ------------------------------------------------------------------

# A session of its own, because extraction drops the router's patches
# from the database in memory, and the ECO writes its database.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(NOCTULE_FLOW)/layer_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
