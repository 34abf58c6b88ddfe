source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir sites_lib.tcl]
set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1

# SETUP ECO ON EXTRACTED WIRES
# The pin ECO stage repairs setup by sizing up and pin swaps only, which cannot mend a weak gate on a long
# or heavy wire where the kit has no larger size of it. In run 031 its passes ended at -0.304, -0.237 and
# -0.198 ns of setup at slow: one worst path ended on an sg13g2_o21ai_1 (the kit's only size) that drives
# 440 um of wire to g_lane[0].u_lane.rate_d[24], with 1.53 ns of slew and 1.29 ns of delay at slow, which
# every pass left as it was. This stage reads the pin ECO's result and its extraction and puts a buffer
# beside every driver on a setup path under the margin whose slew at slow is over slow_driver_slew, takes
# down oversized inverters and buffers that slow their drivers on such paths (OVERSIZED LOADS ON SETUP
# PATHS); then it repairs hold and setup as the pin ECO does, and reroutes what changed. With setup within the margin it
# saves the design unchanged. On the third pin ECO pass of run 031 the buffers (19 at 0.6 ns) took the
# estimate from -0.198 to -0.014 ns, and sizing to +0.040 ns.
# The stage runs in passes (Makefile): the first from the pin ECO's result and its extraction, each next one
# from the last pass's database and in-session extraction, while a pass ends with setup under the fill
# allowance or a hold miss (WHAT IS LEFT OPEN, at the end), three at the most. In run 031 the first pass ended at -0.005 ns at slow
# on one phasor loop path, where its estimate had read +0.040 ns.
foreach name {SETUP_ECO_FROM SETUP_ECO_SPEF SETUP_ECO_TO} {
  if {![info exists ::env($name)]} {
    error "setup_eco.tcl needs $name"
  }
}
set from $::env(SETUP_ECO_FROM)
set to $::env(SETUP_ECO_TO)
set setup_margin 0.2
set hold_margin 0.05
set slow_driver_slew 0.6
set load_slew 0.2

# DESIGN FROM DEF
# As in the pin ECO and final stages (flow/pin_eco.tcl, DESIGN FROM DEF).
read_def $build_dir/$from.def
read_guides $build_dir/$from.guide
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}
read_constraints $::env(SDC_FILE)
read_constraints [file join $flow_dir scan_free.sdc]
set_max_transition $flow_max_transition [current_design]
set_dont_use $dont_use_cells
set_wire_parasitics
set block [ord::get_db_block]
set_routing_resources
source [file join $flow_dir checks.tcl]
source [file join $flow_dir eco_lib.tcl]
time_scan_enable

# Each corner reads the extraction with sign-off's capacitance scale (flow/pin_eco.tcl, read_corner_spefs).
proc read_scaled_spef {spef name} {
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set scaled $::build_dir/$name.$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $factor PF/" $spef > $scaled
    if {[catch {exec grep -c -m1 "^\\*C_UNIT $factor PF\$" $scaled}]} {
      error "$spef has no C_UNIT of 1 PF to scale"
    }
    read_spef -corner $corner $scaled
  }
}
read_scaled_spef $::env(SETUP_ECO_SPEF) ${to}_start
report_stage ${to}_before

# SLOW DRIVERS ON SETUP PATHS
# Output pins on the worst path of each endpoint under the setup margin, with their slew at slow over
# slow_driver_slew, one entry each.
proc slow_drivers {} {
  set drivers {}
  foreach path_end [find_timing_paths -corner slow -path_delay max -slack_max $::setup_margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![$pin is_driver] || [$pin is_top_level_port]} continue
      set name [get_full_name $pin]
      if {[dict exists $drivers $name]} continue
      set slew [get_property $pin slew_max]
      if {$slew > $::slow_driver_slew} {
        dict set drivers $name [list $slew [get_property $path_end slack]]
      }
    }
  }
  return $drivers
}

# OVERSIZED LOADS ON SETUP PATHS
# An inverter or buffer on a setup path under the margin whose input slew at slow is over load_slew, and
# which is larger than size 2, is tried at each smaller size of its kind, and keeps the size that gives the
# best setup slack through its driver, while that driver's hold slack stays at the hold margin or at what
# it was, and its own output slew within the flow's maximum transition. Sizing up cannot mend a driver
# that the kit has no larger size of and that a large load slows down: in run 033 the three passes of this
# stage ended at -0.143, -0.156 and -0.142 ns at slow on the CELL_COUNT ripple carry, from
# u_regs.cell_count[1] to cell_count[31], where each sg13g2_nand2_2 drove one sg13g2_inv_16 with 0.27 ns
# of slew. On that pass's result and extraction, this step took 15 cells down (10 of those inverters) and
# the estimate from -0.142 to +0.004 ns. Returns the list of cells that changed size.
proc oversized_loads {} {
  set cells {}
  foreach path_end [find_timing_paths -corner slow -path_delay max -slack_max $::setup_margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_driver] || [$pin is_top_level_port]} continue
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {[dict exists $cells $name]} continue
      if {![regexp {^sg13g2_(inv|buf)_([0-9]+)$} [get_property $inst ref_name] -> kind size] || $size <= 2} {
        continue
      }
      if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} continue
      set slew [get_property $pin slew_max]
      if {$slew > $::load_slew} {
        dict set cells $name [list $slew [get_property $path_end slack]]
      }
    }
  }
  return $cells
}

proc downsize_loads {} {
  set resized {}
  dict for {name figures} [oversized_loads] {
    lassign $figures slew slack
    set inst [get_cells $name]
    set original [get_property $inst ref_name]
    regexp {^sg13g2_(inv|buf)_([0-9]+)$} $original -> kind size
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/A]] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set output [get_pins $name/[expr {$kind eq "inv" ? "Y" : "X"}]]
    set best $original
    set best_setup [get_property $driver slack_max]
    set hold_floor [expr {min([get_property $driver slack_min], $::hold_margin)}]
    foreach smaller {2 4 8} {
      if {$smaller >= $size} break
      replace_cell $inst sg13g2_${kind}_$smaller
      set setup [get_property $driver slack_max]
      if {$setup > $best_setup + 0.001 && [get_property $driver slack_min] >= $hold_floor
          && [get_property $output slew_max] <= $::flow_max_transition} {
        set best sg13g2_${kind}_$smaller
        set best_setup $setup
      }
    }
    replace_cell $inst $best
    if {$best ne $original} {
      puts [format "oversized load %s: %s to %s, slew at its input %.3f ns, path slack %.3f ns, slack through its driver now %.3f ns" \
        $name $original $best $slew $slack $best_setup]
      lappend resized $name
    }
  }
  return $resized
}

set repair [expr {[lindex [clock_slack clk_core slow max] 0] < $setup_margin
  || [lindex [clock_slack clk_cfg slow max] 0] < $setup_margin}]
puts "setup within the margin of $setup_margin ns: [expr {$repair ? "no" : "yes"}]"
if {$repair} {
  # Fill is out since the pin ECO stage; decap stays where it is (flow/pin_eco.tcl).
  foreach inst [$block getInsts] {
    if {[dict exists $decap_capacitance [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  set before [cell_snapshot]
  global_route -start_incremental

  # A buffer beside the driver takes over the wire, as the pin ECO's buffers at loaded SRAM outputs do.
  set units [$block getDbUnitsPerMicron]
  set count 0
  set buffered {}
  dict for {name figures} [slow_drivers] {
    lassign $figures slew slack
    lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] ok x y
    set net [get_full_name [get_nets -of_objects [get_pins $name]]]
    insert_buffer -net $net -buffer_cell sg13g2_buf_4 \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name setup_eco_buffer_$count -net_name setup_eco_$count
    lappend buffered $name
    puts [format "slow driver %s: slew %.3f ns at slow, path slack %.3f ns, buffered by setup_eco_buffer_%d" \
      $name $slew $slack $count]
    incr count
  }
  # The resizer's own estimates for the nets that it changes from here on. insert_buffer stopped in the
  # detailed placer (signal 8) when it ran after this.
  est::set_parasitics_src detailed_routing
  # Each driver now drives a new net into its buffer, and the buffer the old net. Neither has parasitics that
  # fit it (the old net's extraction is dropped), so both are estimated until the reroute.
  foreach name $buffered {
    set driven [get_nets -of_objects [get_pins $name]]
    foreach load [get_pins -of_objects $driven -filter "direction==input"] {
      est::estimate_parasitic_net [get_nets -of_objects [get_pins -of_objects [$load instance] -filter "direction==output"]]
    }
    est::estimate_parasitic_net $driven
  }
  puts "slow drivers buffered: $count"
  # The cells taken down keep the extraction of their nets until the reroute.
  puts "oversized loads taken down: [llength [downsize_loads]]"

  repair_timing -hold -hold_margin $hold_margin
  repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap" -repair_tns 100
  reroute_changes $before $to

  # Rerouted wires can bring gate pins near or over an antenna rule again (flow/pin_eco.tcl).
  for {set round 1} {$round <= 3} {incr round} {
    check_antennas -report_file $build_dir/${to}_round$round.antenna.rpt
    puts "antenna round $round: [llength [antenna_pins $build_dir/${to}_round$round.antenna.rpt]] gate pins over the rule"
    set antenna_pins [antenna_margin_pins 0.9 ${to}_round$round]
    puts "antenna round $round: [llength $antenna_pins] gate pins within 10% of a limit or over it"
    if {![llength $antenna_pins]} {
      break
    }
    set before [cell_snapshot]
    global_route -start_incremental
    puts "antenna diodes inserted: [insert_antenna_diodes $antenna_pins ${to}_antenna_diode]"
    reroute_changes $before ${to}_round$round
  }
  puts [format "decap in all: %.3f nF" [expr {[decap_pf] / 1000}]]
  check_placement -verbose
  global_connect
}

# CHECKS
check_antennas -report_file $build_dir/$to.antenna.rpt
if {![design_is_routed]} {
  error "nets are left unrouted"
}
check_supply_pins

save_stage $to
# The report reads an extraction made here after the database is saved, since extraction drops the
# router's patches. Timed fill in the final stage reads the last pass's (flow/fill.tcl).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build_dir/$to.session.spef
read_scaled_spef $build_dir/$to.session.spef ${to}_session
report_stage $to

# WHAT IS LEFT OPEN
# Each clock, corner and check under its floor after this pass, one a line, in ${to}.open; the Makefile
# runs another pass while the file is not empty. Hold's floor is 0. Setup's is the fill allowance, since the
# fill added in the final stage slows the paths that sign-off times without it: in run 031 the path from
# g_lane[0].u_lane.first to u_term_mul.re_save[54] had +0.0138 ns in sign-off and -0.0002 ns with the fill
# on VSS (make filled-timing), 0.014 ns lost though the timed fill keeps clear of its nets.
set fill_allowance 0.04
set left_open {}
foreach clock {clk_core clk_cfg} {
  foreach {corner side check floor} [list slow max setup $fill_allowance fast min hold 0.0 slow min hold 0.0] {
    lassign [clock_slack $clock $corner $side] worst total count
    if {$worst < $floor} {
      lappend left_open [format "%s %s %s %.3f ns under %.3f ns, %d endpoints" $clock $corner $check $worst \
        $floor $count]
    }
  }
}
set channel [open $build_dir/$to.open w]
foreach line $left_open {
  puts $channel $line
}
close $channel
puts "after the setup ECO, items open: [llength $left_open]"
