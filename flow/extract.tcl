# Parasitic extraction of a routed database, in a session of its own
# Extraction drops the detailed router's patches from the database that it
# reads. A stage that routes again after reading parasitics takes them from
# this session, so that its own database keeps every patch.
source flow/kit.tcl
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
