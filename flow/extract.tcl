source flow/common.tcl

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and the database is not written back.
set stage $::env(EXTRACT_STAGE)
read_db $build/$stage.odb
read_libraries
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build/$stage.spef
puts "extract: wrote $build/$stage.spef"
