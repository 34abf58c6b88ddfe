# METAL FILL
# Floating fill on Metal1 to Metal5 and TopMetal1, as fill shapes of the database, so that its DEF, the GDS
# and sign-off's routing trace all carry it. TopMetal2 is the chip's and gets none. The shapes and their
# layers come from the flow platform's fill rules. Below TopMetal1 narrower shapes along each layer's
# direction are added, down to the kit's 1 um minimum, because the platform's 5 x 2 um shapes find no room
# between the wires of the logic. Each layer keeps the widest spacing to other metal at which its emptiest
# 800 um window still reaches 27% (doc/plan.rst, Fill), which bounds the coupling that fill adds.
package require json
package require json::write

set fill_clearance {Metal1 3.0 Metal2 0.6 Metal3 0.6 Metal4 1.0 Metal5 2.0}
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
set fill_count {}
foreach fill [[ord::get_db_block] getFills] {
  dict incr fill_count [[$fill getTechLayer] getName]
}
puts "metal fill shapes: $fill_count"
if {[dict exists $fill_count TopMetal2]} {
  error "metal fill: [dict get $fill_count TopMetal2] shapes on TopMetal2"
}
