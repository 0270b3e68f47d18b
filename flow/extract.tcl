# extraction of a routed database in a session of its own: OpenRCX reorders the nets' wires in the database that it
# extracts and drops the detailed router's patches, so a session that goes on to edit, route or write the database
# must not extract it. Reads EXTRACT_DB, writes EXTRACT_SPEF.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
