source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1
load_stage 9_route

set block [ord::get_db_block]
set_routing_resources
source [file join $flow_dir checks.tcl]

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

# ANTENNA PINS
# The gate pins that break an antenna rule on the routed wires, as {net instance pin} from the checker's report.
proc antenna_pins {report} {
  set handle [open $report]
  set pins {}
  set net ""
  set pin ""
  foreach line [split [read $handle] \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) \(} $line -> inst term]} {
      set pin [list $net $inst $term]
    } elseif {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $handle
  return $pins
}

# A diode beside each such pin, on the net that the pin is on now (repair may have buffered it since the
# check). The detailed placer then finds the diode a free site nearby.
proc insert_antenna_diodes {pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set inserted 0
  set missing 0
  foreach pin $pins {
    lassign $pin net_name inst_name term
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL" || [[$inst findITerm $term] getNet] eq "NULL"} {
      puts "antenna pin $inst_name/$term is no longer in the design"
      incr missing
      continue
    }
    set iterm [$inst findITerm $term]
    lassign [$iterm getAvgXY] ok x y
    set diode [odb::dbInst_create $block $master "antenna_diode_$inserted"]
    [$diode findITerm A] connect [$iterm getNet]
    [$diode findITerm VDD] connect [$block findNet VDD]
    [$diode findITerm VSS] connect [$block findNet VSS]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr inserted
  }
  if {$missing > [llength $pins] / 10} {
    error "$missing of [llength $pins] antenna pins were not found in the design"
  }
  return $inserted
}

report_stage 10_eco_before
set missed [violations]
puts "timing and electrical misses on the routed database: $missed"
check_antennas -report_file $build_dir/10_eco_before.antenna.rpt
set antenna_pins [antenna_pins $build_dir/10_eco_before.antenna.rpt]
puts "gate pins over the antenna rule on the routed database: [llength $antenna_pins]"
incr missed [llength $antenna_pins]

if {$missed} {
  # ECO ROUND
  # Fill comes out so that repair has room. Cells that the repair leaves alone are locked while the new
  # and resized ones are legalized, and every net on a cell that changed or moved is routed again.
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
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
  puts "antenna diodes inserted: [insert_antenna_diodes $antenna_pins]"

  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
  global_route -end_incremental -congestion_report_file $build_dir/10_eco.congestion.rpt -allow_congestion

  # Capped like the detailed route stage, so that the ECO always reaches sign-off.
  set route_options [list -verbose 1 -droute_end_iter 20 \
    -output_drc $build_dir/10_eco.drc.rpt]
  detailed_route {*}$route_options
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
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
if {$missed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $build_dir/10_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/10_eco.spef
  }
}
report_stage 10_eco
