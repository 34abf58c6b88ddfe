# METAL FILL
# Floating fill on Metal1 to Metal5 and TopMetal1, as fill shapes of the database, so that its DEF, the GDS
# and sign-off's routing trace all carry it. TopMetal2 is the chip's and gets none. The shapes and their
# layers come from the flow platform's fill rules. Below TopMetal1 narrower shapes along each layer's
# direction are added, down to the kit's 1 um minimum, because the platform's 5 x 2 um shapes find no room
# between the wires of the logic. The spacings to other metal are measured in doc/plan.rst (Fill); the
# window floor below keeps every 800 um window of each layer at 26%.
package require json
package require json::write

set fill_clearance {Metal1 3.0 Metal2 0.5 Metal3 0.5 Metal4 0.8 Metal5 1.0}
set fill_narrow {5x1 2x1 1x1}
set fill_gap 0.6
set handle [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/fill.json]
set platform_fill [json::json2dict [read $handle]]
close $handle

# The kit's least spacing of fill to other metal also keeps fill off the block's edge, so that the chip's
# metal may meet the outline.
set handle [open $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json]
set kit_rules [json::json2dict [read $handle]]
close $handle
set kit_clearance [dict get $kit_rules drc_rules MFil_c]
set kit_top_clearance [dict get $kit_rules drc_rules TM1Fil_c]

set layers {}
dict for {name layer} [dict get $platform_fill layers] {
  if {$name eq "TopMetal2"} continue
  set shape [dict get $layer non-opc]
  set widths [dict get $shape width]
  set heights [dict get $shape height]
  if {$name eq "TopMetal1"} {
    set clearance [dict get $shape space_to_non_fill]
    set gap [dict get $shape space_to_fill]
    set outline $kit_top_clearance
  } else {
    set clearance [dict get $fill_clearance $name]
    set gap $fill_gap
    set outline $kit_clearance
    set across [expr {[lindex $widths 0] > [lindex $heights 0]}]
    foreach narrow $fill_narrow {
      lassign [split $narrow x] long short
      lappend widths [expr {$across ? $long : $short}]
      lappend heights [expr {$across ? $short : $long}]
    }
  }
  if {$clearance < $kit_clearance} {
    error "fill on $name: $clearance um from other metal, under the kit's $kit_clearance um"
  }
  set shape_rules [json::write object datatype [dict get $shape datatype] width [json::write array {*}$widths] \
    height [json::write array {*}$heights] space_to_fill $gap space_to_non_fill $clearance]
  lappend layers $name [json::write object layer [dict get $layer layer] datatype [dict get $layer datatype] \
    name [json::write string $name] space_to_outline $outline non-opc $shape_rules]
}
set outline [dict get $platform_fill outline]
set handle [open $build_dir/fill_rules.json w]
puts $handle [json::write object layers [json::write object {*}$layers] \
  outline [json::write object layer [dict get $outline layer] datatype [dict get $outline datatype]]]
close $handle

density_fill -rules $build_dir/fill_rules.json

# TIMED FILL
# Fill next to the wires of the paths with least setup margin costs the block its margin: with fill on VSS,
# run 028's worst path lost 0.078 ns. Fill is therefore taken away again within 2 um of every wire of a net
# on a setup path with less than 0.3 ns of slack at slow, and within 1 um of it on the layers above and
# below. The slack is read on the useful skew ECO stage's extraction at sign-off's slow corner, since the final
# database cannot be extracted before it is saved.
set timed_distance 2.0
set timed_distance_across 1.0
set timed_slack 0.3
set timed_spef $build_dir/13_skew_eco_session.slow.spef
if {![file exists $timed_spef]} {
  error "timed fill: no useful skew ECO extraction in $build_dir"
}
read_spef -corner slow $timed_spef
puts "timed fill: slack from [file tail $timed_spef]"

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set critical {}
foreach path [find_timing_paths -corner slow -path_delay max -slack_max $timed_slack -group_path_count 100000 \
    -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    # A port's pin gives no net of its own (NULL, on an input port path of run 031): its net has the port's
    # name.
    if {[$pin is_top_level_port]} {
      set nets [get_nets -quiet [get_full_name $pin]]
    } else {
      set nets [get_nets -quiet -of_objects $pin]
    }
    foreach net $nets {
      if {$net eq "NULL"} {
        error "timed fill: no net at [get_full_name $pin]"
      }
      set name [get_full_name $net]
      set slack [get_property $path slack]
      if {![dict exists $critical $name] || $slack < [dict get $critical $name]} {
        dict set critical $name $slack
      }
    }
  }
}

# An SRAM's clock tap drives its own wire of up to 1,300 um (flow/clock.tcl), whose slew sets the SRAM's
# access time. In run 031 bank a0's tap wire (2,676 um) went from 0.586 ns of slew at slow in sign-off to
# 0.710 ns with the fill on VSS, and the path from that SRAM to u_pulse_buffer.data_a[252] from +0.040 to
# -0.072 ns. Each SRAM clock net is therefore kept clear as well, with the least slack found above. On run
# 031's setup ECO database that gave 0.624 ns there with the fill on VSS, and -0.002 ns on that path.
set least [tcl::mathfunc::min 0.0 {*}[dict values $critical]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock [[$inst findITerm A_CLK] getNet]
    if {$clock eq "NULL"} {
      error "timed fill: [$inst getName]/A_CLK has no net"
    }
    dict set critical [$clock getName] $least
  }
}

# Fill shapes by layer and 20 um bin
set bin [expr {20 * $units}]
set fills_by_bin {}
foreach fill [$block getFills] {
  set box [$fill getRect]
  set layer [[$fill getTechLayer] getName]
  dict lappend fills_by_bin "$layer [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $fill
}
set levels {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
# A fill shape taken away keeps the least slack of the nets that took it.
proc clear_fill {layer x1 y1 x2 y2 slack} {
  upvar fills_by_bin fills_by_bin bin bin removed removed
  for {set bx [expr {$x1 / $bin - 1}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin - 1}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $fills_by_bin "$layer $bx $by"]} continue
      foreach fill [dict get $fills_by_bin "$layer $bx $by"] {
        if {[dict exists $removed $fill] && [dict get $removed $fill] <= $slack} continue
        set box [$fill getRect]
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
          dict set removed $fill $slack
        }
      }
    }
  }
}

set removed {}
set wires 0
dict for {name slack} $critical {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  incr wires
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_POINT $odb::dbWireDecoder_JUNCTION]} continue
    set layer [[$decoder getLayer] getName]
    lassign [$decoder getPoint] x y
    # A path that starts at a junction can read as the origin, so only straight steps count.
    lassign $last last_layer last_x last_y
    if {$op == $odb::dbWireDecoder_POINT && $last_layer eq $layer && ($x == $last_x || $y == $last_y)} {
      set level [lsearch $levels $layer]
      foreach {offset distance} [list 0 $timed_distance -1 $timed_distance_across 1 $timed_distance_across] {
        set index [expr {$level + $offset}]
        if {$level < 0 || $index < 0 || $index >= [llength $levels]} continue
        set grow [expr {round($distance * $units)}]
        clear_fill [lindex $levels $index] [expr {min($x, $last_x) - $grow}] [expr {min($y, $last_y) - $grow}] \
          [expr {max($x, $last_x) + $grow}] [expr {max($y, $last_y) + $grow}] $slack
      }
    }
    set last [list $layer $x $y]
  }
}
puts "timed fill: [dict size $critical] nets under $timed_slack ns of slack or SRAM clocks, $wires routed,\
  [dict size $removed] fill shapes to take away"

# WINDOW FLOOR
# The kit asks for 25% of every layer in every 800 um window. In run 031 the timed fill took 74,585 shapes
# away around 1,803 nets and left two Metal5 windows at the west edge at 22.22% and 22.57%. So the drawn
# density of each window is read before fill: the useful skew ECO stage's DEF is streamed with the SRAMs' and
# cells' own layout and measured in the density check's windows, to within 20 um of their edges (Makefile,
# scripts/window_density.py). The final stage adds no metal but fill above Metal1, and on Metal1 only the
# rails of filler cells, which the measure leaves out. Each window's fill is then added to its drawn
# density, and where a layer's window stays under 26%, one point over the kit's minimum, shapes that the
# timed fill would take away in that window are kept, those of the nets with most slack first, until it
# reaches 26%.
set floor_target 0.26
set floor_report $build_dir/13_skew_eco.density.rpt
if {![file exists $floor_report]} {
  error "window floor: no $floor_report"
}
set drawn {}
set handle [open $floor_report]
foreach line [split [read $handle] \n] {
  if {[regexp {^  window (\S+) (\d+) (\d+) ([0-9.]+)%$} $line -> layer x y density]} {
    dict set drawn "$layer $x $y" [expr {$density / 100.0}]
  }
}
close $handle

# The check's windows: 800 um at a 400 um step from the lower left corner, and a last row and column that
# end on the upper and right edges (scripts/density_windows.py).
proc window_starts {low high size step} {
  set found {}
  for {set position $low} {$position + $size <= $high} {incr position $step} {
    lappend found $position
  }
  if {![llength $found] || [lindex $found end] + $size < $high} {
    lappend found [expr {max($low, $high - $size)}]
  }
  return $found
}
set die [$block getDieArea]
set window [expr {800 * $units}]
set windows {}
foreach x [window_starts [$die xMin] [$die xMax] $window [expr {400 * $units}]] {
  foreach y [window_starts [$die yMin] [$die yMax] $window [expr {400 * $units}]] {
    lappend windows [list $x $y [expr {min($x + $window, [$die xMax])}] [expr {min($y + $window, [$die yMax])}]]
  }
}
array set floor_area {}
foreach layer $levels {
  for {set index 0} {$index < [llength $windows]} {incr index} {
    set floor_area($layer,$index) 0.0
  }
}
set candidates {}
set fill_windows {}
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set box [$fill getRect]
  set fill_x1 [$box xMin]
  set fill_y1 [$box yMin]
  set fill_x2 [$box xMax]
  set fill_y2 [$box yMax]
  set taken [dict exists $removed $fill]
  set index -1
  foreach item $windows {
    incr index
    lassign $item x1 y1 x2 y2
    set overlap_x [expr {min($x2, $fill_x2) - max($x1, $fill_x1)}]
    if {$overlap_x <= 0} continue
    set overlap_y [expr {min($y2, $fill_y2) - max($y1, $fill_y1)}]
    if {$overlap_y > 0} {
      set area [expr {double($overlap_x) * $overlap_y / ((double($x2) - $x1) * ($y2 - $y1))}]
      if {$taken} {
        dict lappend candidates "$layer $index" [list [dict get $removed $fill] $fill]
        dict lappend fill_windows $fill [list $layer,$index $area]
      } else {
        set floor_area($layer,$index) [expr {$floor_area($layer,$index) + $area}]
      }
    }
  }
}
set kept 0
foreach layer $levels {
  set lowest {}
  set index 0
  foreach item $windows {
    lassign $item x1 y1 x2 y2
    set key "$layer [format %.0f [expr {$x1 / double($units)}]] [format %.0f [expr {$y1 / double($units)}]]"
    if {![dict exists $drawn $key]} {
      error "window floor: no drawn density of $key in $floor_report"
    }
    set density [expr {[dict get $drawn $key] + $floor_area($layer,$index)}]
    if {$density < $floor_target && [dict exists $candidates "$layer $index"]} {
      foreach candidate [lsort -real -decreasing -index 0 [dict get $candidates "$layer $index"]] {
        if {$density >= $floor_target} break
        set fill [lindex $candidate 1]
        if {![dict exists $removed $fill]} continue
        dict unset removed $fill
        incr kept
        foreach share [dict get $fill_windows $fill] {
          lassign $share where area
          set floor_area($where) [expr {$floor_area($where) + $area}]
          if {$where eq "$layer,$index"} {
            set density [expr {$density + $area}]
          }
        }
      }
    }
    if {![llength $lowest] || $density < [lindex $lowest 0]} {
      set lowest [list $density $key]
    }
    incr index
  }
  puts [format "window floor: %s lowest %.2f%% at (%s) um" $layer [expr {100 * [lindex $lowest 0]}] \
    [join [lrange [lindex $lowest 1] 1 2] ", "]]
  if {[lindex $lowest 0] < $floor_target} {
    puts "WARNING: window floor: $layer stays under [expr {100 * $floor_target}]% with all of its fill"
  }
}
puts "window floor: $kept fill shapes kept that the timed fill would take away"

foreach fill [dict keys $removed] {
  odb::dbFill_destroy $fill
}
puts "timed fill: [dict size $removed] fill shapes taken away"

set fill_count {}
foreach fill [[ord::get_db_block] getFills] {
  dict incr fill_count [[$fill getTechLayer] getName]
}
puts "metal fill shapes: $fill_count"
if {[dict exists $fill_count TopMetal2]} {
  error "metal fill: [dict get $fill_count TopMetal2] shapes on TopMetal2"
}
