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

proc macro_pin {inst sides} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 8} continue
    foreach other [$net getITerms] {
      if {[$other getInst] in $sides} {
        return $other
      }
    }
  }
  return ""
}

proc driven_cells {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $inst && ![[[$load getInst] getMaster] isBlock]} {
        lappend loads [$load getInst]
      }
    }
  }
  return $loads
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
  # tie cell and buffer whose loads are all members or macros of the channel. Timing-driven placement
  # buffers the pin registers' nets, and a buffer left outside puts two wires through the mouth.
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
  set followers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]] || [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend followers $inst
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

  # A buffer joins once every cell that it drives has joined, so chains of buffers take several passes.
  set joined 1
  while {$joined} {
    set joined 0
    foreach follower $followers {
      if {[dict exists $members_of [$follower getName]]} continue
      set loads 0
      set all_members 1
      foreach iterm [$follower getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[$load getInst] eq $follower} continue
          incr loads
          if {![dict exists $members_of [[$load getInst] getName]]} {
            set all_members 0
          }
        }
      }
      if {$loads && $all_members} {
        dict set members_of [$follower getName] 1
        lappend candidates $follower
        set joined 1
      }
    }
  }

  # A cell that shares a small net with a macro pin goes beside that pin, at the macro's side of the
  # channel, and so does a register that reaches the pin through one buffer of timing-driven placement.
  # The clock net is left out by its size. Every other cell goes beside a cell that it drives, once that
  # cell has moved. Left where the global placer put them, they would all land on the channel mouth.
  set beside_pin {}
  set beside_load {}
  foreach inst $candidates {
    set pin [macro_pin $inst $sides]
    if {$pin eq "" && [[$inst getMaster] isSequential]} {
      foreach load [driven_cells $inst] {
        if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
          set pin [macro_pin $load $sides]
        }
        if {$pin ne ""} break
      }
    }
    if {$pin ne ""} {
      lappend beside_pin [list $inst $pin]
    } else {
      lappend beside_load [list $inst {}]
    }
  }

  foreach item [concat $beside_pin $beside_load] {
    lassign $item inst pin
    incr members
    lassign [$inst getLocation] x_placed y_placed
    set x $x_placed
    set y $y_placed
    if {$pin ne ""} {
      set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
      set y [expr {[[[$pin getInst] getBBox] yMin] > $y1 ? $y1 : $y0}]
    } else {
      foreach load [driven_cells $inst] {
        lassign [$load getLocation] x y
        set x [expr {$x + [[$load getMaster] getWidth]}]
        break
      }
    }

    # Cells keep one halo clear of the mouth. Legalization spreads a crowd at the mouth to both sides, and
    # half of it would leave the channel.
    set master [$inst getMaster]
    set x_inside [expr {min(max($x, $x0 + $halo), $x1 - [$master getWidth])}]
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

# SCAN ENABLE
# The scan enable reaches each channel through one buffer at its mouth. The buffer tree of global placement
# mixes loads inside and outside the channels, and repair would keep that, so the tree's nets would pass
# each mouth about seventy times. Buffers left without loads are removed.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set scan_enable [[$block findBTerm scan_en] getNet]
set tree_nets [list $scan_enable]
set tree_buffers {}
set in_tree [dict create]
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  foreach iterm [[lindex $tree_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend tree_buffers $inst
      dict set in_tree [$inst getName] 1
      lappend tree_nets [[$inst findITerm X] getNet]
    }
  }
}

set index 0
foreach box $channel_boxes {
  lassign $box x0 y0 x1 y1
  set loads {}
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $in_tree [$inst getName]]} continue
      lassign [$inst getLocation] x y
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        lappend loads $iterm
      }
    }
  }
  set name scan_enable_channel_$index
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$x0 + $halo}] [expr {($y0 + $y1) / 2}]
  $buffer setPlacementStatus PLACED
  puts "$name drives [llength $loads] loads"
  incr index
}

set removed 1
while {$removed} {
  set removed 0
  foreach inst $tree_buffers {
    set output [[$inst findITerm X] getNet]
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set tree_buffers [lsearch -all -inline -exact -not $tree_buffers $inst]
    set removed 1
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
