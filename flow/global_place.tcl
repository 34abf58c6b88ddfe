source [file join [file dirname [info script]] setup.tcl]
load_stage 4_pdn

set block [ord::get_db_block]
set_routing_resources

# DENSITY
# The area left to standard cells is the core less the macros, their halos and the band keep-out. An even
# spread would fill it at its utilization everywhere. The target density lies 20 points above that, plus
# the 20% that repair and the clock tree add, so that the logic gathers near the pins and macros it serves.
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy]}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set free_area [expr {$free_area - double([$box getDX]) * [$box getDY]}]
}
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set free_utilization [expr {$cell_area / $free_area}]
set density [expr {min(0.8, max(0.5, 1.2 * $free_utilization + 0.2))}]
puts [format "cells fill %.1f%% of the free area, target density %.2f" [expr {100 * $free_utilization}] $density]

# Timing-driven placement is safe before stitching, because every scan flop already has a scan input.
global_placement -density $density -pad_left 1 -pad_right 1 -timing_driven

# BANK CELLS
# The placer does not know that no vertical track crosses a macro, and puts some of a bank's registers in
# whichever channel is nearest in a straight line. Each pair's own registers and ties are moved into their
# pin channel, so that only the nets shared by a whole half pass through the channel mouths. A region would
# hold them there, but the global placer diverges with regions in place (GPL-0304), and as a fence a region
# would push repair buffers out of the channel. So the cells are moved once, and detailed placement
# legalizes them where they land.
set units [$block getDbUnitsPerMicron]
set halo [expr {round(20.0 * $units)}]
set banks {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend banks [list [[$inst getBBox] yMin] $inst]
  }
}
foreach {lower upper} [lmap item [lsort -integer -index 0 $banks] {lindex $item 1}] {
  set x0 [[$lower getBBox] xMin]
  set x1 [$core xMax]
  set y0 [expr {[[$lower getBBox] yMax] + $halo}]
  set y1 [expr {[[$upper getBBox] yMin] - $halo}]
  set name "channel of [lindex [split [$lower getName] .] end-1]"
  set moved 0
  set members 0
  foreach macro [list $lower $upper] {
    set prefix [string range [$macro getName] 0 [string last . [$macro getName]]]
    foreach inst [$block getInsts] {
      if {$inst eq $macro || [string first $prefix [$inst getName]] != 0} continue
      incr members
      lassign [$inst getLocation] x y
      set master [$inst getMaster]
      set x_inside [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
      set y_inside [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
      if {$x_inside != $x || $y_inside != $y} {
        $inst setLocation $x_inside $y_inside
        incr moved
      }
    }
  }
  puts "$name: $members cells, $moved moved in"
}

source [file join $flow_dir scan.tcl]

# CHECKS
source [file join $flow_dir checks.tcl]
check_constraints
check_macros $macros 20.0
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build_dir/5_gpl.$net.grid.rpt
}

save_stage 5_gpl
report_stage 5_gpl
