# Parasitics of the routed database, in a session of their own: extraction
# rewrites the wires in memory and drops the router's patches, so the ECO
# session that edits and saves the database must never extract first.
source $::env(FLOW_DIR)/common.tcl
read_db $::env(ROUTE_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TECH_DIR)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/routed.spef
