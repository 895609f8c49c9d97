# ===========================================================================
# extract.tcl : parasitics of a routed database
# ===========================================================================

# Run in a session of its own, since extraction drops the router's patches
# from the database in memory

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/$::env(EXTRACT_INPUT).odb

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/$::env(EXTRACT_INPUT).spef
file delete $::env(TOP).totCap
