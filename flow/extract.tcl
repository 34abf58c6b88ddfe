source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(FLOW_THREADS)
read_db $build_dir/$::env(EXTRACT_STAGE).odb

# The kit's OpenRCX rules. Extraction drops the router's patches, so it runs in a session of its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build_dir/$::env(EXTRACT_STAGE).spef
