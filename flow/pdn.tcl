source [file join [file dirname [info script]] setup.tcl]
load_stage 3_floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

proc dbu {microns} {
  return [expr {round($microns * $::units)}]
}

proc microns {value} {
  return [expr {$value / double($::units)}]
}

# SUPPLY NETS
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID SIZING
# Figures for one rail at the expected peak of 100 mW at 1.2 V, I = 83 mA. From the technology LEF:
# TopMetal1 0.021 ohm/sq and 15 mA/um, Metal5 0.103 ohm/sq and 2 mA/um, TopVia1 4 ohm and 1.4 mA a cut,
# Via1 to Via4 20 ohm and 0.4 mA a cut. Current density must stay under 70% of the limit at 1.25 I,
# which is 56% at I.
#
# TopMetal1 straps run the full height L = 3.0 mm and are fed from both ends. A load at mid-height
# drops I R / 4 and a uniform one I R / 8, with R = 0.021 L / W for a total width W. For 11 mV between
# those two cases, W = 0.083 * 0.021 * 3000 / (6 * 0.011) = 79 um, and about 100 um leaves room for the
# lanes drawing most of the current. So the west strip, which holds the logic, gets eight 11 um straps a
# rail (88 um) and the SRAM column four 4 um straps a rail (16 um). At 1.25 I the widest strap carries at
# most 13 mA, far below 0.7 * 15 * 11 = 115 mA.
#
# Metal1 rails are fed straight from the TopMetal1 straps by via stacks, every 74 um in the west strip.
# A row segment draws about 11 uA, so the rail drops under 0.1 mV and a four-cut stack (Via1 to Via4 at
# 5 ohm each) about 0.3 mV. The stacks are held to four cuts across, so that they block only a few of the
# vertical Metal2 and Metal4 tracks under each strap.
set strap_width_logic 11.0
set strap_count_logic 8
set strap_width_sram 4.0
set strap_count_sram 4

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set column_x $core_x1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    set column_x [expr {min($column_x, [microns [[$inst getBBox] xMin]])}]
  }
}
set logic_pitch [expr {($column_x - $core_x0) / $strap_count_logic}]
set sram_pitch [expr {($core_x1 - $column_x) / $strap_count_sram}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_logic -spacing [expr {$logic_pitch / 2 - $strap_width_logic}] \
  -pitch $logic_pitch -offset [expr {$logic_pitch / 4 - $strap_width_logic / 2}] -number_of_straps $strap_count_logic
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_sram -spacing [expr {$sram_pitch / 2 - $strap_width_sram}] \
  -pitch $sram_pitch -offset [expr {$column_x - $core_x0 + $sram_pitch / 4 - $strap_width_sram / 2}] \
  -number_of_straps $strap_count_sram
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# SRAM GRIDS
# The SRAM supply pins run upright on Metal4: VDD! over the lowest 38.8 um on the pin edge, VDDARRAY! over the
# rest, VSS! over the full height. Metal5 straps 3 um wide every 10 um cross all three and carry them to the
# TopMetal1 straps. An SRAM draws a few mA, which Via4 takes in a handful of cuts at each crossing.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist} -starts_with POWER -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -spacing 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# EDGE BUSES
# Each rail enters at six taps from the chip's TopMetal2 straps, three along each of the north and south
# edges, and a TopMetal1 bus along each edge spreads the tap current into the straps. The buses lie in the
# die margin, VDD outside and VSS inside. A tap carries I / 6 = 14 mA and feeds W / 3 of its bus, so a
# 20 um bus drops 14 mA / 2 * 0.021 * (W / 6) / 20 um / 2 = 0.9 mV at W = 1.5 mm.
#
# VDD straps cross the VSS bus on Metal5 jumpers. At 1.25 I an 11 um strap end carries at most 6.3 mA, and
# the current-density minimum is 6.3 / (0.7 * 2) = 4.5 um of Metal5 and 6.3 / (0.7 * 1.4) = 6.4 cuts of
# TopVia1. The jumper takes at least four times that, and twice the strap width so that its 50 um of
# Metal5 stay short against their width: 22 um, with a strap stub as wide above it and over 200 cuts an
# end. It drops 5 mA * (0.103 * 50 / 22 + 2 * 4 / 200) = 1.4 mV, which with the bus keeps the edge within
# its 3 mV.
set bus_width 20.0
set outer_offset 4.0
set inner_offset [expr {$outer_offset + $bus_width + 6.0}]
set jumper_current 6.3
set jumper_cuts [expr {int(ceil(4 * $jumper_current / (0.7 * 1.4)))}]

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set metal5 [$tech findLayer Metal5]
set top_via [$tech findLayer TopVia1]
set top_metal [$tech findLayer TopMetal1]

proc add_shape {net layer x0 y0 x1 y1} {
  set wire [lindex [$net getSWires] 0]
  odb::dbSBox_create $wire $layer [dbu [expr {min($x0, $x1)}]] [dbu [expr {min($y0, $y1)}]] \
    [dbu [expr {max($x0, $x1)}]] [dbu [expr {max($y0, $y1)}]] STRIPE
}

set via_count 0
proc add_via_array {net x y width height} {
  set columns [expr {int(($width - 2 * 0.42 + 0.42) / 0.84)}]
  set rows [expr {int(($height - 2 * 0.42 + 0.42) / 0.84)}]
  set via [odb::dbVia_create $::block "jumper_via_[incr ::via_count]"]
  set params [$via getViaParams]
  $params setBottomLayer $::metal5
  $params setCutLayer $::top_via
  $params setTopLayer $::top_metal
  foreach setting {setXCutSize setYCutSize setXCutSpacing setYCutSpacing} {
    $params $setting [dbu 0.42]
  }
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  $params setXBottomEnclosure [dbu 0.1]
  $params setYBottomEnclosure [dbu 0.1]
  $params setXTopEnclosure [dbu 0.42]
  $params setYTopEnclosure [dbu 0.42]
  $via setViaParams $params
  odb::dbSBox_create [lindex [$net getSWires] 0] $via [dbu $x] [dbu $y] STRIPE
  return [expr {$rows * $columns}]
}

proc straps {net} {
  set found {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $::top_metal || [$box getDY] < [$box getDX]} continue
      lappend found [list [microns [$box xMin]] [microns [$box xMax]]]
    }
  }
  return [lsort -unique $found]
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set bus_x0 [expr {$core_x0 / 2}]
set bus_x1 [expr {$die_width - $core_x0 / 2}]
set vdd_straps [straps $vdd]
set vss_straps [straps $vss]
set minimum_cuts 1000000
foreach {edge core_edge sign} [list south $core_y0 1 north $core_y1 -1] {
  set die_edge [expr {$sign > 0 ? 0.0 : $die_height}]
  set outer [expr {$die_edge + $sign * $outer_offset}]
  set inner [expr {$die_edge + $sign * $inner_offset}]
  add_shape $vdd $top_metal $bus_x0 $outer $bus_x1 [expr {$outer + $sign * $bus_width}]
  add_shape $vss $top_metal $bus_x0 $inner $bus_x1 [expr {$inner + $sign * $bus_width}]

  set overlap [expr {$core_edge + $sign * 10.0}]
  foreach strap $vss_straps {
    lassign $strap x0 x1
    add_shape $vss $top_metal $x0 $inner $x1 $overlap
  }

  # Jumper: from the middle of the VDD bus, under the VSS bus, to the strap stub above it.
  set stub_start [expr {$inner + $sign * ($bus_width + 2.0)}]
  set jumper_start [expr {$outer + $sign * $bus_width / 2 - $sign * 5.0}]
  set jumper_end [expr {$core_edge + $sign * 1.0}]
  foreach strap $vdd_straps {
    lassign $strap x0 x1
    set middle [expr {($x0 + $x1) / 2}]
    set current [expr {$jumper_current * ($x1 - $x0) / $strap_width_logic}]
    set width [expr {max(2 * ($x1 - $x0), 4 * $current / (0.7 * 2.0))}]
    set left [expr {$middle - $width / 2}]
    set right [expr {$middle + $width / 2}]
    add_shape $vdd $top_metal $left $stub_start $right $core_edge
    add_shape $vdd $top_metal $x0 $core_edge $x1 $overlap
    add_shape $vdd $metal5 $left $jumper_start $right $jumper_end
    set cuts [add_via_array $vdd $middle [expr {$outer + $sign * $bus_width / 2}] $width 9.0]
    set minimum_cuts [expr {min($minimum_cuts, $cuts)}]
    set cuts [add_via_array $vdd $middle [expr {($stub_start + $jumper_end) / 2}] $width \
      [expr {abs($jumper_end - $stub_start) - 0.5}]]
    set minimum_cuts [expr {min($minimum_cuts, $cuts)}]
    if {$cuts < $jumper_cuts * $current / $jumper_current} {
      error "jumper at x $middle has $cuts TopVia1 cuts, fewer than four times the minimum"
    }
  }
}
puts "jumpers: at least $minimum_cuts TopVia1 cuts an end"

# TAPS
# A pin on each tap, so that the grid checks and the sign-off configuration see the same feed points.
set taps [open $build_dir/taps.txt w]
foreach {net offset} [list $vdd $outer_offset $vss $inner_offset] {
  set bterm [odb::dbBTerm_create $net [$net getName]]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach x [list [expr {$die_width / 6}] [expr {$die_width / 2}] [expr {5 * $die_width / 6}]] {
    foreach y [list [expr {$offset + $bus_width / 2}] [expr {$die_height - $offset - $bus_width / 2}]] {
      set x [expr {round($x / 0.005) * 0.005}]
      set y [expr {round($y / 0.005) * 0.005}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_metal [dbu [expr {$x - 5}]] [dbu [expr {$y - 5}]] [dbu [expr {$x + 5}]] \
        [dbu [expr {$y + 5}]]
      $pin setPlacementStatus FIRM
      puts $taps [format "%s TopMetal1 %.3f %.3f" [$net getName] $x $y]
    }
  }
}
close $taps

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build_dir/4_pdn.$net.grid.rpt
}
source [file join $flow_dir checks.tcl]
check_supply_pins

save_stage 4_pdn
