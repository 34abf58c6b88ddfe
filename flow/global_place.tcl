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

# CHANNEL CELLS
# The floorplan keeps the global placer out of each pin channel with a soft blockage. The blockages are
# then removed, since detailed placement honours them too, and the pin registers and ties of the macros on
# either side of a channel are moved into it. Only the nets shared by a whole half then pass through the
# channel mouths. Detailed placement legalizes the moved cells where they land, and repair buffers may use
# the rest of the channel. A region would hold them there, but the global placer diverges with regions in
# place (GPL-0304).
set units [$block getDbUnitsPerMicron]
set halo [expr {round(20.0 * $units)}]
set channel_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend channel_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
foreach box $channel_boxes {
  lassign $box x0 y0 x1 y1
  set sides {}
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$macro_box xMax] <= $x0 || [$macro_box xMin] >= $x1} continue
    if {abs([$macro_box yMax] + $halo - $y0) <= $halo || abs([$macro_box yMin] - $halo - $y1) <= $halo} {
      lappend sides $macro
    }
  }
  set moved 0
  set members 0
  # Members: the cells of each macro's wrapper and the registers that its outputs load, and then every
  # tie cell whose loads are all members or macros of the channel.
  set wrappers {}
  set members_of [dict create]
  foreach macro $sides {
    dict set members_of [$macro getName] 1
    lappend wrappers [string range [$macro getName] 0 [string last . [$macro getName]]]
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[[[$load getInst] getMaster] isSequential]} {
          dict set members_of [[$load getInst] getName] 1
        }
      }
    }
  }
  set ties {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lappend ties $inst
      continue
    }
    foreach wrapper $wrappers {
      if {[string first $wrapper $name] == 0} {
        dict set members_of $name 1
      }
    }
  }
  set candidates {}
  foreach inst [$block getInsts] {
    if {[dict exists $members_of [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend candidates $inst
    }
  }
  foreach tie $ties {
    set all_members 1
    foreach iterm [$tie getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] ne $tie && ![dict exists $members_of [[$load getInst] getName]]} {
          set all_members 0
        }
      }
    }
    if {$all_members} {
      lappend candidates $tie
    }
  }

  foreach inst $candidates {
    incr members

    # A cell that shares a small net with a macro pin goes beside that pin, at the macro's side of the
    # channel. The clock net is left out by its size.
    lassign [$inst getLocation] x_placed y_placed
    set x $x_placed
    set y $y_placed
    set pin {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > 8} continue
      foreach other [$net getITerms] {
        if {[$other getInst] in $sides} {
          set pin $other
          break
        }
      }
      if {$pin ne ""} break
    }
    if {$pin ne ""} {
      set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
      set y [expr {[[[$pin getInst] getBBox] yMin] > $y1 ? $y1 : $y0}]
    }
    set master [$inst getMaster]
    set x_inside [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
    set y_inside [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
    if {$x_inside != $x_placed || $y_inside != $y_placed} {
      $inst setLocation $x_inside $y_inside
      incr moved
    }
  }
  puts "channel at y [expr {$y0 / $units}] um: [llength $sides] macros, $members cells, $moved moved in"
  if {[llength $sides] == 0} {
    error "no macro borders the channel at y [expr {$y0 / $units}] um"
  }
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
