# ECO PROCEDURES
# Shared by the ECO stages: the gate pins that break an antenna rule, diodes beside them, and the reroute of
# every net on a cell that an ECO added, resized or moved.

set antenna_diodes 0

# ANTENNA PINS
# The gate pins that break an antenna rule on the routed wires, as {net instance pin} from the checker's report.
proc antenna_pins {report} {
  set handle [open $report]
  set pins {}
  set net ""
  set pin ""
  foreach line [split [read $handle] \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) \(} $line -> inst term]} {
      set pin [list $net $inst $term]
    } elseif {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $handle
  return $pins
}

# ANTENNA PINS NEAR THE RULE
# The checker passed a gate at a cumulative Metal2 ratio of 199.05 against 200 in run 014, where the kit's
# deck, read so that a diode counts only from the layer that joins it on, measured 202.9 from the drawn
# gate (make antenna-strict). Here the checker's full report (check_antennas -verbose) is read, and every
# gate pin whose partial or cumulative ratio on some layer reaches the given fraction of its limit is
# returned as {net instance pin}, those over the limit included. The full report takes about 200 MB, so
# only the pins found are kept, in NAME.antenna_margin.txt.
proc antenna_margin_pins {fraction name} {
  set report $::build_dir/$name.antenna_full.rpt
  check_antennas -verbose -report_file $report
  set handle [open $report]
  set pins {}
  set net ""
  set pin ""
  set ratio ""
  set lines 0
  while {[gets $handle line] >= 0} {
    incr lines
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) \(} $line -> inst term]} {
      set pin [list $net $inst $term]
    } elseif {[regexp {^\s+(?:Partial|Cumulative) area ratio:\s+(\S+)} $line -> ratio]} {
      continue
    } elseif {[regexp {^\s+Required ratio:\s+(\S+) \(} $line -> required]} {
      if {$ratio ne "" && $required > 0 && $ratio >= $fraction * $required && $pin ne "" && $pin ni $pins} {
        lappend pins $pin
      }
      set ratio ""
      continue
    }
    set ratio ""
  }
  close $handle
  if {$lines == 0} {
    error "the antenna checker wrote an empty full report"
  }
  file delete $report
  set list_file [open $::build_dir/$name.antenna_margin.txt w]
  foreach pin $pins {
    puts $list_file $pin
  }
  close $list_file
  return $pins
}

# A diode beside each such pin, named from prefix and a count kept through the session, on the net that the pin is on now (repair may have buffered it since the
# check). The detailed placer then finds the diode a free site nearby.
proc insert_antenna_diodes {pins prefix} {
  global antenna_diodes
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set inserted 0
  set missing 0
  foreach pin $pins {
    lassign $pin net_name inst_name term
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL" || [[$inst findITerm $term] getNet] eq "NULL"} {
      puts "antenna pin $inst_name/$term is no longer in the design"
      incr missing
      continue
    }
    set iterm [$inst findITerm $term]
    lassign [$iterm getAvgXY] ok x y
    set diode [odb::dbInst_create $block $master ${prefix}_$antenna_diodes]
    incr antenna_diodes
    [$diode findITerm A] connect [$iterm getNet]
    [$diode findITerm VDD] connect [$block findNet VDD]
    [$diode findITerm VSS] connect [$block findNet VSS]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr inserted
  }
  if {$missing > [llength $pins] / 10} {
    error "$missing of [llength $pins] antenna pins were not found in the design"
  }
  return $inserted
}

# CELLS BEFORE AN ECO
# Each cell's master and place, so that the cells that an ECO leaves alone can be told apart after it.
proc cell_snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $before
}

# ROOM FOR NEW CELLS
# Fill stays in place through an ECO round, and the sites that the round leaves free are filled in the
# final stage (flow/final.tcl). Decap takes every free site along the SRAMs and most of
# them where the drop is deepest. There the detailed placer found no site for 54 of the 332 new and
# resized cells of run 027's ECO stage (DPL-0036). Every fill or decap cell within 4 um, or the cell's own
# width, to either side of a new or resized cell, and within a row above or below it, is removed first.
# Repair buffers can also land on a macro, beyond the placer's search (two wire buffers of run 027's ECO
# stage): such a cell first goes to the nearest place that no other cell or keep-out takes. Returns the
# count of fill and decap cells removed.
proc make_room {cells} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Off the keep-outs
  read_occupied_sites
  set ::occupied {}
  set moving {}
  foreach inst $cells {
    dict set moving $inst 1
  }
  set keepouts {}
  foreach blockage [$block getBlockages] {
    lappend keepouts [$blockage getBBox]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend keepouts [$inst getBBox]
    } elseif {![[$inst getMaster] isFiller] && ![dict exists $moving $inst]} {
      set box [$inst getBBox]
      mark_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach box $keepouts {
    mark_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  dict for {row intervals} $::occupied {
    dict set ::occupied $row [lsort -integer -index 0 $intervals]
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach inst $cells {
    set box [$inst getBBox]
    set inside 0
    foreach keepout $keepouts {
      if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax]
          && [$box yMax] > [$keepout yMin]} {
        set inside 1
        break
      }
    }
    if {!$inside} continue
    set sites [expr {([$box getDX] + $site_width - 1) / $site_width}]
    set place [free_place [$box xMin] [$box yMin] [expr {800 * $units}] $sites]
    if {![llength $place]} {
      error "no free place within 800 um for [$inst getName]"
    }
    lassign $place cost row site
    lassign [$row getOrigin] origin row_y
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$origin + $site * $site_width}] $row_y
    puts [format "%s moved off a keep-out by %.1f um" [$inst getName] [expr {$cost / double($units)}]]
    dict lappend ::occupied $row [list $site [expr {$site + $sites}]]
    dict set ::occupied $row [lsort -integer -index 0 [dict get $::occupied $row]]
  }

  # Spacers around the cells
  set bin [expr {20 * $units}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    set reach [expr {max(4 * $units, [$box getDX])}]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - $row_height}]
    set y1 [expr {[$box yMax] + $row_height}]
    for {set i [expr {($x0 - 4 * $units) / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        dict lappend boxes "$i $j" [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set removed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    set key "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]"
    if {![dict exists $boxes $key]} continue
    foreach room [dict get $boxes $key] {
      lassign $room x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend removed $inst
        break
      }
    }
  }
  foreach inst $removed {
    odb::dbInst_destroy $inst
  }
  return [llength $removed]
}

# REROUTE
# Cells that the ECO left alone are locked while the new and resized ones are legalized, and every net on a
# cell that changed or moved loses its wires and is routed again. Opened by global_route -start_incremental
# before the edits. The detailed router is capped like the detailed route stage, so that the ECO always
# reaches sign-off.
proc reroute_changes {before name} {
  set block [ord::get_db_block]
  set unchanged {}
  set changed {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $before $inst_name] && [lindex [dict get $before $inst_name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    } elseif {![[$inst getMaster] isFiller] && ![[$inst getMaster] isBlock]} {
      lappend changed $inst
    }
  }
  puts "$name: fill and decap cells removed to make room: [make_room $changed]"

  # A cell that sizing made wider can find no free site while every unchanged cell is locked: in run 030's
  # ECO stage two pulse buffer data flops in their pair channel failed so (DPL-0036). Such a cell keeps its
  # old master and the legalization runs again.
  utl::teeStringBegin
  set failed [catch {detailed_placement} message]
  set placement_log [utl::teeStringEnd]
  if {$failed} {
    set reverted 0
    foreach {match inst_name} [regexp -all -inline {DPL-0035\]\s+(\S+)} $placement_log] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || ![dict exists $before $inst_name]} {
        error "$name: $inst_name cannot be legalized and is no resized cell: $message"
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $before $inst_name] 0]]
      puts "$name: $inst_name cannot be legalized at its new size and keeps [[$inst getMaster] getName]"
      incr reverted
    }
    if {!$reverted} {
      error "$name: $message"
    }
    detailed_placement
  }
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  puts "$name: decap cells under legalized cells removed: [clear_decap_overlaps]"

  set touched {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $before $inst_name]
        && [dict get $before $inst_name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$name: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
  # No -congestion_report_file here: with overflow to report, -end_incremental wrote the report under a
  # garbled name in the working folder.
  global_route -end_incremental -allow_congestion
  detailed_route -verbose 1 -droute_end_iter 20 -output_drc $::build_dir/$name.drc.rpt
  return [dict size $touched]
}

# SCAN ENABLE TREE
# Placement's repair builds the scan_en fanout as buffer chains: on run 031's tree 1,050 sg13g2_buf_1 in strings
# up to 101 deep, 40 ns from the pin at slow, where shift mode allows 30 ns from its input budget. Every
# buffer, delay cell and diode on the tree is removed, and each root's loads get a tree of at most eight loads
# a buffer by recursive median cuts, each buffer at the centre of its loads. The roots are the pin, which
# gets a buffer beside it, and the channel buffers of global placement, which stay with their loads.
proc scan_enable_partition {points groups} {
  if {$groups <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set first_groups [expr {$groups / 2}]
  set cut [expr {([llength $sorted] * $first_groups + $groups - 1) / $groups}]
  return [concat [scan_enable_partition [lrange $sorted 0 [expr {$cut - 1}]] $first_groups] \
    [scan_enable_partition [lrange $sorted $cut end] [expr {$groups - $first_groups}]]]
}

proc rebuild_scan_enable_tree {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set port_net [[$block findBTerm scan_en] getNet]

  # Roots and loads
  set roots [list $port_net]
  set root_loads [dict create]
  set removed {}
  for {set index 0} {$index < [llength $roots]} {incr index} {
    set root [lindex $roots $index]
    set nets [list $root]
    for {set net_index 0} {$net_index < [llength $nets]} {incr net_index} {
      foreach iterm [[lindex $nets $net_index] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match scan_enable_channel_* [$inst getName]]} {
          dict lappend root_loads [$root getName] $iterm
          lappend roots [[$inst findITerm X] getNet]
        } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
          lappend removed $inst
          lappend nets [[$inst findITerm X] getNet]
        } elseif {$master eq "sg13g2_antennanp"} {
          lappend removed $inst
        } else {
          dict lappend root_loads [$root getName] $iterm
        }
      }
    }
  }
  set old_nets {}
  foreach inst $removed {
    set output [$inst findITerm X]
    if {$output ne "NULL"} {
      lappend old_nets [$output getNet]
    }
  }
  dict for {root_name loads} $root_loads {
    foreach iterm $loads {
      $iterm disconnect
    }
  }
  foreach inst $removed {
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }

  # New tree
  set masters [list [$db findMaster sg13g2_buf_2] [$db findMaster sg13g2_buf_4] [$db findMaster sg13g2_buf_8]]
  set created 0
  set depth 0
  foreach root $roots {
    set root_name [$root getName]
    if {![dict exists $root_loads $root_name]} continue
    set points {}
    foreach iterm [dict get $root_loads $root_name] {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend points [list [list iterm $iterm] $x $y]
    }
    set level 0
    while {[llength $points] > 8} {
      set master [lindex $masters [expr {min($level, 2)}]]
      set groups [expr {([llength $points] + 7) / 8}]
      set next {}
      foreach group [scan_enable_partition $points $groups] {
        set name scan_enable_tree_${created}
        incr created
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach point $group {
          lassign $point node x y
          if {[lindex $node 0] eq "iterm"} {
            [lindex $node 1] connect $net
          } else {
            [[lindex $node 1] findITerm A] connect $net
          }
          incr sum_x $x
          incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend next [list [list inst $buffer] $x $y]
      }
      set points $next
      incr level
    }
    # Two delay cells ahead of the pin's buffer hold every load about 0.5 ns past the mean clock arrival at
    # fast, so that hold needs no delay cell at the leaves.
    set driver_net $root
    if {$root eq $port_net} {
      set pin_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {max([$pin_box yMax], [[$block getCoreArea] yMin])}]
      foreach master [list [$db findMaster sg13g2_dlygate4sd3_1] [$db findMaster sg13g2_dlygate4sd3_1] \
        [$db findMaster sg13g2_buf_16]] {
        set buffer [odb::dbInst_create $block $master scan_enable_tree_$created]
        set net [odb::dbNet_create $block scan_enable_tree_${created}_net]
        incr created
        incr level
        [$buffer findITerm A] connect $driver_net
        [$buffer findITerm X] connect $net
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        set driver_net $net
      }
    }
    foreach point $points {
      lassign $point node
      if {[lindex $node 0] eq "iterm"} {
        [lindex $node 1] connect $driver_net
      } else {
        [[lindex $node 1] findITerm A] connect $driver_net
      }
    }
    set depth [expr {max($depth, $level)}]
  }
  puts "scan enable tree: [llength $removed] cells removed, $created buffers in [llength $roots] trees, up to $depth deep"
  return $created
}

# SCAN ENABLE TIMING
# flow/scan_free.sdc repairs only scan_en's hold, against an input delay from the clock source. From the ECO
# stage on, scan_en is timed as sign-off's shift mode times it: from the mean clock arrival, with setup at
# its 10 ns budget in the 40 ns shift period, which at the flow's 8.333 ns period is an input delay of
# -21.667 ns. Taken from the source, its hold would call for about 1.1 ns of delay at every one of its
# 6,320 loads.
proc time_scan_enable {} {
  set port [get_ports scan_en]
  unset_path_exceptions -setup -from $port
  unset_input_delay -clock clk_core $port
  set reference [at_mean_arrival clk_core]
  set_input_delay {*}$reference -max [expr {10.0 - 40.0 + 8.333}] $port
  set_input_delay {*}$reference -min 0.0 $port
}
