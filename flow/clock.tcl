source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir macro_paths.tcl]
source [file join $flow_dir clock_lib.tcl]
set_thread_count $::env(FLOW_THREADS)
load_stage 6_dpl

set block [ord::get_db_block]
set_routing_resources

# SRAM CLOCK PINS
# The SRAMs are clocked ahead of the registers, and the tree builder ignores set_clock_latency on pins. So
# their clock pins stay off the net while the tree is built, and each is hung on the tree higher up after.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm A_CLK]
  if {[[$iterm getNet] getName] ne "clk_core"} {
    error "[$inst getName]/A_CLK is not on clk_core"
  }
  $iterm disconnect
  lappend sram_pins $iterm
}
puts "SRAM clock pins held off the tree: [llength $sram_pins]"

# CLOCK TREES
# The kit's fanout limit of 8 binds the tree as well, so leaf clusters hold at most 8 sinks.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none
set_propagated_clock [all_clocks]

# CLOCK FANOUT
# The tree builder holds leaf clusters to 8 sinks, but not the branches above them: in run 005 the two
# halves of the clk_cfg tree and of one lane's accumulator tree drove 16 loads each. Such a net's loads are
# cut into groups of 8 at most, in order along the net's longer side, and each group gets a buffer of the
# driver's kind at its centre. Every branch of such a tree is split alike, so the tree stays balanced.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} continue
    set points {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set master [[$driver getInst] getMaster]
    for {set group 0} {$group < $groups} {incr group} {
      set first [expr {$group * [llength $points] / $groups}]
      set last [expr {($group + 1) * [llength $points] / $groups - 1}]
      set members [lrange $points $first $last]
      set name "[[$driver getInst] getName]_split_$group"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block "[$net getName]_split_$group"]
      $output setSigType CLOCK
      [$buffer findITerm VDD] connect [$block findNet VDD]
      [$buffer findITerm VSS] connect [$block findNet VSS]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member iterm x y
        $iterm disconnect
        $iterm connect $output
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
    }
    puts "clock fanout: [$net getName] had [llength $loads] loads, now $groups buffers"
    incr split
  }
  return $split
}
split_clock_fanout 8
estimate_parasitics -placement

# SRAM TAPS
# Each SRAM clock pin gets its own buffer, placed beside the tree buffer that feeds it, so that the tree
# keeps its loads and the buffer drives the wire to the macro. A tap is chosen by the arrival that it is
# expected to give, and a measured miss moves the expectation for the next round.
# The stage aims 0.01 ns above the middle of the 0.36 to 0.54 ns window, and holds 0.04 ns either side,
# because routing moved tree buffers' arrivals by -0.036 to +0.055 ns (1st and 99th percentile, run 026)
# beside the tree's mean, and later arrivals shorten the lead.
set lead_target 0.46
set lead_tolerance 0.04
set units [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster sg13g2_buf_16]
set sram_nets {}
set sram_taps {}
set correction {}
foreach iterm $sram_pins {
  set name [[$iterm getInst] getName]
  dict set correction $name 0.0
  set net [odb::dbNet_create $block "sram_clock_[llength $sram_nets]"]
  $net setSigType CLOCK
  $iterm connect $net
  lappend sram_nets $net
  set tap [odb::dbInst_create $block $tap_master "sram_clock_tap_[llength $sram_taps]"]
  [$tap findITerm X] connect $net
  [$tap findITerm VDD] connect [$block findNet VDD]
  [$tap findITerm VSS] connect [$block findNet VSS]
  lappend sram_taps $tap
}

# A tap's wire is estimated straight, but the router takes it round any macro in its way: in run 011 the
# detector RAM's tap stood 380 um below the RAM's north-facing clock pin, across another SRAM, and its wire
# ran 1,500 um round the west end of the column (0.31 pF; 0.511 ns of slew at the typical corner against the
# pin's limit of 0.476 ns, and 0.21 ns of lead lost). A tree buffer is therefore a candidate for a pin only
# where one of the two L-shaped paths between them crosses no macro.
# A tree buffer whose own feed is taken round a macro arrives later once routed than its placement
# estimate says: in run 026, delaybuf_3_clk_core, fed across the pulse buffer's b2 and b3 banks, arrived
# 0.075 ns later on the extracted wires, while the tree as a whole arrived 0.033 ns earlier. Only buffers
# whose every net from the root runs clear of macros are candidates.
proc feed_is_clear {inst boxes} {
  while {[set input [$inst findITerm A]] ne "NULL"} {
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 1
    }
    lassign [$driver getLocation] driver_x driver_y
    lassign [$inst getLocation] x y
    if {![path_is_clear $driver_x $driver_y $x $y $boxes]} {
      return 0
    }
    set inst $driver
  }
  return 1
}

set boxes [macro_boxes]
set buffers {}
foreach buffer [tree_buffers] {
  if {[feed_is_clear [lindex $buffer 0] $boxes]} {
    lappend buffers $buffer
  }
}
# A tap's wire also sets the slew at the SRAM's clock pin, whose limits in the SRAM views are 0.476 ns at
# typical and 0.38 ns at fast. In run 031 bank a0's tap stood 1,830 um from the pin, its wire was routed
# over 2,676 um, and sign-off read 0.489 ns at typical and 0.413 ns at fast there. Plane 1's tap stood
# 1,262 um away, its wire ran 1,268 um, and the pin saw 0.116 ns at typical (the final database's
# extraction). Slew grows about as the square of the wire, so even a wire routed half as long again as
# 1,300 um stays near 0.27 ns. A tree buffer is therefore a candidate only within 1,300 um of the pin.
set tap_reach 1300.0
set reachable {}
foreach iterm $sram_pins {
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set candidates {}
  foreach buffer $buffers {
    lassign $buffer inst arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}]
    if {$distance <= $tap_reach && [path_is_clear $x $y $pin_x $pin_y $boxes]} {
      lappend candidates $buffer
    }
  }
  puts "[[$iterm getInst] getName]: [llength $candidates] of [llength $buffers] tree buffers reach the clock pin\
    clear of macros within $tap_reach um"
  if {![llength $candidates]} {
    error "no tree buffer reaches [[$iterm getInst] getName]/A_CLK clear of macros within $tap_reach um"
  }
  lappend reachable $candidates
}

# The delay from a tap's input to its SRAM pin is taken from the extracted wires of runs 025 and 026, 0.100
# to 0.172 ns over 84 to 1,419 um: 0.10 ns through the buffer and 0.05 ns per mm of wire. Placement
# estimates gave 0.294 ns for the 1,419 um wire, so a lead is judged at the tap's input, where the
# estimates hold, plus this delay.
proc tap_delay {distance} {
  return [expr {0.10 + 0.05e-3 * $distance}]
}

proc tap_distance {tap iterm} {
  lassign [$tap getLocation] x y
  set pin_box [$iterm getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs($x - ([$pin_box xMin] + [$pin_box xMax]) / 2) +
                 abs($y - ([$pin_box yMin] + [$pin_box yMax]) / 2)) / double($units)}]
}

# Each round's measured lead and tree buffer are kept for each SRAM. In run 031 bank a0 swung between two
# buffers, at 0.416 and 0.514 ns, as each miss moved its expectation, and the last round took a third,
# 1,830 um away. Where rounds are left over, each SRAM takes the buffer whose measured lead came nearest
# the target.
set measured {}
for {set round 1} {$round <= 6} {incr round} {
  set register_mean [mean [register_arrivals clk_core slow]]
  set missed 0
  foreach iterm $sram_pins tap $sram_taps candidates $reachable {
    set name [[$iterm getInst] getName]
    set target [expr {$register_mean - $lead_target - [dict get $correction $name]}]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best {}
    foreach buffer $candidates {
      lassign $buffer inst arrival x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}]
      set expected [expr {$arrival + [tap_delay $distance]}]
      set cost [expr {abs($expected - $target) + 0.05e-3 * $distance}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $inst $x $y]
      }
    }
    lassign $best cost inst x y
    set input [$tap findITerm A]
    set source [[$inst findITerm X] getNet]
    if {[$input getNet] ne $source} {
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $source
      $tap setLocation $x $y
      $tap setPlacementStatus PLACED
    }
  }
  estimate_parasitics -placement
  set register_mean [mean [register_arrivals clk_core slow]]
  foreach iterm $sram_pins tap $sram_taps {
    set name [[$iterm getInst] getName]
    set arrival [expr {[clock_arrival [get_pins [$tap getName]/A] clk_core slow] +
                       [tap_delay [tap_distance $tap $iterm]]}]
    set lead [expr {$register_mean - $arrival}]
    set estimated [expr {$register_mean - [clock_arrival [get_pins $name/A_CLK] clk_core slow]}]
    puts [format "round %d %-36s lead %.3f ns (placement estimate %.3f ns) from %s, %.0f um" $round $name \
      $lead $estimated [[[$tap findITerm A] getNet] getName] [tap_distance $tap $iterm]]
    lassign [$tap getLocation] tap_x tap_y
    dict lappend measured $name [list [expr {abs($lead - $lead_target)}] [[$tap findITerm A] getNet] $tap_x $tap_y]
    if {abs($lead - $lead_target) > $lead_tolerance} {
      dict set correction $name [expr {[dict get $correction $name] + $lead_target - $lead}]
      incr missed
    }
  }
  if {!$missed} break
}
if {$missed} {
  foreach iterm $sram_pins tap $sram_taps {
    lassign [lindex [lsort -real -index 0 [dict get $measured [[$iterm getInst] getName]]] 0] miss source x y
    set input [$tap findITerm A]
    if {[$input getNet] ne $source} {
      $input disconnect
      $input connect $source
      $tap setLocation $x $y
    }
  }
  estimate_parasitics -placement
  set register_mean [mean [register_arrivals clk_core slow]]
  set missed 0
  foreach iterm $sram_pins tap $sram_taps {
    set name [[$iterm getInst] getName]
    set lead [expr {$register_mean - [clock_arrival [get_pins [$tap getName]/A] clk_core slow]
                    - [tap_delay [tap_distance $tap $iterm]]}]
    puts [format "nearest %-36s lead %.3f ns from %s, %.0f um" $name $lead \
      [[[$tap findITerm A] getNet] getName] [tap_distance $tap $iterm]]
    if {abs($lead - $lead_target) > $lead_tolerance} {
      incr missed
    }
  }
}
if {$missed} {
  puts "WARNING: $missed SRAM clock leads outside [expr {$lead_target - $lead_tolerance}] to [expr {$lead_target + $lead_tolerance}] ns"
}

# CLOCK BALANCE
# clk_cfg has a small tree and would arrive far ahead of clk_core. Buffers in series at its root bring its
# mean register arrival up to that of clk_core, since the paths between the two are timed single-cycle.
set core_mean [mean [register_arrivals clk_core slow]]
set cfg_mean [mean [register_arrivals clk_cfg slow]]
set padding 0
set step 0.0
while {$cfg_mean < $core_mean - 0.04 && $padding < 30} {
  set count 1
  if {$step > 0.0} {
    set count [expr {max(1, int(($core_mean - $cfg_mean) / $step))}]
  }
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    set root [[lindex [[$block findNet clk_cfg] getITerms] 0] getInst]
    lassign [$root getLocation] x y
    insert_buffer -net clk_cfg -buffer_cell sg13g2_buf_4 -location [list [expr {$x / double($units)}] \
      [expr {$y / double($units)}]] -buffer_name clk_cfg_balance_$padding -net_name clk_cfg_balance
    incr padding
  }
  estimate_parasitics -placement
  set balanced_mean [mean [register_arrivals clk_cfg slow]]
  set step [expr {($balanced_mean - $cfg_mean) / $count}]
  set cfg_mean $balanced_mean
}
puts [format "clk_cfg balance: %d buffers, mean arrival %.3f ns against %.3f ns for clk_core" $padding \
  $cfg_mean $core_mean]

detailed_placement
estimate_parasitics -placement

# LONE REGISTERS ON LONG BRANCHES
# The tree builder sometimes hangs a register straight on a branch net beside the leaf buffers, and
# legalization can move the branch buffer far from its loads when its place falls on a macro. In run 011,
# u_pulse_buffer.data_a[28] sat on such a net 950 um from its driver and its clock pin saw 176 ps of slew
# at typical, over the 150 ps limit. Such a register gets a buffer of its own beside it, as its neighbours
# get a leaf buffer, once the tree is legalized.
proc buffer_lone_registers {distance} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set lone {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match sg13g2_buf_* [$master getName]]} {
        incr buffers
      } elseif {[string match sg13g2_*df* [$master getName]]} {
        lappend registers $iterm
      }
    }
    if {$driver eq "" || !$buffers} continue
    lassign [$driver getAvgXY] ok driver_x driver_y
    foreach iterm $registers {
      lassign [$iterm getAvgXY] ok x y
      if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($units) > $distance} {
        lappend lone [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
      }
    }
  }
  set count 0
  foreach register $lone {
    lassign $register pin x y
    # The database's name escapes brackets as the timer's patterns want them.
    set load [get_pins $pin]
    if {[llength $load] != 1} {
      error "lone register clock pin $pin not found by the timer"
    }
    insert_buffer -load_pins $load -buffer_cell sg13g2_buf_4 \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name clock_lone_buffer_$count -net_name clock_lone_$count
    incr count
    puts "lone register on a long clock branch: $pin buffered"
  }
  return [llength $lone]
}
if {[buffer_lone_registers 300]} {
  detailed_placement
  estimate_parasitics -placement
}

# Port budgets count from the mean register arrival once the tree exists, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_constraints [file join $flow_dir scan_free.sdc]
estimate_parasitics -placement

# TIMING REPAIR
repair_setup

# PHASOR LOOP CLOCK
# Each lane's phasor loop runs on a gated clock whose gate the tree hangs on the macro branch, about 0.45 ns
# ahead of the register tree at slow. The paths into the loop (pulse-0 flag, seed, rate) lose that skew and
# the paths out of it to the term multiply gain it: in run 028's sign-off at slow, 0.063 ns was left into
# lane 0's loop and 0.53 ns out of it. Once setup is repaired, buffers at the gate's clock input delay the
# loop's clock until the worst path in and the worst path out differ by less than 0.15 ns, and setup is
# repaired again. Before the repair the paths in read up to 0.8 ns worse than those out, and balancing
# there delayed lane 0's loop by four buffers.
proc loop_slacks {lane} {
  set loop {}
  set others {}
  foreach register [all_registers -cells] {
    if {[string match "g_lane\\\[$lane\\\].u_lane.u_phasor_gen.*" [get_full_name $register]]} {
      lappend loop $register
    } else {
      lappend others $register
    }
  }
  if {![llength $loop]} {
    error "phasor loop of lane $lane: no registers"
  }

  # A search frees the paths of the one before, so each slack is read at once.
  set into {}
  foreach path [find_timing_paths -from [concat $others [all_inputs]] -to $loop -path_delay max -group_path_count 1] {
    set into [get_property $path slack]
  }
  set out_of {}
  foreach path [find_timing_paths -from $loop -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    if {![string match "g_lane\\\[$lane\\\].u_lane.u_phasor_gen.*" [get_full_name [get_property $path endpoint]]]} {
      set out_of [get_property $path slack]
      break
    }
  }
  if {$into eq "" || $out_of eq ""} {
    error "phasor loop of lane $lane: no path in or no path out"
  }
  return [list $into $out_of]
}

foreach lane {0 1} {
  set gate [get_pins "g_lane\\\[$lane\\\].u_lane.u_phasor_gen.u_clock_gate.u_cg/CLK"]
  if {[llength $gate] != 1} {
    error "phasor loop of lane $lane: clock gate not found"
  }
  lassign [[sta::sta_to_db_inst [$gate instance]] getLocation] x y
  lassign [loop_slacks $lane] into out_of
  set before [format "%.3f ns in, %.3f ns out" $into $out_of]
  set count 0
  while {$out_of - $into > 0.15 && $count < 4} {
    insert_buffer -load_pins $gate -buffer_cell sg13g2_buf_8 \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name phasor_clock_delay_${lane}_$count -net_name phasor_clock_delay_${lane}_$count
    estimate_parasitics -placement
    lassign [loop_slacks $lane] into out_of
    incr count
  }
  puts [format "phasor loop clock of lane %d: %d buffers, from %s to %.3f ns in, %.3f ns out" $lane $count \
    $before $into $out_of]
}
estimate_parasitics -placement
repair_setup

repair_timing -hold -hold_margin 0.06
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

source [file join $flow_dir checks.tcl]
check_constraints
check_supply_pins

save_stage 7_cts
report_stage 7_cts
