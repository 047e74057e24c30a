# Extraction of a routed database in a session of its own.
# A stage that goes on to change and write its database reads the SPEF
# from here, because extraction in the stage's own session changed its
# routing: a tile ECO that extracted before writing left five M2 shapes in
# the database that its DEF and GDS lacked (run tile-eco-7, sign-off lvs).
source [file dirname [info script]]/kit.tcl
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_home/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
