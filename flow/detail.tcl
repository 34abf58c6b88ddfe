source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1
load_stage 8_grt

set block [ord::get_db_block]
set_routing_resources
if {![grt::have_routes]} {
  error "8_grt holds no global routes"
}

# DETAILED ROUTE
# Signals route on Metal2 to Metal5 and reach Metal1 only for pin access. TopMetal1 holds the grid.
# The router is stopped after 20 passes, so that a route that does not converge still reaches sign-off,
# which counts the violations left.
set route_options [list -verbose 1 -droute_end_iter 20 \
  -output_drc $build_dir/9_route.drc.rpt -drc_report_iter_step 10]
detailed_route {*}$route_options

# ANTENNAS
# The global-route stage placed diodes and jumpers; the ECO stage adds a diode at each pin that the
# detailed routes still leave over the rule.

# FILL
# Fill cells only, because decap cells placed after routing can break spacing to wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# CHECKS
check_antennas -report_file $build_dir/9_route.antenna.rpt
if {![design_is_routed]} {
  error "nets are left unrouted"
}
source [file join $flow_dir checks.tcl]
check_supply_pins

save_stage 9_route
estimate_parasitics -placement
report_stage 9_route
