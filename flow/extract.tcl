# ==============================================================================
# extract.tcl  Extraction of a routed database into a SPEF file
# ==============================================================================

# Reads ECO_IN_ODB, extracts with the platform's rules (RCX_RULES) as the
# final report does, and writes ECO_SPEF. The database is not written: the
# extraction would be stored in it (see eco_clock.tcl).

set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_IN_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
