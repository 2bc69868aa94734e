# EXTRACTION IN A SESSION OF ITS OWN
# Extracts the routed database ODB into SPEF with the kit's rules and writes
# nothing else. The extraction rewrites the database's wire encoding in its
# session. A database written after it streams to a DEF whose paths KLayout
# joins where they have short end pieces, and wire pieces go missing from the
# GDS. A stage that edits and writes a routed database therefore takes its
# extraction from here.
source flow/scripts/tech.tcl
source flow/backend.tcl
set_thread_count $thread_count
read_db $::env(ODB)
# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
