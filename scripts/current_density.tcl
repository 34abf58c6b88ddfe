package require csv

set power_scale 1.25
set allowed_fraction 0.70
set worst_count 5
set lef_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

# Nodes of the solver can lie off the grid's own metal: in a cell's supply pin, up to half a row from its
# rail, or moved onto a neighbour when close nodes are merged. A wire node is matched to the net's rail or
# strap within snap_um (judged on the rail's width alone, which is the safe side), a via node to the
# nearest array within via_snap_um.
set snap_um 2.0
set via_snap_um 10.0
set bin_um 10.0

proc fail {message} {
  puts "CURRENT DENSITY ERROR: $message"
  exit 1
}

# LEF LIMITS
# Only the single AVERAGE value is read. A table by width or cut area stops the check, so that no limit
# is guessed.
if {[catch {open $lef_file} lef]} {
  fail "cannot read $lef_file"
}
set layer ""
while {[gets $lef line] >= 0} {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {[lindex $words 0] eq "LAYER" && [llength $words] == 2} {
    set layer [lindex $words 1]
  } elseif {[lindex $words 0] eq "END" && [lindex $words 1] eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [lindex $words 0] eq "DCCURRENTDENSITY"} {
    if {[lrange $words 0 1] ne "DCCURRENTDENSITY AVERAGE" || ![string is double -strict [lindex $words 2]]
        || [lindex $words 3] ne ";"} {
      fail "$lef_file: unread current limit on $layer: [string trim $line]"
    }
    set limit_ma($layer) [lindex $words 2]
  }
}
close $lef
if {[array size limit_ma] == 0} {
  fail "$lef_file: no DCCURRENTDENSITY found"
}

# LAYOUT
set layout $::env(DENSITY_DB)
if {![file readable $layout]} {
  fail "cannot read $layout"
}
if {[file extension $layout] eq ".def"} {
  read_lef $lef_file
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc bins {x0 y0 x1 y1} {
  set keys {}
  for {set i [expr {int(floor($x0 / $::bin_um))}]} {$i <= int(floor($x1 / $::bin_um))} {incr i} {
    for {set j [expr {int(floor($y0 / $::bin_um))}]} {$j <= int(floor($y1 / $::bin_um))} {incr j} {
      lappend keys "$i $j"
    }
  }
  return $keys
}

proc add_metal {layer x0 y0 x1 y1} {
  set index [llength $::metal]
  lappend ::metal [list $layer [expr {$x0 / $::units}] [expr {$y0 / $::units}] [expr {$x1 / $::units}] \
    [expr {$y1 / $::units}]]
  foreach key [bins {*}[lrange [lindex $::metal end] 1 4]] {
    dict lappend ::metal_bins "$layer $key" $index
  }
}

# A macro's supply pins carry its current on their own metal. Only the usual placements are handled.
proc add_macro_pins {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box isVia]} continue
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      if {$orient ni {R0 MX MY R180}} {
        fail "[$inst getName]: orientation $orient is not handled"
      }
      add_metal [[$box getTechLayer] getName] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] \
        [expr {$y + $y1}]
    }
  }
}

proc load_net {net} {
  set ::metal {}
  set ::metal_bins [dict create]
  set ::vias {}
  set ::via_bins [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        add_metal [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      set cuts 0
      set cut_layer ""
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
        } else {
          add_metal [$layer getName] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]
        }
      }
      if {$cuts == 0} {
        fail "via [$via getName] at ($x, $y) has no cuts"
      }
      set index [llength $::vias]
      set corners [list [expr {[$box xMin] / $::units}] [expr {[$box yMin] / $::units}] \
        [expr {[$box xMax] / $::units}] [expr {[$box yMax] / $::units}]]
      lappend ::vias [list $cut_layer {*}$corners $cuts]
      foreach key [bins {*}$corners] {
        dict lappend ::via_bins "$cut_layer $key" $index
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      add_macro_pins $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        add_metal [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# Indices of the entries in a bin index that lie within reach of a point.
proc near {bin_index list layer x y reach} {
  set found {}
  foreach key [bins [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]] {
    if {[dict exists $bin_index "$layer $key"]} {
      foreach index [dict get $bin_index "$layer $key"] {
        lassign [lindex $list $index] - x0 y0 x1 y1
        if {$x >= $x0 - $reach && $x <= $x1 + $reach && $y >= $y0 - $reach && $y <= $y1 + $reach} {
          lappend found $index
        }
      }
    }
  }
  return [lsort -unique -integer $found]
}

# A wire segment is held to the width of the rail or strap that runs along it, else to the widest shape
# that holds its midpoint.
proc wire_width {layer x0 y0 x1 y1} {
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set shapes [near $::metal_bins $::metal $layer $x $y 0.0]
  if {$shapes eq ""} {
    set shapes [near $::metal_bins $::metal $layer $x $y $::snap_um]
  }
  if {$shapes eq ""} {
    return 0.0
  }
  set horizontal [expr {abs($x1 - $x0) > abs($y1 - $y0)}]
  set along 0.0
  set across 0.0
  foreach index $shapes {
    lassign [lindex $::metal $index] - sx0 sy0 sx1 sy1
    set dx [expr {$sx1 - $sx0}]
    set dy [expr {$sy1 - $sy0}]
    set narrow [expr {min($dx, $dy)}]
    if {($horizontal && $dx >= $dy) || (!$horizontal && $dy >= $dx)} {
      set along [expr {max($along, $narrow)}]
    } else {
      set across [expr {max($across, $narrow)}]
    }
  }
  return [expr {$along > 0.0 ? $along : $across}]
}

# A via row belongs to the via array that holds one of its nodes, else to the nearest one.
proc find_via {cut_layer points} {
  foreach reach [list 0.0 $::via_snap_um] {
    set best ""
    set best_distance 0.0
    foreach {x y} $points {
      foreach index [near $::via_bins $::vias $cut_layer $x $y $reach] {
        lassign [lindex $::vias $index] - x0 y0 x1 y1
        set distance [expr {hypot($x - ($x0 + $x1) / 2.0, $y - ($y0 + $y1) / 2.0)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

proc keep_worst {group utilization text} {
  if {$utilization > $::allowed_fraction} {
    incr ::excess
  }
  lappend ::worst($group) [list $utilization $text]
  if {[llength $::worst($group)] > 4 * $::worst_count} {
    set ranked [lsort -real -decreasing -index 0 $::worst($group)]
    set ::worst($group) [lrange $ranked 0 [expr {$::worst_count - 1}]]
  }
}

# SEGMENTS
set header "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,"
append header "Current"
set number {^[-+]?([0-9]+\.?[0-9]*|\.[0-9]+)([eE][-+]?[0-9]+)?$}
set files [split [string trim $::env(DENSITY_CSV)]]
if {$files eq ""} {
  fail "no current file given"
}
set excess 0
foreach file $files {
  if {![regexp {^(.*)\.current\.csv$} [file tail $file] - net_name]} {
    fail "$file: the name is not NET.current.csv"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
    fail "$file: $net_name is not a supply net of [$block getName]"
  }
  if {[catch {open $file} stream]} {
    fail "cannot read $file"
  }
  if {[gets $stream line] < 0 || [string trim $line] ne $header} {
    fail "$file: the first line is not the header '$header'"
  }
  load_net $net

  set rows 0
  set line_number 1
  array unset via_current
  array unset worst
  while {[gets $stream line] >= 0} {
    incr line_number
    if {[catch {csv::split $line} fields] || [llength $fields] != 7} {
      fail "$file:$line_number: unread line '$line'"
    }
    lassign $fields layer0 x0 y0 layer1 x1 y1 current
    foreach value [list $x0 $y0 $x1 $y1 $current] {
      if {![regexp $number $value]} {
        fail "$file:$line_number: unread line '$line'"
      }
    }
    foreach layer [list $layer0 $layer1] {
      set tech_layer [$tech findLayer $layer]
      if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
        fail "$file:$line_number: $layer is not a routing layer"
      }
    }
    incr rows
    set current_ma [expr {abs($current) * 1000.0}]

    if {$layer0 eq $layer1} {
      if {![info exists limit_ma($layer0)]} {
        fail "$file:$line_number: the technology LEF gives $layer0 no current limit"
      }
      if {$current_ma == 0.0} continue
      set width [wire_width $layer0 $x0 $y0 $x1 $y1]
      if {$width <= 0.0} {
        fail "$file:$line_number: no $net_name wire on $layer0 at ($x0, $y0) - ($x1, $y1)"
      }
      set utilization [expr {$power_scale * $current_ma / ($width * $limit_ma($layer0))}]
      keep_worst $layer0 $utilization [format "%.3f mA on %.2f um at (%s, %s) - (%s, %s)" \
        [expr {$power_scale * $current_ma}] $width $x0 $y0 $x1 $y1]
      continue
    }

    set lower [$tech findLayer $layer0]
    if {[[$lower getUpperLayer] getUpperLayer] ne [$tech findLayer $layer1]} {
      fail "$file:$line_number: $layer0 and $layer1 are not joined by one cut layer"
    }
    set cut_layer [[$lower getUpperLayer] getName]
    if {![info exists limit_ma($cut_layer)]} {
      fail "$file:$line_number: the technology LEF gives $cut_layer no current limit"
    }
    if {$current_ma == 0.0} continue
    set via [find_via $cut_layer [list $x0 $y0 $x1 $y1]]
    if {$via eq ""} {
      fail "$file:$line_number: no $net_name via on $cut_layer near ($x0, $y0)"
    }
    if {![info exists via_current($via)]} {
      set via_current($via) 0.0
    }
    set via_current($via) [expr {$via_current($via) + $current_ma}]
  }
  close $stream
  if {$rows == 0} {
    fail "$file: no segments"
  }

  # The solver may split an array into several rows, so their currents are added and shared evenly
  # between the array's cuts.
  foreach {via current_ma} [array get via_current] {
    lassign [lindex $vias $via] cut_layer vx0 vy0 vx1 vy1 cuts
    set utilization [expr {$power_scale * $current_ma / ($cuts * $limit_ma($cut_layer))}]
    keep_worst $cut_layer $utilization [format "%.3f mA in %d cuts at (%.2f, %.2f)" \
      [expr {$power_scale * $current_ma}] $cuts [expr {($vx0 + $vx1) / 2}] [expr {($vy0 + $vy1) / 2}]]
  }

  # REPORT
  puts [format "%s: %d segments, currents at %.2f times the power, allowed %.0f%% of the LEF limit" \
    $net_name $rows $power_scale [expr {100 * $allowed_fraction}]]
  foreach layer [lsort [array names worst]] {
    set ranked [lsort -real -decreasing -index 0 $worst($layer)]
    puts [format "  %-10s worst %5.1f%%" $layer [expr {100 * [lindex $ranked 0 0]}]]
    foreach item [lrange $ranked 0 [expr {$worst_count - 1}]] {
      lassign $item utilization text
      puts [format "    %5.1f%%  %s" [expr {100 * $utilization}] $text]
    }
  }
}

if {$excess} {
  puts [format "CURRENT DENSITY FAIL: %d segments or vias over %.0f%% of the LEF limit" $excess \
    [expr {100 * $allowed_fraction}]]
  exit 1
}
puts "CURRENT DENSITY PASS"
