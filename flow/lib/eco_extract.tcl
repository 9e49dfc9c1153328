# Parasitics of a routed database for the ECO sessions, as sign-off extracts them. The
# session writes no database: extraction drops the router's patches from the database it runs
# on, and in top-10 an ECO session that wrote its database after extracting left three M2
# shapes that sign-off's LVS found missing from the GDS.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_SOURCE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
