set design tdp_top
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set side $::env(VIEWS_TIMING)
set flat_file $views_dir/timing_$corner.flat

if {$corner ni {slow typ fast}} {
  error "VIEWS_CORNER is $corner, not slow, typ or fast"
}

proc ns {seconds} {
  return [format %.5f [expr {$seconds * 1e9}]]
}

# FLAT TIMING OF THE FINAL DATABASE
# The block is timed as the views were written: the func constraints with scan_en free, their derates and
# loads, no input drivers, zero source latency, and the view's own parasitics. Port delays are replaced by
# zero delays, so that every figure is a delay inside the block.
if {$side eq "flat"} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set corner_names {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
  }
  lassign [dict get $corner_names $corner] cell_corner sram_corner
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
  }
  read_db $::env(VIEWS_DB)
  read_spef $views_dir/${design}_$corner.spef

  set ::clock_tree_built 1
  set skipped {set_driving_cell set_input_delay set_output_delay}
  foreach command $skipped {
    rename ::$command ::views_$command
    proc ::$command {args} {}
  }
  read_sdc constraints/func.sdc
  foreach command $skipped {
    rename ::$command {}
    rename ::views_$command ::$command
  }
  set_clock_latency -source 0 [all_clocks]
  unset_case_analysis [get_ports scan_en]

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set_input_delay 0 -clock clk_core $inputs
  set_output_delay 0 -clock clk_core [all_outputs]

  set flat [open $flat_file.new w]

  # A port that no timed path reaches must be held constant in func or connect to nothing inside the block.
  proc untimed_reason {port} {
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      return "constant $value"
    }
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      return "unconnected"
    }
    return "unexplained"
  }

  # The arrival at a pin of the path with the given tag.
  proc tag_arrival {pin edge delay tag} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $delay]
    set arrival ""
    while {[$paths has_next]} {
      set path [$paths next]
      if {[$path tag] eq $tag} {
        set arrival [$path arrival]
      }
    }
    $paths finish
    if {$arrival eq ""} {
      error "[get_full_name $pin]: no $delay $edge arrival tagged $tag"
    }
    return $arrival
  }

  # INPUT CONSTRAINTS
  # For each register that an input reaches, setup is the data delay from the port less the early clock
  # delay to the register plus the library setup time, and hold is the late clock delay less the early data
  # delay plus the hold time. The arc is the worst over the registers of one clock.
  foreach port $inputs {
    set name [get_full_name $port]
    set found 0
    set outputs {}
    foreach edge {rise fall} {
      foreach {delay check} {max setup min hold} {
        set worst {}
        foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 100000 \
          -endpoint_path_count 1 -unique_paths_to_endpoint] {
          if {[$end is_unconstrained]} {
            error "$name reaches no clocked check"
          }
          if {[$end is_output_delay]} {
            dict set outputs [get_full_name [$end pin]] 1
            continue
          }
          set path [$end path]
          set start [$path start_path]
          set data [expr {[$path arrival] - [$start arrival]}]
          set clock_delay [$end target_clk_delay]
          if {$check eq "setup"} {
            set value [expr {$data - $clock_delay + [$end margin]}]
          } else {
            set value [expr {$clock_delay - $data + [$end margin]}]
          }
          set clock [get_name [$end target_clk]]
          if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
            dict set worst $clock $value
          }
        }
        dict for {clock value} $worst {
          puts $flat "$name $check $edge $clock [ns $value]"
          incr found
        }
      }
    }

    # INPUT TO OUTPUT
    # The largest and smallest delay from the input to an output, per output edge, as the model takes its
    # combinational arcs. The late delay of the wire from the output's driver to the port goes with it, as
    # for clock to output.
    foreach output [dict keys $outputs] {
      foreach edge {rise fall} {
        foreach {delay figure} {max combinational_late min combinational_early} {
          set end [lindex [find_timing_paths -from $port -${edge}_to [get_ports $output] -path_delay $delay] 0]
          if {$end eq ""} {
            error "$name to $output: no $delay path to a $edge"
          }
          set path [$end path]
          set value [expr {[$path arrival] - [[$path start_path] arrival]}]
          puts $flat "$output $figure $edge $name [ns $value]"
          incr found
          if {$delay eq "max"} {
            set driver_arrival [tag_arrival [lindex [$path pins] 1] $edge $delay [$path tag]]
            puts $flat "$output wire $edge $name [ns [expr {[$path arrival] - $driver_arrival}]]"
          }
        }
      }
    }
    if {!$found} {
      puts $flat "untimed $name [untimed_reason $port]"
    }
  }

  # CLOCK TO OUTPUT
  # The arrival at each output port of a path launched by a register, taken as the model takes it, from the
  # port's own arrivals, late and early, for each clock. The late delay of the wire from the output's driver
  # to the port goes with it, for the tolerance. Input delays are removed first, so that no input path
  # shares a tag with a register path, and the filtered arrivals left by the searches above are passed over
  # by their start.
  unset_input_delay -clock clk_core $inputs
  proc arrivals {pin edge delay} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $delay]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^} [$path tag] -> clock]} continue
      if {[get_full_name [lindex [$path pins] end]] ni $::clock_ports} continue
      if {![dict exists $found $clock]
        || [tcl::mathfunc::$delay [$path arrival] [lindex [dict get $found $clock] 0]]
          != [lindex [dict get $found $clock] 0]} {
        dict set found $clock [list [$path arrival] [lindex [$path pins] 1]]
      }
    }
    $paths finish
    return $found
  }

  sta::worst_slack_cmd max
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set found 0
    foreach edge {rise fall} {
      foreach {delay figure} {max late min early} {
        dict for {clock arrival} [arrivals [sta::get_port_pin $port] $edge $delay] {
          lassign $arrival value driver
          puts $flat "$name $figure $edge $clock [ns $value]"
          incr found
          if {$figure eq "late"} {
            set driver_arrival [dict get [arrivals $driver $edge $delay] $clock]
            puts $flat "$name wire $edge $clock [ns [expr {$value - [lindex $driver_arrival 0]}]]"
          }
        }
      }
    }
    if {!$found} {
      puts $flat "untimed $name [untimed_reason $port]"
    }
  }

  # CLOCK INSERTION DELAY
  # The earliest and latest arrival of each clock edge at a register clock pin, SRAMs included.
  set insertion {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set mark [expr {$edge eq "rise" ? "^" : "v"}]
      foreach {delay figure} {min insertion_min max insertion_max} {
        set paths [$vertex path_iterator $edge $delay]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock clock_edge]} continue
          if {$clock_edge ne $mark} continue
          set value [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
          set key [list $clock $figure $edge]
          if {![dict exists $insertion $key]
            || [tcl::mathfunc::$delay $value [dict get $insertion $key]] != [dict get $insertion $key]} {
            dict set insertion $key $value
          }
        }
        $paths finish
      }
    }
  }
  dict for {key value} $insertion {
    lassign $key clock figure edge
    puts $flat "$clock $figure $edge $clock [ns $value]"
  }
  close $flat
  file rename -force $flat_file.new $flat_file

# TIMING MODEL AS THE CHIP READS IT
# The model is instantiated alone, with the hand-off constraints' output loads and no input drivers, and its
# early view serves the min analysis. The chip applies its derates to the model's delay arcs, which are
# written without them, but never to its check arcs.
} elseif {$side eq "model"} {
  read_liberty -max $views_dir/${design}_$corner.lib
  read_liberty -min $views_dir/${design}_${corner}_early.lib

  set netlist [open $views_dir/$design.v]
  set declarations {}
  set connections {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);$} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend connections ".$name\($name\)"
    }
  }
  close $netlist
  if {![llength $connections]} {
    error "no port declarations in $design.v"
  }
  set wrapper [file tempfile wrapper_file /tmp/views_timing.v]
  puts $wrapper "module views_wrapper ([join [lmap item $connections {regsub {^\.(\S+)\(.*} $item {\1}}] {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  $design block ([join $connections {, }]);\nendmodule"
  close $wrapper
  read_verilog $wrapper_file
  file delete $wrapper_file
  link_design views_wrapper

  set derates {}
  set loads {}
  set sdc [open $views_dir/${design}_func.sdc]
  while {[gets $sdc line] >= 0} {
    if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $line -> load port]} {
      eval $line
      dict set loads $port $load
    } elseif {[regexp {^create_clock } $line]} {
      eval $line
    } elseif {[regexp {^set_timing_derate -(early|late) (\S+)$} $line -> side_name factor]} {
      dict set derates $side_name $factor
    }
  }
  close $sdc
  if {[dict size $derates] != 2 || ![dict size $loads]} {
    error "${design}_func.sdc gives no derates or no output loads"
  }
  sta::worst_slack_cmd max

  # LIBERTY TABLES
  # Load tables of the clock-to-output and combinational arcs and the scalar clock tree paths, as written.
  set tables {}
  set clock_ports {}
  set capacitances {}
  set library [open $views_dir/${design}_$corner.lib]
  set pin ""
  set table ""
  while {[gets $library line] >= 0} {
    if {[regexp {^\s+pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s+clock : true;} $line]} {
      lappend clock_ports $pin
    } elseif {[regexp {^\s+capacitance : (\S+);} $line -> capacitance]} {
      dict set capacitances $pin $capacitance
    } elseif {[regexp {^\s+related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s+timing_type : (\S+);} $line -> type]} {
    } elseif {[regexp {^\s+(cell_rise|cell_fall)\(} $line -> table]} {
      set index {}
    } elseif {[regexp {^\s+index_1\("([^"]+)"\);} $line -> index]} {
    } elseif {[regexp {^\s+values\("([^"]+)"\);} $line -> values] && [regexp {^cell_} $table]} {
      set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      dict set tables [list $pin $type $edge $related] [list [split [string map {" " ""} $index] ,] \
        [split [string map {" " ""} $values] ,]]
      set table ""
    }
  }
  close $library
  if {![llength $clock_ports]} {
    error "${design}_$corner.lib has no clock pin"
  }

  # MODEL FIGURES
  # Every arc of the instance, keyed by the pin it ends on and the clock or input it starts from.
  set model {}
  foreach edge [concat {*}[get_timing_edges -of_objects [get_cells block]]] {
    set from [get_property [$edge from_pin] lib_pin_name]
    set port [get_property [$edge to_pin] lib_pin_name]
    set role [$edge role]
    if {($role eq "combinational") == ($from in $clock_ports)} {
      error "$port: arc of role $role from $from"
    }
    foreach arc [$edge timing_arcs] {
      if {$role ne "combinational" && [$arc from_edge] ne "^"} {
        error "$port: arc from the falling edge of $from"
      }
      set to [expr {[$arc to_edge] eq "^" ? "rise" : "fall"}]
      lassign [$edge arc_delays $arc] early late
      if {$role eq "setup"} {
        dict set model [list $port $role $to $from] $late
      } elseif {$role eq "hold"} {
        dict set model [list $port $role $to $from] $early
      } elseif {$role in {"Reg Clk to Q" combinational}} {
        set prefix [expr {$role eq "combinational" ? "combinational_" : ""}]
        dict set model [list $port ${prefix}late $to $from] [expr {$late * [dict get $derates late]}]
        dict set model [list $port ${prefix}early $to $from] [expr {$early * [dict get $derates early]}]
      } else {
        error "$port: arc of role $role from $from"
      }
    }
  }
  dict for {key table} $tables {
    lassign $key port type edge related
    if {$type in {min_clock_tree_path max_clock_tree_path}} {
      set figure [expr {$type eq "min_clock_tree_path" ? "insertion_min" : "insertion_max"}]
      set factor [dict get $derates [expr {$figure eq "insertion_min" ? "early" : "late"}]]
      dict set model [list $port $figure $edge $port] [expr {[lindex $table 1 0] * 1e-9 * $factor}]
    }
  }
  puts "${design}_$corner.lib: [dict size $model] figures"

  # FLAT FIGURES
  if {![file exists $flat_file]} {
    error "$flat_file is missing"
  }
  set flat {}
  set wires {}
  set untimed {}
  set input [open $flat_file]
  while {[gets $input line] >= 0} {
    if {[regexp {^untimed (\S+) (.+)$} $line -> port reason]} {
      dict set untimed $port $reason
    } elseif {[regexp {^(\S+) wire (rise|fall) (\S+) ([0-9.]+)$} $line -> port edge clock value]} {
      dict set wires [list $port $edge $clock] [expr {$value * 1e-9}]
    } elseif {[regexp {^(\S+) (setup|hold|late|early|combinational_late|combinational_early|insertion_min|insertion_max)\
      (rise|fall) (\S+) (-?[0-9.]+)$} $line -> port figure edge clock value]} {
      dict set flat [list $port $figure $edge $clock] [expr {$value * 1e-9}]
    } else {
      error "$flat_file: line not understood: $line"
    }
  }
  close $input

  # TOLERANCE
  # Checks and clock tree paths come from the same delays at the same slews, so only rounding separates them.
  # A clock-to-output or combinational arc is read from its load table between the two index points around
  # the output's load and pin capacitance. Linear interpolation there misses by at most h^2/8 times the
  # table's curvature, taken as the larger second difference of the two point triples that hold the
  # interval. The model also lumps the chip's load onto the driver, so the late delay of the wire from the
  # driver to the port, which holds the resistance that load sits behind, is allowed on top.
  set rounding 0.001e-9
  proc tolerance {key} {
    lassign $key port figure edge clock
    if {$figure in {late early}} {
      set type rising_edge
    } elseif {$figure in {combinational_late combinational_early}} {
      set type combinational
      set figure [string range $figure [string length combinational_] end]
    } else {
      return $::rounding
    }
    lassign [dict get $::tables [list $port $type $edge $clock]] index values
    set load [expr {[dict get $::loads $port] + [dict get $::capacitances $port]}]
    set last [expr {[llength $index] - 1}]
    set interval 0
    while {$interval < $last - 1 && $load > [lindex $index [expr {$interval + 1}]]} {
      incr interval
    }
    set curvature 0
    foreach first [list [expr {$interval - 1}] $interval] {
      if {$first < 0 || $first + 2 > $last} continue
      lassign [lrange $index $first [expr {$first + 2}]] x0 x1 x2
      lassign [lrange $values $first [expr {$first + 2}]] y0 y1 y2
      set second [expr {2 * abs(($y2 - $y1) / ($x2 - $x1) - ($y1 - $y0) / ($x1 - $x0)) / ($x2 - $x0)}]
      set curvature [expr {max($curvature, $second)}]
    }
    set step [expr {[lindex $index [expr {$interval + 1}]] - [lindex $index $interval]}]
    set factor [dict get $::derates $figure]
    set wire [dict get $::wires [list $port $edge $clock]]
    return [expr {$::rounding + $factor * $step ** 2 / 8 * $curvature * 1e-9 + $wire}]
  }

  # COMPARISON
  set misses {}
  set rows {}
  foreach key [lsort -unique [concat [dict keys $model] [dict keys $flat]]] {
    lassign $key port figure edge clock
    if {![dict exists $model $key]} {
      lappend misses "[join $key]: no arc in the model, flat [ns [dict get $flat $key]] ns"
      continue
    }
    if {![dict exists $flat $key]} {
      lappend misses "[join $key]: no flat path, model [ns [dict get $model $key]] ns"
      continue
    }
    set difference [expr {[dict get $model $key] - [dict get $flat $key]}]
    set allowed [tolerance $key]
    lappend rows [list $figure $key [dict get $model $key] [dict get $flat $key] $difference $allowed]
    if {abs($difference) > $allowed} {
      lappend misses [format "%s: model %s ns, flat %s ns, difference %s ns, tolerance %s ns" [join $key] \
        [ns [dict get $model $key]] [ns [dict get $flat $key]] [ns $difference] [ns $allowed]]
    }
  }

  # PORTS WITHOUT ARCS
  set timed {}
  foreach key [concat [dict keys $model] [dict keys $flat]] {
    dict set timed [lindex $key 0] 1
    if {[string match combinational_* [lindex $key 1]]} {
      dict set timed [lindex $key 3] 1
    }
  }
  set ports [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]
  foreach port $ports {
    if {[dict exists $timed $port]} {
      if {[dict exists $untimed $port]} {
        lappend misses "$port: flat timing finds no path, the model has an arc"
      }
    } elseif {![dict exists $untimed $port]} {
      lappend misses "$port: no arc in the model and no flat figure"
    } elseif {[dict get $untimed $port] eq "unexplained"} {
      lappend misses "$port: no arc and no flat path, but neither constant nor unconnected"
    } else {
      puts "untimed in func: $port ([dict get $untimed $port])"
    }
  }
  foreach port [dict keys $untimed] {
    if {$port ni $ports} {
      lappend misses "$port: in the flat figures but not a port of the model"
    }
  }

  # REPORT
  set table [open $views_dir/timing_$corner.rpt w]
  puts $table "port figure edge clock model_ns flat_ns difference_ns tolerance_ns"
  foreach row $rows {
    lassign $row - key model_value flat_value difference allowed
    puts $table "[join $key] [ns $model_value] [ns $flat_value] [ns $difference] [ns $allowed]"
  }
  close $table
  foreach figure {setup hold late early combinational_late combinational_early insertion_min insertion_max} {
    set selected [lsearch -all -inline -index 0 $rows $figure]
    set worst [lsort -real -decreasing -index end [lmap row $selected {
      linsert $row end [expr {abs([lindex $row 4]) - [lindex $row 5]}]}]]
    puts [format "%s %-19s %4d arcs" $corner $figure [llength $selected]]
    foreach row [lrange $worst 0 4] {
      lassign $row - key model_value flat_value difference allowed
      puts [format "  %-34s model %9s flat %9s difference %8s tolerance %7s ns" [join $key] [ns $model_value] \
        [ns $flat_value] [ns $difference] [ns $allowed]]
    }
  }
  if {[llength $misses]} {
    puts "[llength $misses] misses at $corner:"
    foreach miss $misses {
      puts "  $miss"
    }
    error "${design}_$corner.lib differs from flat timing"
  }
  puts "${design}_$corner.lib: [llength $rows] arcs within tolerance of flat timing"
} else {
  error "VIEWS_TIMING is $side, not flat or model"
}
