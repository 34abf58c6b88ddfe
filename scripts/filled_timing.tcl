# CORNER
# Sign-off's extraction leaves the fill shapes out. Here every fill shape joins VSS, which bounds floating
# fill from above, and the block is extracted and timed again. FILL_CAP_SCALE raises every extracted wire
# capacitance by that factor, to give the chip the margin that is left, and FILL_REPORT_ONLY then prints the
# slack without judging it.
set corner $::env(TIMING_CORNER)
set cap_scale [expr {[info exists ::env(FILL_CAP_SCALE)] ? $::env(FILL_CAP_SCALE) : 1.0}]
# The extracted capacitance is scaled for the corner as in sign-off's parasitics (1.12 at slow, 0.88 at fast).
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.12} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 0.88}]
if {![dict exists $views $corner]} {
  error "TIMING_CORNER must be slow or fast, not $corner"
}
lassign [dict get $views $corner] stdcell_view sram_view corner_scale

# DESIGN
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/$stdcell_view.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_view.lib
}
read_db $::env(TIMING_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# GROUNDED FILL
set fills [$block getFills]
if {![llength $fills]} {
  error "FILL TIMING ERROR: $::env(TIMING_DB) holds no fill"
}
set ground [odb::dbSWire_create [$block findNet VSS] ROUTED]
foreach fill $fills {
  set box [$fill getRect]
  odb::dbSBox_create $ground [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
  odb::dbFill_destroy $fill
}
puts "fill shapes joined to VSS: [llength $fills]"

# PARASITICS
# The cuts take the resistances of the kit's technology LEF, which the flow's database lacks.
set handle [open $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
set cut ""
foreach line [split [read $handle] \n] {
  if {[regexp {^LAYER (\S+)} $line -> name]} {
    set cut $name
  } elseif {[regexp {^\s+TYPE\s+CUT} $line]} {
    set cuts($cut) {}
  } elseif {[info exists cuts($cut)] && [regexp {^\s+RESISTANCE ([0-9.]+)} $line -> ohms]} {
    [$tech findLayer $cut] setResistance $ohms
    puts "cut $cut: $ohms ohm"
  }
}
close $handle

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set factor [expr {$corner_scale * $cap_scale}]
adjust_rc -cc_factor $factor -gndc_factor $factor
set spef [file rootname $::env(TIMING_DB)].filled.$corner.spef
write_spef $spef
read_spef $spef

# TIMING
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
report_checks -path_delay $side -group_path_count 3 -fields {fanout cap slew} -digits 4
set worst [sta::worst_slack_cmd $side]
if {$worst > 1e20} {
  error "FILL TIMING ERROR: no $check path was timed"
}
set worst_ns [expr {$worst * 1e9}]
puts [format "filled %s at %s, wire capacitance x%.2f: worst slack %+.4f ns" $check $corner $cap_scale $worst_ns]
if {$worst_ns < 0 && !([info exists ::env(FILL_REPORT_ONLY)] && $::env(FILL_REPORT_ONLY))} {
  puts "FILL TIMING FAIL: $check misses by [format %.4f [expr {-$worst_ns}]] ns with the fill grounded"
  exit 1
}
