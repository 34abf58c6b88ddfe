source [file join [file dirname [info script]] setup.tcl]
load_stage 5_gpl

set block [ord::get_db_block]
set_routing_resources

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Both corners are loaded, so one pass repairs setup at slow and hold at fast and slow. The hold margin
# covers the spread between placement estimates and extracted wires.
repair_timing -setup -setup_margin 0.0 -repair_tns 100

# Setup repair can string dozens of rebuffer cells in series on a side path and then fail on it. Every
# rebuffer cell that drives or is driven by another one is removed, and the paths are repaired again
# without new buffers.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set neighbours {}
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend neighbours [$iterm getInst]
    }
  }
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend neighbours [$iterm getInst]
    }
  }
  foreach neighbour $neighbours {
    if {[string match rebuffer* [$neighbour getName]]} {
      lappend chained [$inst getName]
      break
    }
  }
}
puts "rebuffer cells in chains: [llength $chained]"
if {[llength $chained]} {
  remove_buffers {*}$chained
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone"
}

repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

source [file join $flow_dir checks.tcl]
check_constraints
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/6_dpl.$net.grid.rpt
}

save_stage 6_dpl
report_stage 6_dpl

# CONGESTION
# A global route on the placed design, for its congestion report only. The database keeps no routes.
global_route -verbose -congestion_iterations 30 -congestion_report_file $build_dir/6_dpl.congestion.rpt -allow_congestion
