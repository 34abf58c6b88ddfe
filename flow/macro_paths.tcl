# PATHS ROUND MACROS
# Estimates and the resizer's Steiner trees run straight across the SRAMs, where Metal2 and Metal4 have no
# track and the routers must go round. These procedures test whether a wire can take an L-shaped path
# clear of every macro; the clock stage and the route stage use them.

# The macros' outlines, each shrunk by shrink um on every side.
proc macro_boxes {{shrink 0}} {
  set block [ord::get_db_block]
  set inset [expr {round($shrink * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
        [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
    }
  }
  return $boxes
}

# Whether the segment from (x1,y1) to (x2,y2), level or upright, enters a box further than 1 um.
proc segment_crosses {x1 y1 x2 y2 box} {
  lassign $box bx1 by1 bx2 by2
  set inset [[ord::get_db_block] getDbUnitsPerMicron]
  set sx1 [expr {min($x1, $x2)}]
  set sx2 [expr {max($x1, $x2)}]
  set sy1 [expr {min($y1, $y2)}]
  set sy2 [expr {max($y1, $y2)}]
  expr {$sx2 > $bx1 + $inset && $sx1 < $bx2 - $inset && $sy2 > $by1 + $inset && $sy1 < $by2 - $inset}
}

proc path_is_clear {x1 y1 x2 y2 boxes} {
  foreach corner [list [list $x2 $y1] [list $x1 $y2]] {
    lassign $corner cx cy
    set clear 1
    foreach box $boxes {
      if {[segment_crosses $x1 $y1 $cx $cy $box] || [segment_crosses $cx $cy $x2 $y2 $box]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return 1
    }
  }
  return 0
}


# MACRO CROSSINGS
# The resizer buffers a net along its Steiner tree, which ignores macros, and the global router keeps to the
# tree's topology. In runs 009 to 014 six write-data nets of the pulse buffer each joined a register in the
# channel of banks a2 and a3 to one in the channel of banks a0 and a1 straight across two SRAMs, where Metal2
# and Metal4 have no track: the global router left each as 53 gcells of overflow on Metal4 (318 in all), and
# detailed routing took them round an end of the column. Here a net's loads are grouped so that every two
# loads of a group reach each other by an L-shaped path clear of the macros. The group nearest the driver
# among those that the driver reaches clear stays on the net; every other group gets a buffer of its own at
# the point nearest the group's centre that the driver, every load of the group and every load of the home
# group reach clear of macros.
# Returns the number of buffers inserted.
proc buffer_macro_crossings {prefix} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  # A path that passes within 20 um of a macro's edge counts as clear: the router's detour is that short,
  # and the legalizer may move a buffer that far into a channel.
  set boxes [macro_boxes 20]
  set outlines [macro_boxes]
  set core [$block getCoreArea]
  set margin [expr {5 * $units}]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads]} continue
    lassign [$driver getAvgXY] ok dx dy
    set groups {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      set placed 0
      for {set i 0} {$i < [llength $groups] && !$placed} {incr i} {
        set clear 1
        foreach member [lindex $groups $i] {
          lassign $member other ox oy
          if {![path_is_clear $ox $oy $x $y $boxes]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          lset groups $i end+1 [list $iterm $x $y]
          set placed 1
        }
      }
      if {!$placed} {
        lappend groups [list [list $iterm $x $y]]
      }
    }
    # The home group: the nearest, by its centre, of the groups whose every load the driver reaches clear.
    set home -1
    set home_distance 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set reached 1
      set sx 0
      set sy 0
      foreach member [lindex $groups $i] {
        lassign $member iterm x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        if {![path_is_clear $dx $dy $x $y $boxes]} {
          set reached 0
        }
      }
      set size [llength [lindex $groups $i]]
      set distance [expr {abs($sx / $size - $dx) + abs($sy / $size - $dy)}]
      if {$reached && ($home < 0 || $distance < $home_distance)} {
        set home $i
        set home_distance $distance
      }
    }
    set home_loads {}
    if {$home >= 0} {
      set home_loads [lindex $groups $home]
    }
    for {set i 0} {$i < [llength $groups]} {incr i} {
      if {$i != $home} {
        lappend found [list $net $dx $dy [lindex $groups $i] $home_loads]
      }
    }
  }
  set count 0
  foreach entry $found {
    lassign $entry net dx dy group home_loads
    set sx 0
    set sy 0
    foreach load $group {
      lassign $load iterm x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set gx [expr {round($sx / double([llength $group]))}]
    set gy [expr {round($sy / double([llength $group]))}]
    # Candidates: the group's centre, and beside each macro's west and east edge at the centre's height.
    set candidates [list [list $gx $gy]]
    foreach box $outlines {
      lassign $box bx1 by1 bx2 by2
      lappend candidates [list [expr {$bx1 - $margin}] $gy] [list [expr {$bx2 + $margin}] $gy]
    }
    set best {}
    set best_distance {}
    foreach candidate $candidates {
      lassign $candidate cx cy
      if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} continue
      set inside 0
      foreach box $outlines {
        lassign $box bx1 by1 bx2 by2
        if {$cx > $bx1 && $cx < $bx2 && $cy > $by1 && $cy < $by2} {
          set inside 1
        }
      }
      if {$inside || ![path_is_clear $dx $dy $cx $cy $boxes]} continue
      set clear 1
      foreach load [concat $group $home_loads] {
        lassign $load iterm x y
        if {![path_is_clear $cx $cy $x $y $boxes]} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      set distance [expr {abs($cx - $gx) + abs($cy - $gy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    set names {}
    set pins {}
    foreach load $group {
      set iterm [lindex $load 0]
      # The database's name escapes brackets as the timer's patterns want them.
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin [get_pins $name]
      if {[llength $pin] != 1} {
        error "macro crossing: load pin $name not found by the timer"
      }
      lappend names $name
      lappend pins $pin
    }
    if {$best eq ""} {
      error "macro crossing on [$net getName]: no point reaches both the driver and the loads $names clear of macros"
    }
    lassign $best cx cy
    insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_4       -location [list [expr {$cx / double($units)}] [expr {$cy / double($units)}]]       -buffer_name ${prefix}_buffer_$count -net_name ${prefix}_$count
    puts "macro crossing on [$net getName]: [llength $names] loads ($names) get a buffer at\
      ([expr {$cx / double($units)}], [expr {$cy / double($units)}]) um"
    incr count
  }
  return $count
}
