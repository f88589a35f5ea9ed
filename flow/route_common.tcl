# Shared by the routing sessions of the ECO and patch stages (flow/route_eco.tcl,
# flow/route_patch.tcl).

# Wires that end on one of their own pins exactly on a line of the global-routing grid. The router
# cuts its workers along these lines. A worker whose edge runs through such an end takes the pin in
# from the wire alone, finds none of the pin's access points inside its box, and stops on DRT-1231.
# Each of the twelve such stops seen in the ECO stages of the lane, the search partition and two
# builds of the top was at such an end: a flop's M2 pin, where a wire of the first route ended at
# a worker's edge. 13 to 49 nets of a level have one (49 of 65,838 routed nets at the top). These
# nets lose their wires and are routed afresh with the rest.
proc grid_line_pin_ends {block} {
  set grid [$block getGCellGrid]
  foreach x [$grid getGridX] {
    set on_x($x) 1
  }
  foreach y [$grid getGridY] {
    set on_y($y) 1
  }
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      foreach pair [$iterm getGeometries] {
        lassign $pair layer rect
        lappend pins [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    set hit 0
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    while {!$hit && [$iterator getNextPath $path]} {
      set point [$path cget -point]
      set px [$point x]
      set py [$point y]
      while {[$iterator getNextShape $shape]} {
        set point [$shape cget -point]
        set qx [$point x]
        set qy [$point y]
        if {![[$shape cget -shape] isVia]} {
          set layer [[$shape cget -layer] getName]
          set ends {}
          if {$py == $qy && $px != $qx} {
            foreach {x y} [list $px $py $qx $qy] {
              if {[info exists on_x($x)]} {
                lappend ends $x $y
              }
            }
          } elseif {$px == $qx && $py != $qy} {
            foreach {x y} [list $px $py $qx $qy] {
              if {[info exists on_y($y)]} {
                lappend ends $x $y
              }
            }
          }
          foreach {x y} $ends {
            foreach pin $pins {
              lassign $pin pin_layer x0 y0 x1 y1
              if {$pin_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set hit 1
              }
            }
          }
        }
        set px $qx
        set py $qy
      }
    }
    $iterator -delete
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# Frees the signal nets that grid_line_pin_ends finds, and returns how many it freed and the clock
# nets among them, which keep their wires.
proc free_grid_line_pin_ends {block} {
  set freed {}
  set clock {}
  foreach net [grid_line_pin_ends $block] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock [$net getName]
      continue
    }
    odb::dbWire_destroy [$net getWire]
    lappend freed [$net getName]
  }
  puts "nets with a wire end on a pin at a routing-grid line: [llength $freed] freed,\
    [llength $clock] clock nets kept ($clock)"
  return [llength $freed]
}
