# Shared by the top's patch sessions (flow/eco_patch.tcl, flow/eco_patch_hold.tcl)

proc note {text} {
  puts $::report $text
  puts $text
}

proc patch_figures {} {
  format "setup at SS %.1f ps; hold at SS %.1f ps, at FF %.1f ps; slew misses %d, capacitance misses %d" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]
}

# Pins of every net, by instance, pin and cell kind without the threshold voltage. A net whose
# entry changes loses its wire.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {_ASAP7_75t} kind
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] $kind"
  }
  return [lsort $pins]
}

proc pins_by_net {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [net_pins $net]
  }
  return $pins
}

proc changed_nets {before} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      lappend changed $name
    }
  }
  return $changed
}

proc changed_cells {cells_before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  return $changed
}

proc lock_placed_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# New cells and cells of another size are legalized; a swap to another threshold voltage keeps
# the footprint and its place.
proc legalize_changed {locked cells_before} {
  foreach inst $locked {
    regsub {_ASAP7_75t_(R|L|SL)$} [dict get $cells_before [$inst getName]] {} old
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} new
    if {$old ne $new} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name not found"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc write_touched {file names} {
  set channel [open $file w]
  puts $channel [join [lsort -unique $names] "\n"]
  close $channel
}

# Instances whose output on a data net is over the slew or capacitance limit. Clock nets are left
# to the tree, whose slews the clock check judges against its own limit.
proc over_limit_drivers {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set drivers {}
  set violations 0
  set parsed 0
  foreach line [split $text "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      incr violations
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    incr parsed
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "limit violator $name not found"
    }
    # Liberty gives limits at cell outputs only. The design-wide limit that the patch sets also
    # reaches the partitions' inputs and the cells' inputs, which sign-off does not judge.
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set iterm [sta::sta_to_db_pin $driver]
      if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      dict set drivers [$inst getName] $inst
    }
  }
  if {$parsed != $violations} {
    error "$file: parsed $parsed of $violations violation lines"
  }
  return $drivers
}
