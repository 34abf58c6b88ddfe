set design tdp_top
set views_dir $::env(VIEWS_DIR)
set check $::env(VIEWS_CHECK)

# PORTS OF THE NETLIST VIEW
# Each bit of every port, read from the declarations at the head of the written netlist.
proc netlist_ports {} {
  set netlist [open $::views_dir/$::design.v]
  set ports {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$} $line -> direction msb lsb name]} {
      if {$msb eq ""} {
        lappend ports $name
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          lappend ports "$name\[$bit\]"
        }
      }
    }
  }
  close $netlist
  if {![llength $ports]} {
    error "no port declarations in $::design.v"
  }
  return [lsort $ports]
}

proc compare_ports {view found} {
  set expected [netlist_ports]
  set found [lsort $found]
  if {$found ne $expected} {
    set missing {}
    foreach port $expected {
      if {$port ni $found} {
        lappend missing $port
      }
    }
    set extra {}
    foreach port $found {
      if {$port ni $expected} {
        lappend extra $port
      }
    }
    error "$view ports differ from the netlist: missing {$missing}, extra {$extra}"
  }
  puts "$view: [llength $found] signal ports, as in the netlist"
}

# LIBERTY VIEWS
# Each corner's model is read back and one clock-to-output arc is timed through an instance of it. The
# arc must shrink from slow to typical to fast, which it would not if a view had taken another corner's
# timing.
if {$check eq "liberty"} {
  set corners {slow typ fast}
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $views_dir/${design}_$corner.lib
  }

  foreach corner $corners {
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {$cell eq ""} {
      error "${design}_$corner.lib has no cell $design"
    }
    set ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend ports [get_name [$members next]]
        }
        $members finish
      } elseif {[get_name $port] ni {VDD VSS}} {
        lappend ports [get_name $port]
      }
    }
    $iterator finish
    compare_ports ${design}_$corner.lib $ports
  }

  set wrapper [file tempfile wrapper_file /tmp/views_wrapper.v]
  puts $wrapper "module views_wrapper ();\n  $design block ();\nendmodule"
  close $wrapper
  read_verilog $wrapper_file
  file delete $wrapper_file
  link_design views_wrapper

  foreach {from to role} {clk_core s_valid setup clk_core s_valid hold clk_core r_valid {Reg Clk to Q}} {
    set roles {}
    foreach edge [get_timing_edges -from block/$from -to block/$to] {
      lappend roles [$edge role]
    }
    if {$role ni $roles} {
      error "no $role arc from $from to $to"
    }
  }

  report_edges -from block/clk_core -to block/r_valid
  set edge [get_timing_edges -from block/clk_core -to block/r_valid]
  foreach arc [$edge timing_arcs] {
    # One maximum and one minimum delay for each corner, in corner order.
    set delays [$edge arc_delays $arc]
    if {[llength $delays] != 2 * [llength $corners]} {
      error "clk_core to r_valid: [llength $delays] delays for [llength $corners] corners"
    }
    lassign $delays slow - typ - fast -
    puts [format "clk_core %s to r_valid %s: slow %.3f ns, typ %.3f ns, fast %.3f ns" [$arc from_edge] \
      [$arc to_edge] [expr {$slow * 1e9}] [expr {$typ * 1e9}] [expr {$fast * 1e9}]]
    if {!($slow > $typ && $typ > $fast && $fast > 0)} {
      error "clk_core to r_valid does not shrink from slow to typ to fast"
    }
  }

# ABSTRACT
# The abstract is read on top of the kit's technology LEF alone. Its supply pins must lie on TopMetal1,
# where the chip's TopMetal2 straps reach them.
} elseif {$check eq "lef"} {
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $views_dir/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "$design.lef has no macro $design"
  }
  if {[$master getType] ne "BLOCK"} {
    error "$design.lef: class [$master getType], not BLOCK"
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "$design.lef: %.2f x %.2f um" [expr {[$master getWidth] / double($units)}] \
    [expr {[$master getHeight] / double($units)}]]

  set ports {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} {
      lappend ports [$mterm getName]
      continue
    }
    set shapes 0
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "TopMetal1"} {
          error "$design.lef: supply pin [$mterm getName] has a shape off TopMetal1"
        }
        incr shapes
      }
    }
    puts "$design.lef: [$mterm getName] $type, $shapes shapes on TopMetal1"
    if {!$shapes} {
      error "$design.lef: supply pin [$mterm getName] has no shape"
    }
    lappend supplies [$mterm getName] $type
  }
  if {[lsort -stride 2 $supplies] ne {VDD POWER VSS GROUND}} {
    error "$design.lef: supply pins are {$supplies}, not VDD POWER and VSS GROUND"
  }
  compare_ports $design.lef $ports

# ABSTRACT PINS AGAINST THE ROUTED DATABASE
# Every pin shape of the abstract must equal a pin shape of the block's terminal in the database, on the same
# layer and die edge, and the other way round. The abstract is read onto the database's own technology.
} elseif {$check eq "pins"} {
  read_db $::env(VIEWS_DB)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]

  proc edge {box width height} {
    set sides {}
    if {[$box xMin] <= 0} {lappend sides west}
    if {[$box xMax] >= $width} {lappend sides east}
    if {[$box yMin] <= 0} {lappend sides south}
    if {[$box yMax] >= $height} {lappend sides north}
    if {![llength $sides]} {
      return inside
    }
    return [join $sides -]
  }

  proc shape {layer xmin ymin xmax ymax side} {
    set um [expr {double($::units)}]
    return [format "%s %.3f %.3f %.3f %.3f %s" $layer [expr {$xmin / $um}] [expr {$ymin / $um}] \
      [expr {$xmax / $um}] [expr {$ymax / $um}] $side]
  }

  set width [expr {[$die xMax] - [$die xMin]}]
  set height [expr {[$die yMax] - [$die yMin]}]
  set routed {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set relative [odb::Rect]
        $relative init [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
          [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]
        dict lappend routed [$bterm getName] [shape [[$box getTechLayer] getName] [$relative xMin] \
          [$relative yMin] [$relative xMax] [$relative yMax] [edge $relative $width $height]]
      }
    }
  }

  read_lef $views_dir/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "$design.lef has no macro $design"
  }
  if {[$master getWidth] != $width || [$master getHeight] != $height} {
    error "$design.lef: size [$master getWidth] x [$master getHeight], die $width x $height"
  }
  set abstract {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          error "$design.lef: pin [$mterm getName] has a shape without a layer"
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        dict lappend abstract [$mterm getName] [shape [$layer getName] [$box xMin] [$box yMin] [$box xMax] \
          [$box yMax] [edge $rect $width $height]]
      }
    }
  }

  set misses {}
  foreach name [lsort -unique [concat [dict keys $routed] [dict keys $abstract]]] {
    set lef_shapes [expr {[dict exists $abstract $name] ? [lsort [dict get $abstract $name]] : {}}]
    set db_shapes [expr {[dict exists $routed $name] ? [lsort [dict get $routed $name]] : {}}]
    if {$lef_shapes ne $db_shapes} {
      lappend misses "$name: abstract {$lef_shapes}, database {$db_shapes}"
    }
  }
  set shapes 0
  dict for {name list} $routed {
    incr shapes [llength $list]
  }
  if {[llength $misses]} {
    foreach miss [lrange $misses 0 19] {
      puts "pin differs: $miss"
    }
    error "$design.lef: [llength $misses] pins differ from the database"
  }
  puts "$design.lef: [dict size $routed] pins, $shapes shapes, as in the database"

# ANTENNA FIGURES AGAINST THE ROUTED DATABASE
# Each signal pin's gate and diffusion areas are summed again over its net in the database and must equal the
# abstract's within 1e-4 um2. The kit's LEF text is read here, because odb's antenna models cannot be read
# from Tcl in this OpenROAD.
} elseif {$check eq "antenna"} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

  proc antenna_figures {file} {
    if {![file exists $file]} {
      error "ANTENNA: $file not found"
    }
    set figures {}
    set macro ""
    set pin ""
    set number 0
    set lef [open $file]
    while {[gets $lef line] >= 0} {
      incr number
      if {[regexp {^\s*MACRO (\S+)\s*$} $line -> macro]} {
      } elseif {$macro ne "" && [regexp {^\s*PIN (\S+)\s*$} $line -> pin]} {
        dict set figures [list $macro $pin] {GATE {} DIFF {}}
      } elseif {[regexp {^\s*END (\S+)\s*$} $line -> name]} {
        if {$name eq $pin} {
          set pin ""
        } elseif {$name eq $macro} {
          set macro ""
        }
      } elseif {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\M} $line]} {
        if {$pin eq ""
          || ![regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)(?:\s+LAYER\s+\S+)?\s+;\s*$} $line -> kind value]
          || ![string is double -strict $value]} {
          close $lef
          error "ANTENNA: $file:$number: line not understood: [string trim $line]"
        }
        set key [list $macro $pin]
        dict set figures $key $kind [concat [dict get $figures $key $kind] $value]
      }
    }
    close $lef
    return $figures
  }

  set cells [antenna_figures $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
  set masters [lsort -unique [lmap key [dict keys $cells] {lindex $key 0}]]
  read_db $::env(VIEWS_DB)
  set expected {}
  set directions {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set sums {GATE 0.0 DIFF 0.0}
    set net [$bterm getNet]
    set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    foreach iterm $iterms {
      set master [[[$iterm getInst] getMaster] getName]
      set key [list $master [[$iterm getMTerm] getName]]
      if {![dict exists $cells $key] && $master ni $masters} {
        set cells [dict merge $cells [antenna_figures $kit/sg13g2_sram/lef/$master.lef]]
        lappend masters $master
      }
      if {![dict exists $cells $key]} {
        error "ANTENNA: $key is not in the kit's LEF"
      }
      # A kit pin that gives its area on several layers gives the area that a wire on each layer reaches, so
      # the largest counts.
      set found 0
      foreach kind {GATE DIFF} {
        set values [dict get $cells $key $kind]
        if {[llength $values]} {
          dict set sums $kind [expr {[dict get $sums $kind] + [tcl::mathfunc::max {*}$values]}]
          set found 1
        }
      }
      if {!$found} {
        error "ANTENNA: $key has neither gate nor diffusion area in the kit's LEF"
      }
    }
    dict set expected [$bterm getName] $sums
    dict set directions [$bterm getName] [$bterm getIoType]
  }

  set abstract [antenna_figures $views_dir/$design.lef]
  set misses 0
  set counts {}
  dict for {pin sums} $expected {
    if {![dict exists $abstract [list $design $pin]]} {
      puts "ANTENNA $pin: no pin in the abstract"
      incr misses
      continue
    }
    foreach kind {GATE DIFF} {
      set database [dict get $sums $kind]
      set values [dict get $abstract [list $design $pin] $kind]
      set given [expr {[llength $values] ? [join $values ", "] : "none"}]
      set wanted [expr {$database > 0 ? [format %.5f $database] : "none"}]
      if {[llength $values] > 1 || ([llength $values] == 0) != ($database == 0)
        || ([llength $values] && abs($values - $database) > 1e-4)} {
        puts "ANTENNA $pin: ANTENNA${kind}AREA $given in the abstract, $wanted from the database"
        incr misses
      } elseif {[llength $values]} {
        dict incr counts "[dict get $directions $pin] $kind [format %.4f $database]"
      }
    }
  }
  if {$misses} {
    error "ANTENNA: $design.lef differs from the database in $misses figures"
  }

  # The abstract is read back, so that a LEF reader is seen to take each gate area as an oxide model.
  read_lef $views_dir/$design.lef
  foreach mterm [[[ord::get_db] findMaster $design] getMTerms] {
    set pin [$mterm getName]
    if {![dict exists $expected $pin]} continue
    set gate [expr {[dict get $expected $pin GATE] > 0}]
    if {[$mterm hasDefaultAntennaModel] != $gate} {
      error "ANTENNA $pin: the abstract reads back [expr {$gate ? "without" : "with"}] a gate area model"
    }
  }

  puts "$design.lef: antenna figures of [dict size $expected] signal pins as in the database"
  foreach key [lsort -dictionary [dict keys $counts]] {
    lassign $key direction kind value
    puts "  [string tolower $direction] ANTENNA${kind}AREA $value um2, pins: [dict get $counts $key]"
  }

} else {
  error "VIEWS_CHECK is $check, not liberty, lef, pins or antenna"
}
