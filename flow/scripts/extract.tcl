set ::clock_tree_built 1
set input_db $::env(EXTRACT_DB).odb
source flow/scripts/open.tcl
source flow/scripts/parasitics.tcl
read_extracted $build/$input_db $build/$::env(EXTRACT_DB).spef {slow 1.12 fast 0.88}
