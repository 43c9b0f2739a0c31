# Extraction of a routed database
# Expects LEVEL and EXTRACT_INPUT. Writes $build/<input>.spef and leaves the
# database as it is, since extraction drops the router's patches.

set level $::env(LEVEL)
set input $::env(EXTRACT_INPUT)
set ::clock_tree_built 1
source flow/common/open.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$input.spef
puts "extract: wrote $build/$input.spef"
