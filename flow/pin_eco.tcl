source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir sites_lib.tcl]
set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1
# The stage runs in passes (Makefile): the first from the ECO stage's database and its extraction, each next
# one from the last one's result and that result's extraction, while a pass leaves items open (WHAT IS LEFT
# OPEN, at the end), four at the most. In run 016 the first pass's reroute lengthened a net into two
# SRAM data inputs of bank a1 from 95.5 to 120.4 fF, and sign-off read 0.614 ns of slew at slow against
# 0.5952; the pass's own check after its reroute had listed both pins.
foreach name {PIN_ECO_FROM PIN_ECO_SPEF PIN_ECO_TO} {
  if {![info exists ::env($name)]} {
    error "pin_eco.tcl needs $name"
  }
}
set from $::env(PIN_ECO_FROM)
set to $::env(PIN_ECO_TO)

# DESIGN FROM DEF
# As in the final stage, the design is read from DEF with the global routes' guides beside it. The ECO
# sessions leave nets in odb that still list pins of removed cells, hidden until a new cell takes over the
# freed entry: in run 031 this stage's first added cells did so, and the router stopped with DRT-0106 on a
# pin that the new cell does not have. DEF carries neither dont_touch nor the supply connection rules.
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

# PIN ECO ON EXTRACTED WIRES
# The ECO stage repairs slew and capacitance on global-route estimates and reroutes what it changed. This
# stage reads that result's own extraction and mends what the estimates missed: SRAM pins near their
# Liberty limits, gate pins that the rerouted wires left over an antenna rule, register clock pins with
# slow edges, and timing. In run 011 sign-off
# found 10 SRAM data inputs over their slew limit (worst 0.632 ns against 0.595 at slow), one SRAM data
# output over its capacitance limit (67.5 fF against 64) and 11 nets over an antenna rule, all after the
# ECO stage's reroute.
set block [ord::get_db_block]
set_routing_resources
source [file join $flow_dir checks.tcl]
source [file join $flow_dir eco_lib.tcl]
time_scan_enable
source [file join $flow_dir macro_paths.tcl]
source [file join $flow_dir clock_lib.tcl]
# Sign-off scales every capacitance of its extraction by 1.12 at slow and 0.88 at fast, through the SPEF's
# C_UNIT. In run 020 its worst setup path (u_axil_slave.write_req to read_data[22]) read +0.046 ns there
# and +0.432 ns on this stage's nominal extraction, and this stage left it alone. Each corner here reads a
# copy of the extraction with sign-off's C_UNIT.
proc read_corner_spefs {spef name} {
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set scaled $::build_dir/$name.$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $factor PF/" $spef > $scaled
    if {[catch {exec grep -c -m1 "^\\*C_UNIT $factor PF\$" $scaled}]} {
      error "$spef has no C_UNIT of 1 PF to scale"
    }
    read_spef -corner $corner $scaled
  }
}
read_corner_spefs $::env(PIN_ECO_SPEF) ${to}_start

# MACRO PIN MARGIN
# On run 011's final database and parasitics the flow read 0.569 ns of slew at
# u_pulse_buffer.u_bank_a1 A_DIN[35] at slow, where sign-off read 0.632 ns from the same extraction and
# views. In run 012, with pins taken up within 20% of their limit, sign-off still read 0.6035 ns at
# u_pulse_buffer.u_bank_b2 A_DIN[46], a pin that the flow had read under 0.496 ns. A pin is therefore
# taken up when it comes within 30% of its limit here. The limits are the SRAM views' own: 0.5952 ns of
# slew at slow and 0.38 ns at fast, and 64 fF on an output.
set pin_margin 1.3
set sram_slew_limits {slow 0.5952 fast 0.38}
set sram_cap_limit 0.064

# Pins on a macro named in a report_check_types listing, as a list of pin names.
proc macro_pins_in {report} {
  set block [ord::get_db_block]
  set pins {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> inst_name term]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock] && "$inst_name/$term" ni $pins} {
      lappend pins $inst_name/$term
    }
  }
  return $pins
}

# Design-wide limits at the macros' limits less the margin, read at each corner on its own; only the macro
# pins of each listing count. The flow's own limits are set again after.
proc macro_pin_misses {} {
  set slew {}
  foreach {corner limit} $::sram_slew_limits {
    set_max_transition [expr {$limit / $::pin_margin}] [current_design]
    utl::redirectStringBegin
    report_check_types -max_slew -violators -corner $corner
    foreach pin [macro_pins_in [utl::redirectStringEnd]] {
      if {$pin ni $slew} {
        lappend slew $pin
      }
    }
  }
  set_max_transition $::flow_max_transition [current_design]
  set_max_capacitance [expr {$::sram_cap_limit / $::pin_margin}] [current_design]
  set cap {}
  foreach corner {slow fast} {
    utl::redirectStringBegin
    report_check_types -max_capacitance -violators -corner $corner
    foreach pin [macro_pins_in [utl::redirectStringEnd]] {
      if {$pin ni $cap} {
        lappend cap $pin
      }
    }
  }
  set_max_capacitance 1000 [current_design]
  return [list $slew $cap]
}

# The next drive strength of a cell's function (sg13g2_buf_2 to sg13g2_buf_4), or "" where there is none.
proc next_size {master_name} {
  if {![regexp {^(.*)_(\d+)$} $master_name -> base size]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp "^[string map {. \\.} $base]_(\\d+)\$" $name -> other]
          && $other > $size && $name ni $::dont_use_cells && ($best eq "" || $other < $best_size)} {
        set best $name
        set best_size $other
      }
    }
  }
  return $best
}

# REGISTER CLOCK PINS
# Sign-off holds each register's clock pin to 150 ps of slew at typical. In run 012 it read 178 ps at
# u_pulse_buffer.data_a[28], a register that the tree builder hung straight on a branch net 950 um from its
# driver; the flow read 0.204 ns there at slow, and no other register clock pin over 0.121 ns. A register
# clock pin over 0.14 ns at slow here gets an sg13g2_buf_4 of its own beside it.
set register_clock_slew 0.14
proc slow_register_clock_pins {} {
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match sg13g2_* [get_property [$pin instance] ref_name]]
        && [get_property $pin slew_max] > $::register_clock_slew} {
      lappend found $pin
    }
  }
  return $found
}

# SRAM CLOCK LEADS ON EXTRACTED WIRES
# The clock stage hangs each SRAM clock tap on the tree where placement estimates give a lead of 0.39 to
# 0.51 ns at slow over the mean register arrival. Routing moves the leads: on run 024's final database the
# clock report read 0.290 ns at banks b2 and b3, whose taps hung on delaybuf_3_clk_core (2.426 ns), and
# 0.606 ns at plane 1, whose tap hung on clkbuf_2_0_1_clk_core 1,419 um from the plane's clock pin, against
# 0.3 to 0.6 ns. Here each lead is read on the extraction at slow. A lead outside 0.36 to 0.54 ns moves its
# tap's input to the tree buffer, within 200 um of the tap, clear of macros and with fewer than 8 loads,
# whose arrival gives the lead nearest to 0.45 ns. The tap stays where it is, so the tap and its wire to the
# SRAM are taken to keep the delay that they have now; the wire from the tree buffer is charged at 0.2 ps
# per um in the choice. The two nets whose loads change are routed again.
set lead_target 0.45
set lead_window {0.36 0.54}
set lead_reach 200.0
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Each SRAM's lead in ns at slow, as a dictionary on the SRAM's instance name.
proc sram_clock_leads {} {
  set register_mean [mean [register_arrivals clk_core slow]]
  set leads [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set arrival [clock_arrival [get_pins [$inst getName]/A_CLK] clk_core slow]
      dict set leads [$inst getName] [expr {$register_mean - $arrival}]
    }
  }
  return $leads
}

proc lead_is_open {lead} {
  lassign $::lead_window low high
  return [expr {$lead < $low || $lead > $high}]
}

# Moves as {tap new_source expected_lead}, planned on the current timing; SRAMs that no move brings nearer
# to the target are reported.
proc plan_tap_moves {leads} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set register_mean [mean [register_arrivals clk_core slow]]
  set boxes [macro_boxes]
  set buffers {}
  foreach buffer [tree_buffers] {
    if {![string match sram_clock_tap_* [[lindex $buffer 0] getName]]} {
      lappend buffers $buffer
    }
  }
  set added [dict create]
  set moves {}
  dict for {name lead} $leads {
    if {![lead_is_open $lead]} {
      continue
    }
    set sram [$block findInst $name]
    set tap [net_driver [[$sram findITerm A_CLK] getNet]]
    if {$tap eq "" || ![string match sram_clock_tap_* [$tap getName]]} {
      puts "WARNING: $name/A_CLK is not driven by an SRAM clock tap"
      continue
    }
    set source [net_driver [[$tap findITerm A] getNet]]
    set through [expr {[clock_arrival [get_pins $name/A_CLK] clk_core slow]
                       - [clock_arrival [get_pins [$source getName]/X] clk_core slow]}]
    lassign [$tap getLocation] tap_x tap_y
    set best {}
    foreach buffer $buffers {
      lassign $buffer inst arrival x y
      if {$inst eq $source} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      set loads [expr {[input_loads $net] + ([dict exists $added [$inst getName]] ? [dict get $added [$inst getName]] : 0)}]
      set distance [expr {(abs($x - $tap_x) + abs($y - $tap_y)) / double($units)}]
      if {$loads >= 8 || $distance > $::lead_reach || ![path_is_clear $x $y $tap_x $tap_y $boxes]} {
        continue
      }
      set expected [expr {$register_mean - $arrival - $through - 0.2e-3 * $distance}]
      set cost [expr {abs($expected - $::lead_target) + 0.2e-3 * $distance}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $inst $expected $distance]
      }
    }
    if {![llength $best] || abs([lindex $best 2] - $::lead_target) >= abs($lead - $::lead_target)} {
      puts [format "WARNING: SRAM clock lead of %s at %.3f ns: no tree buffer within reach brings it nearer" \
        $name $lead]
      continue
    }
    lassign $best cost inst expected distance
    dict incr added [$inst getName]
    lappend moves [list $tap $inst $expected]
    puts [format "SRAM clock lead of %s at %.3f ns: tap %s from %s to %s, %.0f um away, %.3f ns expected" \
      $name $lead [$tap getName] [$source getName] [$inst getName] $distance $expected]
  }
  return $moves
}

proc apply_tap_moves {moves} {
  foreach move $moves {
    lassign $move tap source expected
    set input [$tap findITerm A]
    set new_net [[$source findITerm X] getNet]
    foreach net [list [$input getNet] $new_net] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    $input disconnect
    $input connect $new_net
  }
}

set leads [sram_clock_leads]
dict for {name lead} $leads {
  puts [format "SRAM clock lead at slow: %-34s %.3f ns" $name $lead]
}
set tap_moves [plan_tap_moves $leads]

lassign [macro_pin_misses] slew_pins cap_pins
set clock_pins [slow_register_clock_pins]
puts "register clock pins over $register_clock_slew ns of slew: [llength $clock_pins] [lmap pin $clock_pins {get_full_name $pin}]"
puts "SRAM input pins within [format %.0f [expr {($pin_margin - 1) * 100}]]% of the slew limit: [llength $slew_pins] $slew_pins"
puts "SRAM output pins within [format %.0f [expr {($pin_margin - 1) * 100}]]% of the capacitance limit: [llength $cap_pins] $cap_pins"
check_antennas -report_file $build_dir/${to}_before.antenna.rpt
puts "gate pins over the antenna rule: [llength [antenna_pins $build_dir/${to}_before.antenna.rpt]]"
# A gate pin within 10% of an antenna limit gets a diode too (antenna_margin_pins in eco_lib.tcl).
set antenna_fraction 0.9
set antenna_pins [antenna_margin_pins $antenna_fraction ${to}_before]
puts "gate pins within 10% of an antenna limit or over it: [llength $antenna_pins]"
report_stage ${to}_before

# TIMING ON EXTRACTED WIRES
# The ECO stage repairs on the routed database's parasitics, where the nets that its own repairs create
# have no wire until they are routed. In run 012 its slew repair on the global routes built a fanout tree on
# the lanes' pulse-0 flag, one sg13g2_buf_2 of which routed to 0.24 pF: setup went from -0.005 ns on the
# routed database to -0.414 ns after the ECO stage, where its resizer had read -0.048 ns. Here every net
# has its extracted wire, so hold is repaired and then setup, by sizing up and pin swaps, which move little.
# The margins cover the nets that these repairs change, which lose their extracted wires until rerouted,
# and the flow's reading against sign-off's: in run 012 this stage read +0.019 ns of setup after its reroute,
# sign-off -0.038 ns on the same path, and the resizer had stopped at +0.070 ns against a margin of 0.1 ns.
set setup_margin 0.2
set hold_margin 0.05
proc timing_needs_repair {} {
  foreach clock {clk_core clk_cfg} {
    if {[lindex [clock_slack $clock slow max] 0] < $::setup_margin} {
      return 1
    }
    foreach corner {slow fast} {
      if {[lindex [clock_slack $clock $corner min] 0] < $::hold_margin} {
        return 1
      }
    }
  }
  return 0
}
set repair_timing [expr {[timing_needs_repair] || [llength $clock_pins]}]

# HOLD DELAYS ON SETUP PATHS
# Hold repair puts a delay cell ahead of the loads that missed hold when it ran, and loads of one net share
# it. In run 020 the worst setup path at slow ran from u_axil_slave.write_req through two
# sg13g2_dlygate4sd3_1 (1.49 ns at slow) into the register read multiplexer at _169746_/B, which kept
# 0.70 ns of hold slack at fast with them, of which they gave 0.60 ns. A load under the setup margin moves
# ahead of its delay cell when its hold slack, less the cell's delay at fast, keeps 0.1 ns over the hold
# margin. A delay cell left without a load is removed. The pass repeats for chains of delay cells.
set bypass_guard 0.1
proc cell_delay_min {inst_name} {
  set input [get_pins $inst_name/A]
  set output [get_pins $inst_name/X]
  set delay 0.0
  foreach edge {rise fall} {
    set edge_delay [expr {[get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge]}]
    set delay [expr {max($delay, $edge_delay)}]
  }
  return $delay
}

proc bypass_hold_delays {} {
  set block [ord::get_db_block]
  set moved 0
  set removed 0
  for {set round 1} {$round <= 3} {incr round} {
    set round_moves 0
    foreach inst [$block getInsts] {
      if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        continue
      }
      set inst_name [$inst getName]
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm X] getNet]
      if {$input_net eq "NULL" || $output_net eq "NULL"} {
        continue
      }
      set delay [cell_delay_min $inst_name]
      foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $inst_name/X]] -filter "direction==input"] {
        set setup_slack [get_property $pin slack_max]
        set hold_slack [get_property $pin slack_min]
        if {![string is double -strict $setup_slack] || ![string is double -strict $hold_slack]} {
          continue
        }
        if {$setup_slack >= $::setup_margin || $hold_slack - $delay < $::hold_margin + $::bypass_guard} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        foreach net [list $input_net $output_net] {
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
        $iterm disconnect
        $iterm connect $input_net
        puts [format "hold delay bypass: %s ahead of %s, setup %.3f ns, hold %.3f ns less %.3f ns" \
          [get_full_name $pin] $inst_name $setup_slack $hold_slack $delay]
        incr moved
        incr round_moves
      }
      set loads 0
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {!$loads && ![llength [$output_net getBTerms]]} {
        if {[$input_net getWire] ne "NULL"} {
          odb::dbWire_destroy [$input_net getWire]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        incr removed
      }
    }
    if {!$round_moves} {
      break
    }
  }
  puts "hold delay bypass: $moved loads moved, $removed delay cells removed"
}
puts "timing within the margins of setup $setup_margin ns and hold $hold_margin ns: [expr {$repair_timing ? "no" : "yes"}]"

# OVERSIZED CELLS ON SETUP PATHS
# Sizing up in the placement and clock stages leaves large inverters and buffers on paths where their own
# load is small, and their input capacitance slows the gate ahead of them. In run 022 the cell counter's
# carry chain ran through 16 sg13g2_inv_16 and sg13g2_inv_8 that each drove 10 to 20 fF and loaded a
# sg13g2_nand2_2 with 50 fF. On its placed database, the best smaller size of each took that path from
# -0.266 ns to +1.282 ns. Here, on the worst path to each endpoint under the setup margin, worst first, every
# inverter and buffer that drives no macro or clock pin, and that no macro drives, tries each smaller size
# of its function. A size
# stays when the worst setup slack through the cell rises and its output slew stays under 0.5 ns or no
# worse than before. A smaller cell also loads its driver less, so the other paths through that driver gain
# too. At most 20 endpoints are taken, so that the pass has a bounded time and repeats exactly. In this
# stage each change took seconds: in run 023's first two starts, 39 cells took 10 minutes, where a session
# on the same database without the incremental global route changed 17 cells in 1.6 s. Which part of the
# stage's session makes the difference was not measured.
set downsize_endpoints 20
set downsize_slew 0.5
proc output_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc smaller_sizes {master_name} {
  if {![regexp {^(sg13g2_(?:inv|buf))_(\d+)$} $master_name -> family drive]} {
    return {}
  }
  set sizes {}
  foreach size {1 2 4 8 16} {
    if {$size < $drive} {
      lappend sizes ${family}_$size
    }
  }
  return $sizes
}

# The output pin of an inverter or buffer, or "" where it drives a macro or a clock net, or where a macro
# drives it. In run 023 the second pass took sram_output_buffer_353954, the buffer beside bank a1's
# A_DOUT[31], from sg13g2_buf_4 to sg13g2_buf_1 at 0.219 ns of slack through it; after the pass's reroute
# that path read -0.016 ns at slow, in the stage and in sign-off alike.
proc downsize_output {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isBlock]} {
          return ""
        }
      }
    }
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
      return ""
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
        return ""
      }
    }
    set output [get_pins $inst_name/[[$iterm getMTerm] getName]]
  }
  return $output
}

proc downsize_on_setup_paths {} {
  set downsized 0
  set ranked {}
  foreach path_end [find_timing_paths -corner slow -path_delay max -slack_max $::setup_margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend ranked [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
  }
  set ranked [lsort -real -index 0 $ranked]
  set taken 0
  foreach item $ranked {
    set endpoint [lindex $item 1]
    if {$taken >= $::downsize_endpoints} {
      break
    }
    if {[get_property [get_pins $endpoint] slack_max] >= $::setup_margin} {
      continue
    }
    incr taken
    set path_end [lindex [find_timing_paths -corner slow -path_delay max -to [get_pins $endpoint]] 0]
    set insts {}
    foreach point [get_property $path_end points] {
      set inst [get_cells -of_objects [get_property $point pin]]
      if {$inst ne "" && [llength [smaller_sizes [get_property $inst ref_name]]]} {
        lappend insts [[sta::sta_to_db_inst $inst] getName]
      }
    }
    foreach inst_name [lsort -unique $insts] {
      set output [downsize_output $inst_name]
      if {$output eq ""} {
        continue
      }
      set original [get_property [get_cells $inst_name] ref_name]
      set best $original
      set best_slack [get_property $output slack_max]
      set slew_limit [expr {max([output_slew $output], $::downsize_slew)}]
      foreach master [smaller_sizes $original] {
        replace_cell $inst_name $master
        set slack [get_property $output slack_max]
        if {$slack > $best_slack + 0.001 && [output_slew $output] <= $slew_limit} {
          set best $master
          set best_slack $slack
        }
      }
      replace_cell $inst_name $best
      if {$best ne $original} {
        incr downsized
        puts [format "downsized: %s %s to %s, %.3f ns through it" $inst_name $original $best $best_slack]
      }
    }
  }
  puts "downsized on setup paths: $downsized cells on the paths to $taken endpoints\
    ([llength $ranked] under the setup margin before)"
}

set unrepaired {}
if {[llength $slew_pins] || [llength $cap_pins] || [llength $antenna_pins] || [llength $clock_pins]
    || [llength $tap_moves] || $repair_timing} {
  # Hold repair legalizes the whole design (73,989 cells in run 026). With fill in place it took fill and
  # decap in too (192,771 cells in run 027), and the incremental global route then stopped on congestion
  # (GRT-0232). So fill comes out here, as before decap, and the decap is locked; the final stage fills.
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_names} {
      odb::dbInst_destroy $inst
      incr removed
    } elseif {[dict exists $decap_capacitance $master]} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "fill cells removed: $removed"
  set before [cell_snapshot]
  global_route -start_incremental
  apply_tap_moves $tap_moves

  # A slow SRAM input gets a stronger driver. A clock tap already has the largest buffer and is left to
  # the clock tree stage; it is reported.
  set resized {}
  foreach pin $slew_pins {
    set net [get_nets -of_objects [get_pins $pin]]
    set drivers [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      lappend unrepaired "$pin (no single driver)"
      continue
    }
    set inst [[sta::sta_to_db_inst [[lindex $drivers 0] instance]] getName]
    if {$inst in $resized} {
      continue
    }
    set master [get_property [[lindex $drivers 0] instance] ref_name]
    set bigger [next_size $master]
    if {$bigger eq ""} {
      lappend unrepaired "$pin (driver $inst is $master, the largest)"
      continue
    }
    replace_cell $inst $bigger
    lappend resized $inst
    puts "slew: $pin, driver $inst $master to $bigger"
  }

  # A loaded SRAM output gets a buffer beside the pin, which then drives the wire.
  set units [$block getDbUnitsPerMicron]
  set buffered 0
  foreach pin $cap_pins {
    lassign [split $pin /] inst_name term
    set iterm [[$block findInst $inst_name] findITerm $term]
    lassign [$iterm getAvgXY] ok x y
    set net [$iterm getNet]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name sram_output_buffer_$buffered -net_name sram_output_$buffered
    incr buffered
    puts "capacitance: $pin buffered"
  }
  # A slow register clock pin gets a buffer beside it; timing repair below takes up the shift in its arrival.
  set count 0
  foreach pin $clock_pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name register_clock_buffer_$count -net_name register_clock_$count
    incr count
    puts "register clock pin [get_full_name $pin] buffered"
  }

  if {$repair_timing} {
    est::set_parasitics_src detailed_routing
    bypass_hold_delays
    downsize_on_setup_paths
    repair_timing -hold -hold_margin $hold_margin
    repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap" -repair_tns 100
  }
  puts "antenna diodes inserted: [insert_antenna_diodes $antenna_pins ${to}_antenna_diode]"
  reroute_changes $before $to

  # Rerouted wires can bring gate pins near or over an antenna rule again: diodes and a reroute, up to three
  # times.
  for {set round 1} {$round <= 3} {incr round} {
    check_antennas -report_file $build_dir/${to}_round$round.antenna.rpt
    puts "antenna round $round: [llength [antenna_pins $build_dir/${to}_round$round.antenna.rpt]] gate pins over the rule"
    set antenna_pins [antenna_margin_pins $antenna_fraction ${to}_round$round]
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
foreach item $unrepaired {
  puts "WARNING: SRAM pin left as it was: $item"
}

# CHECKS
check_antennas -report_file $build_dir/$to.antenna.rpt
if {![design_is_routed]} {
  error "nets are left unrouted"
}
check_supply_pins

save_stage $to
# The report reads an extraction made here after the database is saved, since extraction drops the
# router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build_dir/$to.session.spef
read_corner_spefs $build_dir/$to.session.spef ${to}_session
report_stage $to
lassign [macro_pin_misses] slew_pins cap_pins
set clock_pins [slow_register_clock_pins]
puts "after the pin ECO, register clock pins over $register_clock_slew ns of slew: [llength $clock_pins]"
puts "after the pin ECO, SRAM pins within the margin: slew [llength $slew_pins] $slew_pins, capacitance [llength $cap_pins] $cap_pins"

# WHAT IS LEFT OPEN
# Every SRAM pin within its margin, register clock pin over its slew and SRAM clock lead outside its window
# after this pass, one a line, in ${to}.open; the Makefile runs another pass while the file is not empty.
# In run 024 the second and last pass left bank b3's A_DOUT[46] listed within the margin after its own
# reroute, and sign-off read 67.99 fF there at slow against 64.
set left_open {}
foreach pin $slew_pins {
  lappend left_open "SRAM input slew within the margin: $pin"
}
foreach pin $cap_pins {
  lappend left_open "SRAM output capacitance within the margin: $pin"
}
foreach pin $clock_pins {
  lappend left_open "register clock slew over $register_clock_slew ns: [get_full_name $pin]"
}
dict for {name lead} [sram_clock_leads] {
  puts [format "after the pin ECO, SRAM clock lead at slow: %-34s %.3f ns" $name $lead]
  if {[lead_is_open $lead]} {
    lappend left_open [format "SRAM clock lead outside %.2f to %.2f ns: %s %.3f ns" {*}$lead_window $name $lead]
  }
}
set channel [open $build_dir/$to.open w]
foreach line $left_open {
  puts $channel $line
}
close $channel
puts "after the pin ECO, items open: [llength $left_open]"
