source [file join [file dirname [info script]] setup.tcl]
load_stage 1_synth

# SCAN FLOPS
# Every sg13g2_dfrbp_1 becomes sg13g2_sdfrbp_1. The chains are stitched after global placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
report_dft_config
scan_replace

# SCAN ENABLE AND PLACEHOLDER DATA
# Until the chains are stitched, every scan flop takes scan_en and its own Q, so no input floats.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} continue
  [$inst findITerm SCE] connect $scan_enable
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$inst getName].scan_q"]
    [$inst findITerm Q] connect $output
  }
  [$inst findITerm SCD] connect $output
}

set plain [get_cells -quiet -filter "ref_name == sg13g2_dfrbp_1"]
set scan [get_cells -quiet -filter "ref_name == sg13g2_sdfrbp_1"]
puts "scan flops [llength $scan], plain flops left [llength $plain]"
if {[llength $plain] > 0} {
  error "[llength $plain] flops were not replaced by scan flops"
}

save_stage 2_scan
