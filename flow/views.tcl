set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
set design tdp_top
set build_dir build/tdp_top
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set database $build_dir/final.odb
if {[info exists ::env(VIEWS_DB)]} {
  set database $::env(VIEWS_DB)
}
set views_dir $build_dir/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
file mkdir $views_dir

# One session writes one view set: a corner (slow, typ, fast), a mode (func, shift) or the abstract.
set view $::env(VIEW)

# Parasitics come from extraction of the routed database. VIEWS_PARASITICS=placement estimates them
# from placement instead, for views of an unrouted database during development only.
set parasitics extracted
if {[info exists ::env(VIEWS_PARASITICS)]} {
  set parasitics $::env(VIEWS_PARASITICS)
}
if {$parasitics ni {extracted placement}} {
  error "VIEWS_PARASITICS is $parasitics, not extracted or placement"
}

# CORNERS
# The kit's OpenRCX rules are nominal only. The slow and fast views take every capacitance 12% high and
# low, the spread that the sign-off parasitics apply, and keep the nominal resistance. The SRAM views stop
# at -55 C, the nearest to the cells' -40 C.
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C 1.12}
  typ {typ_1p20V_25C typ_1p20V_25C 1.0}
  fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

proc read_corner {corner args} {
  lassign [dict get $::corners $corner] cell_corner sram_corner
  read_liberty {*}$args $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  foreach master $::sram_masters {
    read_liberty {*}$args $::kit/sg13g2_sram/lib/${master}_$sram_corner.lib
  }
}

# A name that matches nothing only warns in OpenSTA. The views stop on it instead.
proc read_mode {mode} {
  set ::clock_tree_built 1
  utl::teeStringBegin
  set failed [catch {read_sdc constraints/$mode.sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "constraints/$mode.sdc: $message"
  }
  foreach line [split $log \n] {
    if {[string match -nocase *warning* $line]} {
      error "constraints/$mode.sdc: $line"
    }
  }
}

proc check_written {file} {
  if {![file exists $file] || [file size $file] == 0} {
    error "$file was not written"
  }
}

proc spef_file {corner} {
  return $::views_dir/${::design}_$corner.spef
}

# Every driver of a loaded net must carry parasitics, or the views would time bare pins. Unused inputs
# and unconnected flop outputs have no wire and are passed.
proc check_annotation {} {
  set sections 0
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set log [utl::redirectStringEnd]
  set section ""
  set drivers {}
  foreach line [split $log \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
      incr sections
    } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
      lappend drivers $section $name
    } elseif {[string trim $line] ne ""} {
      error "parasitic annotation report line not understood: $line"
    }
  }
  if {$sections != 2} {
    error "parasitic annotation report not understood"
  }
  set missing 0
  set bare 0
  foreach {section name} $drivers {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [sta::find_port_pin $name]
    }
    if {$pin eq "NULL"} {
      error "driver $name not found"
    }
    set net [$pin net]
    if {$net eq "NULL"} continue
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        puts "$section parasitics: $name"
        incr missing
        if {$section eq "unannotated"} {
          incr bare
        }
        break
      }
    }
    $pins finish
  }
  puts "drivers without a load and without parasitics: [expr {[llength $drivers] / 2 - $missing}]"
  if {!$missing} return

  # The estimate's SPEF has no name map, so a net named like an instance (the scan enable channel buffers)
  # reads back with its driver cut off. The views and the flat timing read the same file, so a development
  # run goes on when only such partial nets are left.
  if {$::parasitics eq "placement" && $bare == 0} {
    puts "WARNING: $missing drivers of loaded nets have partial parasitics"
    return
  }
  error "$missing drivers of loaded nets lack parasitics"
}

# PHYSICAL VIEWS
# Every layer that the block uses is blocked over its whole area, so the chip keeps TopMetal2 only. The
# supply pins are the tap squares on the TopMetal1 edge buses.
if {$view eq "abstract"} {
  read_db $database
  file delete $views_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef.raw
  check_written $views_dir/$design.lef.raw

  # PIN CONNECTIONS
  # Tcl cannot read a master's antenna models in this OpenROAD, so every instance pin on the net of each
  # signal pin is listed here, and flow/views_antenna.py adds the kit's gate and diffusion areas to the
  # abstract.
  set connections [open $views_dir/pin_connections.txt w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    if {![llength $iterms]} {
      puts $connections "[$bterm getName] [$bterm getIoType] - -"
    }
    foreach iterm $iterms {
      set master [[$iterm getInst] getMaster]
      puts $connections "[$bterm getName] [$bterm getIoType] [$master getName] [[$iterm getMTerm] getName]"
    }
  }
  close $connections
  check_written $views_dir/pin_connections.txt

  # Fill, decap and tap cells have no signal pin and stay out of the netlist for timing and simulation.
  set physical_only {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {[$master isFiller] || !$signal_pins} {
      lappend physical_only [$master getName]
    }
  }
  set physical_only [lsort -unique $physical_only]
  puts "physical-only masters: [llength $physical_only] $physical_only"
  write_verilog -remove_cells $physical_only $views_dir/$design.v
  write_verilog -include_pwr_gnd $views_dir/${design}_pg.v
  check_written $views_dir/$design.v
  check_written $views_dir/${design}_pg.v

# TIMING VIEW AND PARASITICS OF ONE CORNER
} elseif {[dict exists $corners $view]} {
  read_corner $view
  read_db $database
  set spef [spef_file $view]
  file delete $spef
  if {$parasitics eq "extracted"} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $rcx_rules
    set scale [lindex [dict get $corners $view] 2]
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $spef
  } else {
    puts "WARNING: $view parasitics are estimated from placement"
    set_wire_rc -signal -layers {Metal2 Metal3 Metal4}
    set_wire_rc -clock -layers {Metal4 Metal5}
    estimate_parasitics -placement -spef_file $spef
  }
  check_written $spef
  if {[catch {exec grep -q -m1 {^\*D_NET} $spef}]} {
    error "$spef holds no net"
  }
  read_spef $spef
  check_annotation

  # Input drivers stay out of the model, because write_timing_model would add the driver's delay to every
  # arc. The chip times the block with its own drivers and its own clock source latency.
  rename ::set_driving_cell ::sdc_set_driving_cell
  proc ::set_driving_cell {args} {}

  # Output loads stay out too. write_timing_model bases each load table on the delay at the constrained
  # load, so the chip's own load came on top of it (27 ps on r_valid at slow in run 026).
  rename ::set_load ::sdc_set_load
  proc ::set_load {args} {}
  read_mode func
  set_clock_latency -source 0 [all_clocks]

  # SCAN PATHS
  # scan_en is left free, so that the model carries its checks and its arcs to scan_out, and times the scan
  # inputs and outputs through the chains. A chip holds it at 0 in its own func mode. It has no input delay
  # in func, and takes one here for the derated checks below.
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock clk_core [get_ports scan_en]

  set model_file $views_dir/${design}_$view.lib
  set early_file $views_dir/${design}_${view}_early.lib
  file delete $model_file $early_file
  write_timing_model -library_name ${design}_$view -cell_name $design $model_file.raw
  check_written $model_file.raw

  # CHECK ARCS WITH OCV
  # write_timing_model sets the derates aside. The chip derates the model's delay arcs but never its checks,
  # so each setup and hold arc is taken again from the block's derated paths, as the model takes them: the
  # data delay from the port less the clock delay to the register plus the check, worst over the registers.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set checks {}
  set through {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach edge {rise fall} {
      foreach {delay check} {max setup min hold} {
        foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 100000 \
          -endpoint_path_count 1 -unique_paths_to_endpoint] {
          if {[$end is_unconstrained]} {
            error "$name reaches no clocked check"
          }
          if {[$end is_output_delay]} {
            dict set through [list $name [get_full_name [$end pin]]] 1
            continue
          }
          set path [$end path]
          set data [expr {[$path arrival] - [[$path start_path] arrival]}]
          if {$check eq "setup"} {
            set value [expr {$data - [$end target_clk_delay] + [$end margin]}]
          } else {
            set value [expr {[$end target_clk_delay] - $data + [$end margin]}]
          }
          set key [list $name $check $edge [get_name [$end target_clk]]]
          if {![dict exists $checks $key] || $value > [dict get $checks $key]} {
            dict set checks $key $value
          }
        }
      }
    }
  }

  # EARLY VIEW
  # The model keeps only the late arrival at an output and the late delay from an input to an output. The
  # early view moves each load table by the difference to the early figure, which the kit's pin capacitance
  # ranges make up to 71 ps shorter at slow.
  unset_timing_derate
  set shifts {}
  dict for {pair -} $through {
    lassign $pair input output
    foreach edge {rise fall} {
      set delays {}
      foreach delay {min max} {
        set end [lindex [find_timing_paths -from [get_ports $input] -${edge}_to [get_ports $output] \
          -path_delay $delay -unconstrained] 0]
        if {$end eq ""} {
          error "$input to $output: no $delay path to a $edge"
        }
        set path [$end path]
        dict set delays $delay [expr {[$path arrival] - [[$path start_path] arrival]}]
      }
      dict set shifts [list $output $edge $input] [expr {[dict get $delays min] - [dict get $delays max]}]
    }
  }

  # Clock to output counts register paths alone. scan_en's input delay is removed, so that no input path
  # shares their tags, and the filtered arrivals that the searches above leave behind are passed over by
  # their start.
  unset_input_delay -clock clk_core [get_ports scan_en]
  sta::worst_slack_cmd max
  foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
      set arrivals {}
      foreach delay {min max} {
        set paths [$vertex path_iterator $edge $delay]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) \^} [$path tag] -> clock]} continue
          if {[get_full_name [lindex [$path pins] end]] ni $clock_ports} continue
          set key [list $clock $delay]
          if {![dict exists $arrivals $key]
            || [tcl::mathfunc::$delay [$path arrival] [dict get $arrivals $key]] != [dict get $arrivals $key]} {
            dict set arrivals $key [$path arrival]
          }
        }
        $paths finish
      }
      dict for {key arrival} $arrivals {
        lassign $key clock delay
        if {$delay eq "min"} {
          dict set shifts [list [get_full_name $port] $edge $clock] \
            [expr {$arrival - [dict get $arrivals [list $clock max]]}]
        }
      }
    }
  }

  proc rewrite_liberty {source target library checks shifts} {
    set input [open $source]
    set output [open $target w]
    set used {}
    set pin ""
    set group ""
    while {[gets $input line] >= 0} {
      if {[regexp {^library \(\S+\) \{$} $line]} {
        set line "library ($library) \{"
      } elseif {[regexp {^\s+pin\("([^"]+)"\)} $line -> pin]} {
      } elseif {[regexp {^\s+timing\(\) \{$} $line]} {
        set related ""
        set type ""
      } elseif {[regexp {^\s+related_pin : "([^"]+)";$} $line -> related]} {
      } elseif {[regexp {^\s+timing_type : (\S+);$} $line -> type]} {
      } elseif {[regexp {^\s+(\w+)\(\w+\) \{$} $line -> group]} {
      } elseif {[regexp {^(\s+)values\("([^"]+)"\);$} $line -> indent values]} {
        set edge [expr {$group in {rise_constraint cell_rise rise_transition} ? "rise" : "fall"}]
        if {$type in {setup_rising hold_rising}} {
          set key [list $pin [expr {$type eq "setup_rising" ? "setup" : "hold"}] $edge $related]
          if {![dict exists $checks $key]} {
            error "$source: no derated path for the $type arc of $pin"
          }
          set line [format {%svalues("%.5f");} $indent [expr {[dict get $checks $key] * 1e9}]]
          dict set used $key 1
        } elseif {$type in {rising_edge combinational} && $group in {cell_rise cell_fall} && $shifts ne ""} {
          set key [list $pin $edge $related]
          if {![dict exists $shifts $key]} {
            error "$source: no early figure for the $group arc of $pin from $related"
          }
          set shifted [lmap value [split $values ,] {
            format %.5f [expr {[string trim $value] + [dict get $shifts $key] * 1e9}]
          }]
          set line "${indent}values(\"[join $shifted ,]\");"
        }
      }
      puts $output $line
    }
    close $input
    close $output
    if {[dict size $used] != [dict size $checks]} {
      error "$source: [expr {[dict size $checks] - [dict size $used]}] derated checks have no arc in the model"
    }
  }

  rewrite_liberty $model_file.raw $model_file ${design}_$view $checks {}
  rewrite_liberty $model_file.raw $early_file ${design}_${view}_early $checks $shifts
  file delete $model_file.raw
  check_written $model_file
  check_written $early_file
  puts "$model_file: [dict size $checks] check arcs derated, [dict size $through] inputs to outputs,\
    [dict size $shifts] early arcs"

# CONSTRAINTS OF ONE MODE
# Port budgets name the register nearest the mean clock arrival, so both sign-off corners are loaded with
# their parasitics, as in the flow.
} elseif {$view in {func shift}} {
  define_corners slow fast
  read_corner slow -corner slow
  read_corner fast -corner fast
  read_db $database
  foreach corner {slow fast} {
    read_spef -corner $corner [spef_file $corner]
  }
  read_mode $view
  write_sdc -no_timestamp $views_dir/${design}_$view.sdc
  check_written $views_dir/${design}_$view.sdc

} else {
  error "VIEW is $view, not abstract, slow, typ, fast, func or shift"
}
