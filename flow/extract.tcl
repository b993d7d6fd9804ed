source flow/common.tcl
source flow/extraction.tcl

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and the database is not written back.
set stage $::env(EXTRACT_STAGE)
read_db $build/$stage.odb
read_libraries
extract_corners $build/$stage
puts "extract: wrote $build/$stage.spef and one for each corner"
