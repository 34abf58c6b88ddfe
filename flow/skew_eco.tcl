source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir sites_lib.tcl]
set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1

# USEFUL SKEW ECO
# The setup ECO stage sizes, swaps pins and buffers, and its passes do not converge on the last paths. In
# run 034 its three passes ended at -0.107, -0.043 and -0.055 ns at slow, each on another path. On the
# third, the resizer's pin swaps put the path from g_lane[0].u_lane.first to u_w_mul.re_save[21] on the
# slower inputs of six sg13g2_xor2_1 of the multiplier (up to 0.025 ns each), for the sake of a path through
# their other inputs, and took that endpoint from +0.033 to -0.055 ns. The kit has no larger xor2, and the
# paths are long chains of them. The registers at the ends of those paths have much slack on the paths that
# they start: on run 034's setup ECO result the thirteen endpoints under 0.12 ns of setup at slow started
# paths with 2.36 to 5.91 ns of setup slack, and had 0.137 ns or more of hold slack at fast.
# This stage delays the clock of each such register by buffers at its clock pin, so that the paths into it
# get the time that the paths out of it have to spare. A register on a port path is left alone, since
# sign-off holds those to the mean clock arrival. The clock pin's new net is a few microns long and the
# leaf net keeps its shape, so the timing here should move little in the reroute, as the resizer's changes
# to data nets did; FIGURES, at the end, gives each register's setup on the new extraction. With setup at
# every endpoint at the target it saves the design unchanged.
foreach name {SKEW_ECO_FROM SKEW_ECO_SPEF SKEW_ECO_TO} {
  if {![info exists ::env($name)]} {
    error "skew_eco.tcl needs $name"
  }
}
set from $::env(SKEW_ECO_FROM)
set to $::env(SKEW_ECO_TO)
# Setup slack sought at each endpoint at slow: the fill allowance of the setup ECO stage (0.04 ns) and 0.06 ns
# for the change from the timing here to the extraction after the reroute.
set target 0.10
# Floors that each delayed register keeps: hold at its data, scan and reset pins at both corners, setup on
# the paths that it starts, and the slew at its clock pin at slow (sign-off holds the clock pins to 0.15 ns
# at typical).
set hold_margin 0.05
set launch_margin 0.3
set clock_slew 0.15
# One to max_buffers sg13g2_buf_1 in series at the clock pin.
set skew_cell sg13g2_buf_1
set max_buffers 3

# DESIGN FROM DEF
# As in the setup ECO stage (flow/setup_eco.tcl).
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

# Each corner reads the extraction with sign-off's capacitance scale, as in flow/setup_eco.tcl. The setup ECO
# stage hands on its slow-corner copy, whose scale is replaced here.
proc read_scaled_spef {spef name} {
  if {[catch {exec grep -c -m1 "^\\*C_UNIT \[0-9.\]* PF\$" $spef}]} {
    error "$spef has no C_UNIT in PF to scale"
  }
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set scaled $::build_dir/$name.$corner.spef
    exec sed -e "s/^\\*C_UNIT \[0-9.\]* PF\$/*C_UNIT $factor PF/" $spef > $scaled
    read_spef -corner $corner $scaled
  }
}
read_scaled_spef $::env(SKEW_ECO_SPEF) ${to}_start
report_stage ${to}_before

# REGISTERS TO DELAY
proc worst_slack {paths} {
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# A register's figures: setup at its D pin at slow, setup of the paths that it starts at slow, hold at every
# input but the clock at fast and at slow, and the slew at its clock pin at slow.
proc register_figures {name} {
  set inst [get_cells $name]
  set inputs {}
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend inputs $pin
    }
  }
  set clock_pin [get_pins $name/CLK]
  return [list \
    [worst_slack [find_timing_paths -corner slow -path_delay max -to [get_pins $name/D]]] \
    [worst_slack [find_timing_paths -corner slow -path_delay max -from $clock_pin]] \
    [worst_slack [find_timing_paths -corner fast -path_delay min -to $inputs]] \
    [worst_slack [find_timing_paths -corner slow -path_delay min -to $inputs]] \
    [get_property $clock_pin slew_max]]
}

# A register on a port path: its D pin is reached from an input port other than scan_en, or its Q reaches an
# output port.
proc on_port_path {name} {
  set inputs [get_ports -quiet -filter "direction==input" *]
  set inputs [lsearch -all -inline -not -exact $inputs [get_ports scan_en]]
  if {[llength [find_timing_paths -corner slow -path_delay max -from $inputs -to [get_pins $name/D]]]} {
    return 1
  }
  return [expr {[llength [find_timing_paths -corner slow -path_delay max -from [get_pins $name/CLK] \
    -to [all_outputs]]] > 0}]
}

# Endpoints under the target, as register names with their setup slack. The list is taken whole before any
# other timing query, since a later query frees the path ends.
proc registers_under_target {} {
  set found {}
  foreach path_end [find_timing_paths -corner slow -path_delay max -slack_max $::target \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend found [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  set registers {}
  foreach item $found {
    lassign $item endpoint slack
    set pin [get_pins -quiet $endpoint]
    if {![llength $pin]} {
      puts [format "endpoint %s at %.4f ns: an output port, left alone" $endpoint $slack]
      continue
    }
    set inst [$pin instance]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [get_property $pin lib_pin_name] ne "D"} {
      puts [format "endpoint %s at %.4f ns: not the D pin of a register, left alone" $endpoint $slack]
      continue
    }
    lappend registers [list [get_full_name $inst] $slack]
  }
  return $registers
}

# A buffer at a register's clock pin, beside the pin, on a new net to the pin; the detailed placer finds it a
# site nearby in the reroute. It is made in odb: insert_buffer stopped in the detailed placer (signal 8)
# once the resizer's estimates were on (est::set_parasitics_src, as flow/setup_eco.tcl notes), which a round
# of its own buffers needs, and the resizer's estimate of a clock net (est::estimate_parasitic_net) stopped
# in computeAverageCutResistance (signal 11). So the new net to the pin, a few microns long, is
# timed with its pins' load alone, and the leaf net keeps its extraction, which reaches the buffer's input
# where the register's pin was. On run 034's setup ECO result a buffer so timed gave its register 0.080 to
# 0.084 ns of setup at slow and cost it 0.040 ns of hold at fast, 0.095 at slow and 0.093 ns of setup on the
# paths that it starts; another register on the same leaf net moved by 0.001 ns.
proc delay_clock {name count} {
  set block [ord::get_db_block]
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  lassign [$clock_pin getAvgXY] ok x y
  set buffer_name skew_eco_buffer_$count
  if {[$block findInst $buffer_name] ne "NULL" || [$block findNet skew_eco_clock_$count] ne "NULL"} {
    error "$buffer_name or skew_eco_clock_$count is in the design already"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::skew_cell] $buffer_name]
  set net [odb::dbNet_create $block skew_eco_clock_$count]
  $net setSigType CLOCK
  $clock_pin disconnect
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm X] connect $net
  $clock_pin connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer_name
}

# Rounds of one buffer for each register still under the target, timed again after each round. A register
# gets its next buffer only while what the last one cost it, taken 1.2 times, leaves its hold and launch
# floors standing; its first buffer is judged by the costs measured above, rounded up.
set prior_hold_fast 0.05
set prior_hold_slow 0.12
set prior_launch 0.12
set repair [expr {[lindex [clock_slack clk_core slow max] 0] < $target
  || [lindex [clock_slack clk_cfg slow max] 0] < $target}]
puts "setup at the target of $target ns at every endpoint: [expr {$repair ? "no" : "yes"}]"
set delayed {}
if {$repair} {
  foreach inst [$block getInsts] {
    if {[dict exists $decap_capacitance [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  set before [cell_snapshot]
  global_route -start_incremental

  set state {}
  foreach item [registers_under_target] {
    lassign $item name slack
    if {[on_port_path $name]} {
      puts [format "register %s at %.4f ns: on a port path, left alone" $name $slack]
      continue
    }
    dict set state $name [list 0 [register_figures $name] [list $prior_hold_fast $prior_hold_slow $prior_launch]]
  }
  set count 0
  for {set round 1} {$round <= $max_buffers} {incr round} {
    set inserted {}
    dict for {name item} $state {
      lassign $item buffers figures costs
      lassign $figures setup launch hold_fast hold_slow slew
      lassign $costs cost_fast cost_slow cost_launch
      if {$setup >= $target} continue
      if {$hold_fast - 1.2 * $cost_fast < $hold_margin || $hold_slow - 1.2 * $cost_slow < $hold_margin
          || $launch - 1.2 * $cost_launch < $launch_margin} {
        puts [format "register %s: setup %.4f ns after %d buffers, a next buffer would break a floor" $name $setup $buffers]
        continue
      }
      dict lappend inserted $name [delay_clock $name $count]
      incr count
    }
    if {![dict size $inserted]} {
      break
    }
    dict for {name buffers} $inserted {
      lassign [dict get $state $name] count_before figures_before
      set figures [register_figures $name]
      lassign $figures_before setup0 launch0 hold_fast0 hold_slow0
      lassign $figures setup launch hold_fast hold_slow slew
      set costs [list [expr {max(0.0, $hold_fast0 - $hold_fast)}] [expr {max(0.0, $hold_slow0 - $hold_slow)}] \
        [expr {max(0.0, $launch0 - $launch)}]]
      dict set state $name [list [expr {$count_before + 1}] $figures $costs]
      puts [format "register %s, buffer %d: setup %.4f to %.4f ns, launch %.4f, hold %.4f at fast and %.4f at slow, clock slew %.4f ns" \
        $name [expr {$count_before + 1}] $setup0 $setup $launch $hold_fast $hold_slow $slew]
      if {$slew > $clock_slew || $launch < $launch_margin || $hold_fast < $hold_margin || $hold_slow < $hold_margin} {
        error "register $name breaks a floor after its buffer [lindex $buffers end]"
      }
    }
  }
  dict for {name item} $state {
    lassign $item buffers figures
    if {$buffers} {
      lappend delayed $name
      puts [format "useful skew: %s, %d buffers, setup %.4f ns" $name $buffers [lindex $figures 0]]
    }
  }
  puts "registers delayed: [llength $delayed], buffers: $count"
  reroute_changes $before $to

  # Rerouted wires can bring gate pins near or over an antenna rule again (flow/setup_eco.tcl).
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
# The report reads an extraction made here after the database is saved, as in flow/setup_eco.tcl. Timed fill
# in the final stage reads it (flow/fill.tcl).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build_dir/$to.session.spef
read_scaled_spef $build_dir/$to.session.spef ${to}_session
report_stage $to

# FIGURES
# For each delayed register, setup at its D pin on the extraction against the estimate, so that the change
# is seen.
foreach name $delayed {
  lassign [register_figures $name] setup launch hold_fast hold_slow slew
  puts [format "extracted: %s setup %.4f ns, launch %.4f, hold %.4f at fast and %.4f at slow, clock slew %.4f ns" \
    $name $setup $launch $hold_fast $hold_slow $slew]
}

# WHAT IS LEFT OPEN
# As in the setup ECO stage: each clock, corner and check under its floor, one a line, in ${to}.open. Setup's
# floor is the fill allowance (flow/setup_eco.tcl, WHAT IS LEFT OPEN).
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
puts "after the useful skew ECO, items open: [llength $left_open]"
