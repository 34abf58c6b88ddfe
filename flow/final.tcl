source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir sites_lib.tcl]
set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1

# DESIGN FROM DEF
# The ECO sessions, which remove and add cells while routing incrementally, leave odb's instance name
# table so that a lookup of a new name can loop for good: in run 027 the fill stopped after 58,113 cells
# on the pin ECO's database, in dbHashTable::hasMember, and fill inside the ECO round stopped the router
# (DRT-0106, a pin of a new fill cell not found). The design is therefore read from the useful skew ECO stage's
# DEF (Makefile), which builds the tables anew; the same fill then took 4 s. DEF carries neither
# dont_touch nor the supply connection rules, so the spare gates and ties get dont_touch again and the
# rules of the power grid stage are set again.
read_def $build_dir/13_skew_eco.def
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
read_constraints $::env(SDC_FILE)
read_constraints [file join $flow_dir scan_free.sdc]
set_max_transition $flow_max_transition [current_design]
set_dont_use $dont_use_cells
set_wire_parasitics
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
    incr spares
  }
}
puts "spare gates and ties set dont_touch: $spares"

# FILL
# The ECO rounds leave the sites free where they made room. The names count on from the number of
# instances, above those of the route stage's fill.
set site_cell_count [llength [[ord::get_db_block] getInsts]]
puts "fill cells: [place_fill]"
check_placement -verbose
global_connect
source [file join $flow_dir checks.tcl]
check_supply_pins
source [file join $flow_dir fill.tcl]

# NAMES
# A net named like an instance stops Verilog readers (Yosys refuses the cell), so such a net is renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "net $name renamed ${name}_net"
  }
}

# A name that begins with a digit is no Verilog identifier, and write_verilog leaves it unescaped: in run 019
# the pin ECO's diodes 11_pin_eco_1_antenna_diode_* stopped every netlist reader of sign-off. Such an
# instance or net gets the prefix eco_.
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string match {[0-9]*} $name]} {
    if {[$block findInst eco_$name] ne "NULL" || [$block findNet eco_$name] ne "NULL"} {
      error "cannot rename $name: eco_$name exists"
    }
    $object rename eco_$name
    puts "$name renamed eco_$name"
  }
}

# OUTPUTS
# The database and the DEF are written before extraction, which drops the router's patches.
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} \
  $build_dir/final.v

# EXTRACTED TIMING
# The kit's OpenRCX rules give one set of parasitics, read at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
# scan_en is reported as the ECO stages time it (flow/eco_lib.tcl, SCAN ENABLE TIMING), after the timed fill,
# which reads the setup ECO's slack. Without it, run 033's final report read scan_en's hold from the clock
# source, -0.357 ns at fast on 4,156 endpoints, where the setup ECO stage had read +0.051 ns.
source [file join $flow_dir eco_lib.tcl]
time_scan_enable
report_stage final
check_antennas
