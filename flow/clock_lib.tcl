# CLOCK ARRIVALS AND TREE BUFFERS
# Shared by the clock stage (flow/clock.tcl), on placement estimates, and the pin ECO stage
# (flow/pin_eco.tcl), on extracted wires. Both sessions load the slow and fast corners.

# ARRIVALS
# The midpoint of the early and late rising arrival of clk_core or clk_cfg at a pin, in ns.
proc clock_arrival {pin clock corner} {
  sta::find_timing
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [expr {[$path arrival] * 1e9}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no $clock arrival at [get_full_name $pin]"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc register_arrivals {clock corner} {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![string match sg13g2_*df* [get_property [$pin instance] ref_name]]} continue
    lappend times [clock_arrival $pin $clock $corner]
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# CLOCK TREE BUFFERS
# Every buffer of the clk_core tree above the clock gates, with its output arrival and place.
proc tree_buffers {} {
  set found {}
  set nets [list [[ord::get_db_block] findNet clk_core]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![string match sg13g2_buf_* [$master getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} continue
        set pin [get_pins [$inst getName]/X]
        lassign [$inst getLocation] x y
        lappend found [list $inst [clock_arrival $pin clk_core slow] $x $y]
        lappend next $output
      }
    }
    set nets $next
  }
  return $found
}
