# CORNER
# The SRAM lead of 0.3 to 0.6 ns is a slow-corner budget for the read path. At the fast corner the tree is
# about twice as fast and the lead shrinks with it, so there it only has to stay positive.
set corner $::env(CLOCK_CORNER)
set lead_min [expr {$corner eq "slow" ? 0.3 : 0.0}]
set lead_max 0.6
if {[info exists ::env(LEAD_MIN)]} {
  set lead_min $::env(LEAD_MIN)
}
if {[info exists ::env(LEAD_MAX)]} {
  set lead_max $::env(LEAD_MAX)
}
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $views $corner]} {
  error "CLOCK_CORNER must be slow or fast, not $corner"
}
lassign [dict get $views $corner] stdcell_view sram_view

# DESIGN
# One corner is loaded, so that no clock mixes the delays of two.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/$stdcell_view.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_view.lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# PARASITICS
# A routed database is extracted with the kit's OpenRCX rules. Before routing the wires are estimated from
# placement, with the layer values of the kit's technology LEF.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file rootname $::env(CLOCK_DB)].$corner.clock.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics "extracted (OpenRCX, kit rules)"
} else {
  set_wire_rc -signal -layers {Metal2 Metal3 Metal4}
  set_wire_rc -clock -layers {Metal4 Metal5}
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
sta::find_timing

# ARRIVALS
# The midpoint of the early and late rising arrival at a pin, in ns, as the port budgets count it.
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [expr {[$path arrival] * 1e9}]
      }
    }
    $paths finish
  }
  if {[llength $times] != 2} {
    error "[get_full_name $pin]: [llength $times] $clock arrivals, not an early and a late one"
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc summary {values} {
  if {![llength $values]} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set errors {}
set rows {}
foreach clock {clk_core clk_cfg} {
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match sg13g2_*df* [get_property [$pin instance] ref_name]]} {
      lappend registers [clock_arrival $pin $clock]
    }
  }
  set srams {}
  set leads {}
  if {$clock eq "clk_core"} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      lappend srams [clock_arrival [get_pins [$inst getName]/A_CLK] $clock]
    }
    if {[llength $srams] != 11} {
      lappend errors "clk_core reaches [llength $srams] SRAM clock pins, not 11"
    }
  }
  lassign [summary $registers] register_min register_mean register_max
  if {![llength $registers]} {
    lappend errors "$clock reaches no register"
    continue
  }
  lappend rows [list $clock registers [llength $registers] $register_min $register_mean $register_max]
  if {[llength $srams]} {
    lassign [summary $srams] sram_min sram_mean sram_max
    lappend rows [list $clock SRAMs [llength $srams] $sram_min $sram_mean $sram_max]
    set lead_least [expr {$register_mean - $sram_max}]
    set lead_most [expr {$register_mean - $sram_min}]
    if {$lead_least < $lead_min || $lead_most > $lead_max} {
      lappend errors [format "SRAM clock lead %.3f to %.3f ns lies outside %.2f to %.2f ns" $lead_least \
        $lead_most $lead_min $lead_max]
    }
  }
}

# REPORT
puts "clock arrivals at the $corner corner, parasitics $parasitics, times in ns"
puts [format "%-8s %-9s %5s %7s %7s %7s %7s" clock sinks count min mean max skew]
foreach row $rows {
  lassign $row clock kind count low mean high
  puts [format "%-8s %-9s %5d %7.3f %7.3f %7.3f %7.3f" $clock $kind $count $low $mean $high [expr {$high - $low}]]
}
if {[info exists lead_least]} {
  puts [format "SRAM lead on the clk_core register mean: %.3f to %.3f ns (limit %.2f to %.2f)" $lead_least \
    $lead_most $lead_min $lead_max]
}
foreach error $errors {
  puts "CLOCK ERROR: $error"
}
if {[llength $errors]} {
  exit 1
}
