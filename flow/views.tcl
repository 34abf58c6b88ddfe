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
        break
      }
    }
    $pins finish
  }
  puts "drivers without a load and without parasitics: [expr {[llength $drivers] / 2 - $missing}]"
  if {$missing} {
    error "$missing drivers of loaded nets lack parasitics"
  }
}

# PHYSICAL VIEWS
# Every layer that the block uses is blocked over its whole area, so the chip keeps TopMetal2 only. The
# supply pins are the tap squares on the TopMetal1 edge buses.
if {$view eq "abstract"} {
  read_db $database
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  check_written $views_dir/$design.lef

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
  read_mode func
  set_clock_latency -source 0 [all_clocks]

  write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
  check_written $views_dir/${design}_$view.lib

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
