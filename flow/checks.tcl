# MACRO LEGALITY
# Each macro lies inside the core, on the manufacturing and site grids, and keeps its halo clear of every
# other macro.
proc check_macros {macros halo} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set rows [$block getRows]
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set h [expr {round($halo * $units)}]
  set errors {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
      lappend errors "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
        || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend errors "$name is off the manufacturing grid"
    }
    if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
      lappend errors "$name is off the site grid"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$box xMax] + $h && [$other_box xMax] > [$box xMin] - $h \
          && [$other_box yMin] < [$box yMax] + $h && [$other_box yMax] > [$box yMin] - $h} {
        lappend errors "[$other getName] lies within the halo of $name"
      }
    }
  }
  foreach error $errors {
    puts "MACRO ERROR: $error"
  }
  if {[llength $errors]} {
    error "[llength $errors] macro placement errors"
  }
  puts "macros: [llength $macros] legal"
}

# SUPPLY PINS
# Every supply pin of every instance is on VDD or VSS, and each SRAM supply pin shape has a grid via from
# Metal5 down onto it.
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set errors {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        lappend errors "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }

  foreach name {VDD VSS} {
    set vias {}
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "Metal4"} {
          lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    dict set via_boxes $name $vias
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      set vias [dict get $via_boxes [[$iterm getNet] getName]]
      set bare 0
      foreach shape [$iterm getGeometries] {
        lassign $shape layer pin
        if {[$layer getName] ne "Metal4"} continue
        set reached 0
        foreach via $vias {
          lassign $via x0 y0 x1 y1
          if {$x0 < [$pin xMax] && $x1 > [$pin xMin] && $y0 < [$pin yMax] && $y1 > [$pin yMin]} {
            set reached 1
            break
          }
        }
        if {!$reached} {
          incr bare
        }
      }
      if {$bare} {
        lappend errors "[$inst getName]/[[$iterm getMTerm] getName] has $bare pin shapes without a grid via"
      }
    }
  }

  foreach error [lrange $errors 0 20] {
    puts "SUPPLY ERROR: $error"
  }
  if {[llength $errors]} {
    error "[llength $errors] supply pins unconnected"
  }
  puts "supply pins: connected"
}

# CONSTRAINED ENDPOINTS
# check_setup only warns, so any line that it prints fails the flow.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    error "check_setup found problems"
  }
  puts "check_setup: clean"
}
