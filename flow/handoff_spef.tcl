# prec_slice parasitics

source [file dirname [info script]]/settings.tcl

set database $::env(HANDOFF_DB)
set spef $::env(HANDOFF_SPEF)
read_db $database

# Extract the routed wires
# ASAP7 has one set of extraction rules, so this one extraction serves SS, TT and FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef

# Clear the date in the header, so that two builds of one database give the same file
exec sed -i {1,10s/^\*DATE .*/*DATE ""/} $spef
puts "handoff_spef: [llength [[ord::get_db_block] getNets]] nets extracted into $spef"
