# SCAN CHAINS
# Chain 7 takes the clk_cfg registers and chains 0 to 6 the clk_core registers, as the constraints expect.
# Within a domain the flops follow a serpentine over horizontal bands and are cut into equal pieces. The
# flops of each pin channel form one run, so that a chain passes the channel mouth only twice.
# The last flop reaches scan_out through an AND with scan_en, which keeps the port low in func as the RTL
# drives it.

set block [ord::get_db_block]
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

# Every scan flop of any size: repair during global placement sizes some up (sg13g2_sdfrbp_2), and in run
# 006 the 20 flops so sized were left off the chains, scan input on their own output.
set domains {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $chain_domains $source]} {
    error "scan flop [$inst getName] is clocked from '$source', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $source [list $inst $x $y]
}

if {![info exists channel_boxes]} {
  error "scan stitching needs the channel boxes of global placement"
}

proc channel_of {x y} {
  set index 0
  foreach box $::channel_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $index
    }
    incr index
  }
  return -1
}

# SERPENTINE
# Each channel takes one stop of the serpentine at its mouth. Its run follows the lower macro east and the
# upper one back west.
proc serpentine {flops band} {
  set keyed {}
  set runs [dict create]
  foreach flop $flops {
    lassign $flop inst x y
    set channel [channel_of $x $y]
    if {$channel >= 0} {
      dict lappend runs $channel $flop
      continue
    }
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key [list $inst]]
  }
  dict for {channel members} $runs {
    lassign [lindex $::channel_boxes $channel] x0 y0 x1 y1
    set middle [expr {($y0 + $y1) / 2}]
    set lower {}
    set upper {}
    foreach flop $members {
      lassign $flop inst x y
      if {$y < $middle} {
        lappend lower [list $x $inst]
      } else {
        lappend upper [list $x $inst]
      }
    }
    set run [concat [lmap item [lsort -integer -index 0 $lower] {lindex $item 1}] \
      [lmap item [lsort -integer -decreasing -index 0 $upper] {lindex $item 1}]]
    set row [expr {int($middle / $band)}]
    set key [expr {$row % 2 ? -$x0 : $x0}]
    lappend keyed [list $row $key $run]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# Inserts a group so that exactly position flops precede it, or returns nothing if a run spans that point.
proc insert_group {groups position group} {
  set count 0
  set index 0
  foreach item $groups {
    if {$count == $position} {
      return [list [linsert $groups $index $group]]
    }
    if {$count > $position} {
      return {}
    }
    incr count [llength $item]
    incr index
  }
  if {$count == $position} {
    return [list [linsert $groups end $group]]
  }
  return {}
}

# CUTS
# The chains of a domain differ by one flop at most. A run that a cut would split moves along the
# serpentine, to start or end at the cut, whichever is closer.
proc keep_runs_whole {groups lengths} {
  set cut 0
  foreach length [lrange $lengths 0 end-1] {
    incr cut $length
    set start 0
    set index 0
    foreach group $groups {
      set size [llength $group]
      if {$start < $cut && $cut < $start + $size} {
        set rest [lreplace $groups $index $index]
        set choices [list [insert_group $rest $cut $group] [insert_group $rest [expr {$cut - $size}] $group]]
        if {$cut - $start > $start + $size - $cut} {
          set choices [lreverse $choices]
        }
        set moved [concat {*}$choices]
        if {![llength $moved]} {
          error "no place for a channel run of $size flops at chain cut $cut"
        }
        set groups [lindex $moved 0]
        break
      }
      incr start $size
      incr index
    }
  }
  return $groups
}

set scan_enable [[$block findBTerm scan_en] getNet]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set chain_report [open $build_dir/scan_chains.txt w]
dict for {domain chains} $chain_domains {
  if {![dict exists $domains $domain]} {
    error "no scan flops in $domain"
  }
  set groups [serpentine [dict get $domains $domain] [expr {$band_height * [$block getDbUnitsPerMicron]}]]
  set count [llength $chains]
  set total [llength [concat {*}$groups]]
  set lengths {}
  foreach chain $chains {
    lappend lengths [expr {$total / $count + ($chain - [lindex $chains 0] < $total % $count ? 1 : 0)}]
  }
  set order [concat {*}[keep_runs_whole $groups $lengths]]
  set start 0
  foreach chain $chains length $lengths {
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
