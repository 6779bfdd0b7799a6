# prec_slice parasitic extraction of a routed database

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

# Extract in a session of its own
# Extraction drops the detailed router's patch wires from the database in memory, so a session that goes on
# to edit and save the database reads the SPEF instead.
read_db $::env(EXTRACT_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_OUT)
puts "extract: wrote $::env(EXTRACT_OUT)"
