# METAL FILL
# Floating fill on Metal1 to Metal5 and TopMetal1, as fill shapes of the database, so that its DEF, the GDS
# and sign-off's routing trace all carry it. TopMetal2 is the chip's and gets none. The shapes and their
# layers come from the flow platform's fill rules. Below TopMetal1 narrower shapes along each layer's
# direction are added, down to the kit's 1 um minimum, because the platform's 5 x 2 um shapes find no room
# between the wires of the logic. Each layer keeps the widest spacing to other metal at which its emptiest
# 800 um window still reaches 26% once the timed fill below has been taken away (doc/plan.rst, Fill).
package require json
package require json::write

set fill_clearance {Metal1 3.0 Metal2 0.5 Metal3 0.5 Metal4 0.8 Metal5 2.0}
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
# below. The slack is read on the setup ECO stage's extraction at sign-off's slow corner, since the final
# database cannot be extracted before it is saved.
set timed_distance 2.0
set timed_distance_across 1.0
set timed_slack 0.3
set timed_spef $build_dir/12_setup_eco_session.slow.spef
if {![file exists $timed_spef]} {
  error "timed fill: no setup ECO extraction in $build_dir"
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
      dict set critical [get_full_name $net] 1
    }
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
proc clear_fill {layer x1 y1 x2 y2} {
  upvar fills_by_bin fills_by_bin bin bin removed removed
  for {set bx [expr {$x1 / $bin - 1}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin - 1}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $fills_by_bin "$layer $bx $by"]} continue
      foreach fill [dict get $fills_by_bin "$layer $bx $by"] {
        if {[dict exists $removed $fill]} continue
        set box [$fill getRect]
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
          dict set removed $fill 1
        }
      }
    }
  }
}

set removed {}
set wires 0
foreach name [dict keys $critical] {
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
          [expr {max($x, $last_x) + $grow}] [expr {max($y, $last_y) + $grow}]
      }
    }
    set last [list $layer $x $y]
  }
}
foreach fill [dict keys $removed] {
  odb::dbFill_destroy $fill
}
puts "timed fill: [dict size $critical] nets under $timed_slack ns of slack, $wires routed, [dict size $removed] fill\
  shapes taken away"

set fill_count {}
foreach fill [[ord::get_db_block] getFills] {
  dict incr fill_count [[$fill getTechLayer] getName]
}
puts "metal fill shapes: $fill_count"
if {[dict exists $fill_count TopMetal2]} {
  error "metal fill: [dict get $fill_count TopMetal2] shapes on TopMetal2"
}
