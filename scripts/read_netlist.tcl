source [file join [file dirname [info script]] .. flow setup.tcl]
read_verilog $::env(NETLIST)
link_design tdp_top

set block [ord::get_db_block]

# CELL CLASSES
# Buffers and inverters are told apart by their Liberty function, so that repair and hold cells of any
# size are followed.
set cell_classes {}

proc cell_class {master} {
  set name [$master getName]
  if {[dict exists $::cell_classes $name]} {
    return [dict get $::cell_classes $name]
  }
  set class other
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    set class scan_flop
  } elseif {[$master findMTerm GCLK] ne "NULL"} {
    set class clock_gate
  } else {
    set library_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$library_cell ne ""} {
      if {[get_property $library_cell is_buffer]} {
        set class buffer
      } elseif {[get_property $library_cell is_inverter]} {
        set class inverter
      }
    }
  }
  dict set ::cell_classes $name $class
  return $class
}

# DRIVERS
# Returns {port NAME}, {pin ITERM} or {none NET}.
proc driver {net} {
  if {$net eq "NULL"} {
    return {none NULL}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  set drivers [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $drivers] != 1} {
    return [list none $net]
  }
  return [list pin [lindex $drivers 0]]
}

proc signal_inputs {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

# Walks back over buffers and inverters. Returns the first other driver and the number of inversions.
proc through_buffers {net} {
  set inversions 0
  while 1 {
    lassign [driver $net] kind object
    if {$kind ne "pin"} {
      return [list $kind $object $inversions]
    }
    set inst [$object getInst]
    set class [cell_class [$inst getMaster]]
    if {$class ni {buffer inverter}} {
      return [list $kind $object $inversions]
    }
    if {$class eq "inverter"} {
      incr inversions
    }
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
}

proc describe {kind object} {
  switch $kind {
    port {return "port $object"}
    pin {
      set inst [$object getInst]
      return "[$inst getName]/[[$object getMTerm] getName] ([[$inst getMaster] getName])"
    }
    default {
      if {$object eq "NULL"} {
        return "an unconnected pin"
      }
      return "net [$object getName] without a single driver"
    }
  }
}
