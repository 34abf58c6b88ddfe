read_db $::env(TAPS_DB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($units)}]
set die_height [expr {[$die dy] / double($units)}]

# EDGE BUSES
# A bus is the horizontal TopMetal1 stripe of the net that lies nearest to the die edge and crosses the
# tap column. The tap sits on its centre line, on the 5 nm manufacturing grid.
proc bus_centre {net x edge} {
  set best ""
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $::top_metal || [$box getDX] <= [$box getDY]} continue
      set x0 [expr {[$box xMin] / double($::units)}]
      set x1 [expr {[$box xMax] / double($::units)}]
      if {$x < $x0 || $x > $x1} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
      set distance [expr {$edge eq "south" ? $y : $::die_height - $y}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $y]
      }
    }
  }
  if {$best eq ""} {
    error "[$net getName]: no TopMetal1 bus on the $edge edge at x $x"
  }
  return [lindex $best 1]
}

# TAPS
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  set points {}
  foreach edge {south north} {
    foreach sixths {1 3 5} {
      set x [expr {round($die_width * $sixths / 6.0 / 0.005) * 0.005}]
      set y [expr {round([bus_centre $net $x $edge] / 0.005) * 0.005}]
      lappend points [format {["TopMetal1", %.3f, %.3f]} $x $y]
    }
  }
  puts "sources.$name = \[[join $points {, }]\]"
}
puts [format "die %.3f x %.3f um" $die_width $die_height]
