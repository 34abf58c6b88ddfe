source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir sites_lib.tcl]
set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1
load_stage 9_route

set block [ord::get_db_block]
set_routing_resources
source [file join $flow_dir checks.tcl]
source [file join $flow_dir eco_lib.tcl]

# EXTRACTED TIMING
# The routed database's parasitics come from a session of their own, read at both corners.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/9_route.spef
}

proc violations {} {
  set count 0
  foreach clock {clk_core clk_cfg} {
    foreach {corner side} {slow max slow min fast min} {
      incr count [lindex [clock_slack $clock $corner $side] 2]
    }
  }
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set electrical [string trim [utl::teeStringEnd]]
  if {$electrical ne ""} {
    incr count
  }
  return $count
}

report_stage 10_eco_before
set missed [violations]
puts "timing and electrical misses on the routed database: $missed"
check_antennas -report_file $build_dir/10_eco_before.antenna.rpt
set antenna_pins [antenna_pins $build_dir/10_eco_before.antenna.rpt]
puts "gate pins over the antenna rule on the routed database: [llength $antenna_pins]"
incr missed [llength $antenna_pins]
incr missed

if {$missed} {
  # ECO ROUND
  # Cells that the repair leaves alone are locked while the new and resized ones are legalized, and every
  # net on a cell that changed or moved is routed again (flow/eco_lib.tcl, REROUTE). The round always runs,
  # since it rebuilds the scan enable tree.
  # Fill comes out first. repair_design legalizes the buffers that it adds while it runs, and with fill on
  # every free site of run 031's routed database it found no place for 140 cells (DPL-0036). The decap
  # stays, and the final stage fills the free sites again.
  set fill_removed 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr fill_removed
    }
  }
  puts "fill cells removed: $fill_removed"
  set before [cell_snapshot]
  global_route -start_incremental
  # Slew and capacitance are repaired on the routed design's global routes, which hold the router's
  # detours. On the extracted parasitics alone the resizer found no buffering for those nets
  # (makeBufferedNet failed on the worst driver, a 386 fF decode net of the AXI4-Lite slave, in run 006);
  # on the global routes of run 006's routed database it buffered 156 nets in a minute.
  # Margins of 25%: on run 010's database, extraction put 17 SRAM data inputs over their slew limit
  # (0.623 ns against 0.595) and 4 SRAM data outputs over their capacitance limit (71.8 fF against 64)
  # that these estimates read within 10% of the limits. No sg13g2_buf_1: the fanout trees that this
  # repair built of them in runs 009 and 010 took 0.6 to 0.85 ns a stage on 40 to 170 fF, and run 010's
  # worst setup path runs through them.
  estimate_parasitics -global_routing
  set_dont_use sg13g2_buf_1
  repair_design -slew_margin 25 -cap_margin 25
  # Hold is repaired on the extracted parasitics, read again; the nets that repair has changed keep no wire
  # until they are routed again. Timing repair on the global routes stopped with GRT-0703 on run 006's
  # routed database, as each change asks the router for a new route.
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/9_route.spef
  }
  est::set_parasitics_src detailed_routing
  repair_timing -hold -hold_margin 0.06
  # Setup is repaired on the same parasitics by sizing up and pin swaps only, which add no cell and move
  # little. In run 007 a full repair on global-route estimates resized 2,572 cells, the reroute of the 8,233
  # nets that it touched took new detours, and the worst slack went from -4.23 ns to -12.19 ns. On run 009's
  # routed database the repairs above alone took the extracted setup slack from -0.201 ns to -1.852 ns
  # (fanout buffers of sg13g2_buf_1 on the lanes' pulse-0 flag); with this step at a margin of 0.05 ns it
  # resized 98 cells in 35 s and the extracted slack after the reroute was -0.147 ns (2 endpoints), about
  # 0.15 ns short of what the resizer saw, since rerouted nets lose their extracted wires. The margin is
  # 0.2 ns to cover that.
  repair_timing -setup -setup_margin 0.2 -sequence "sizeup,swap" -repair_tns 100
  puts "antenna diodes inserted: [insert_antenna_diodes $antenna_pins antenna_diode]"

  # The scan enable tree is rebuilt after the repairs, whose estimate reads the global routes only while
  # every net has one, and its setup is timed from then on.
  rebuild_scan_enable_tree
  time_scan_enable

  reroute_changes $before 10_eco
  puts [format "decap in all: %.3f nF" [expr {[decap_pf] / 1000}]]
  check_placement -verbose
  global_connect
}

# CHECKS
check_antennas -report_file $build_dir/10_eco.antenna.rpt
if {![design_is_routed]} {
  error "nets are left unrouted"
}
check_supply_pins

save_stage 10_eco
# The report reads an extraction made here after the database is saved, since extraction drops the
# router's patches. The pin ECO stage reads one made in a session of its own.
if {$missed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $build_dir/10_eco.session.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/10_eco.session.spef
  }
}
report_stage 10_eco
