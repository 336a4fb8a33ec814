# Extraction in a session of its own: EXTRACT_IN (database) to EXTRACT_OUT
# (SPEF). extract_parasitics drops the router's patches from the wires of
# the database that it reads, so a stage that may write its wires back
# unrouted extracts them here and reads only the SPEF.
source $::env(FLOW_DIR)/scripts/kit.tcl
read_db $::env(EXTRACT_IN)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_OUT)
