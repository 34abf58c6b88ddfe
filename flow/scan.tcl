# SCAN CHAINS
# Chain 7 takes the clk_cfg registers and chains 0 to 6 the clk_core registers, as the constraints expect.
# Within a domain the flops follow a serpentine over horizontal bands and are cut into equal pieces.
# The last flop reaches scan_out through an AND with scan_en, which keeps the port low in func as the RTL
# drives it.

set block [ord::get_db_block]
set scan_master sg13g2_sdfrbp_1
set band_height 120.0
set chain_domains {clk_core {0 1 2 3 4 5 6} clk_cfg {7}}

proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_master} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $chain_domains $source]} {
    error "scan flop [$inst getName] is clocked from '$source', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $source [list $inst $x $y]
}

proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set chain_report [open $build_dir/scan_chains.txt w]
dict for {domain chains} $chain_domains {
  if {![dict exists $domains $domain]} {
    error "no scan flops in $domain"
  }
  set order [serpentine [dict get $domains $domain] [expr {$band_height * [$block getDbUnitsPerMicron]}]]
  set count [llength $chains]
  set total [llength $order]
  set start 0
  foreach chain $chains {
    set length [expr {$total / $count + ($chain - [lindex $chains 0] < $total % $count ? 1 : 0)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      set data [$inst findITerm SCD]
      $data disconnect
      $data connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # Output gate, replacing the constant that the RTL drives.
    set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$output getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[[$tie getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        odb::dbInst_destroy $tie
      }
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm X] connect $output
    lassign [[lindex $members end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    puts $chain_report "chain $chain $domain $length scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $members {
      puts $chain_report "  [$inst getName]"
    }
  }
}
close $chain_report
global_connect
