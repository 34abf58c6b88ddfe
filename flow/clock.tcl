source [file join [file dirname [info script]] setup.tcl]
load_stage 6_dpl

set block [ord::get_db_block]
set_routing_resources

# CLOCK TREES
# The kit's fanout limit of 8 binds the tree as well, so leaf clusters hold at most 8 sinks.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none
set_propagated_clock [all_clocks]

# Port budgets count from the mean register arrival once the tree exists, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_constraints [file join $flow_dir scan_free.sdc]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

source [file join $flow_dir checks.tcl]
check_constraints
check_supply_pins

save_stage 7_cts
report_stage 7_cts
report_clock_skew >> $build_dir/7_cts.summary.rpt
