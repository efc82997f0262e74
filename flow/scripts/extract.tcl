# Extract a routed database's wires into a SPEF, in a session of its own
# Extraction drops the router's patches from the database in memory, so a stage that goes on to change
# and write the database reads its parasitics from this session instead.

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULT_SPEF)
