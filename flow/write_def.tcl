source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/$::env(DEF_STAGE).odb
write_def $build_dir/$::env(DEF_STAGE).def
write_guides $build_dir/$::env(DEF_STAGE).guide
