# Routing abstracts of the partitions for the top's router.
#
# Each partition's abstract blocks M1 to M5 over its whole area. The global router reads a
# macro's obstruction on M5 as a reason to halve the capacity of M6 above it (ASAP7's V5 via is
# wider than 0.8 of the M6 pitch), so over the partitions M6 kept half its tracks, and the east-west
# buses of the lanes overflowed it along the central channel. Here each partition instance gets a
# master of the same name, pins and size whose obstructions stop at M4, and the top blocks M5 over
# the partition with routing obstructions instead, which the global router takes as they are. The
# obstructions leave a window at each signal pin on M5, so that the router reaches the pin from the
# channel; the supply pins stay covered, since the power grid's vias to them are already in place.
# The netlist, DEF and GDS keep the partitions' names, since the masters keep them.
#
# Sourced at the end of the top's clock-tree stage, just before its database is written. The new
# masters link to the same Liberty cells, and a placement-stage timing check read the same worst
# slack before and after the swap.

proc top_routing_abstracts {} {
  set db [ord::get_db]
  set tech [$db getTech]
  set block [ord::get_db_block]
  set m5 [$tech findLayer M5]
  # Window around a signal pin: one wire width and the M5 spacing to a wide shape each side. The
  # obstruction is a wide shape, and the spacing table asks 0.072 um next to one; windows of the
  # minimum spacing (0.024 um) left 70 M5 spacing violations at the pins on the central channel.
  set window [expr {[$m5 getSpacing [[$block getDieArea] dx]] + [$m5 getWidth]}]

  # The partitions' abstracts without their M5 obstruction, read as a library of their own, so
  # that timing links the new masters to the partitions' Liberty cells by name
  set lef $::env(OUT)/routing_abstracts.lef
  set output [open $lef w]
  puts $output "# Written by flow/top_abstracts.tcl from the partitions' abstracts, without M5 obstructions"
  set first 1
  foreach name {nrm_lane nrm_search} {
    set input [open $::env(BUILD)/$name/final/$name.lef]
    set lines [split [read $input] "\n"]
    close $input
    set macro [lsearch -regexp $lines "^MACRO $name\\s*\$"]
    set last [lsearch -regexp $lines "^END $name\\s*\$"]
    if {$macro < 0 || $last < $macro} {
      error "no macro $name in its abstract"
    }
    if {$first} {
      # Version, dividers and units
      puts $output [join [lrange $lines 0 [expr {$macro - 1}]] "\n"]
      set first 0
    }
    set obs 0
    set skip 0
    set dropped 0
    foreach line [lrange $lines $macro $last] {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set obs 1
      } elseif {$obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set skip [expr {$layer eq "M5"}]
        incr dropped $skip
      } elseif {$obs && [regexp {^\s*END\s*$} $line]} {
        set obs 0
        set skip 0
      } elseif {$skip && ![regexp {^\s*RECT\s} $line]} {
        error "routing abstract of $name: unexpected line in the M5 obstruction: $line"
      }
      if {!$skip} {
        puts $output $line
      }
    }
    if {$dropped != 1} {
      error "routing abstract of $name: $dropped M5 obstructions found, one expected"
    }
  }
  puts $output "END LIBRARY"
  close $output
  read_lef -library $lef

  set swapped 0
  set obstructions 0
  foreach name {nrm_lane nrm_search} {
    set old {}
    set new {}
    foreach lib [$db getLibs] {
      set master [$lib findMaster $name]
      if {$master eq "NULL"} {
        continue
      }
      if {[$lib getName] eq "routing_abstracts"} {
        set new $master
      } else {
        set old $master
      }
    }
    if {$old eq {} || $new eq {}} {
      error "partition master $name not found in both libraries"
    }
    set pins {}
    foreach mterm [$new getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $m5} {
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set layers {}
    foreach box [$new getObstructions] {
      lappend layers [[$box getTechLayer] getName]
    }
    if {"M5" in $layers || "M4" ni $layers || [llength [$new getMTerms]] != [llength [$old getMTerms]]} {
      error "routing abstract of $name: obstructions on $layers, [llength [$new getMTerms]] pins"
    }

    # M5 over each instance, less the pin windows, in vertical slabs between the windows' edges
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $old} {
        continue
      }
      set box [$inst getBBox]
      set orient [$inst getOrient]
      set windows {}
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        # Pin in the top's coordinates, for the orientations that the floorplan uses
        switch $orient {
          R0 { set rect [list [expr {[$box xMin] + $px0}] [expr {[$box yMin] + $py0}] \
                              [expr {[$box xMin] + $px1}] [expr {[$box yMin] + $py1}]] }
          MX { set rect [list [expr {[$box xMin] + $px0}] [expr {[$box yMax] - $py1}] \
                              [expr {[$box xMin] + $px1}] [expr {[$box yMax] - $py0}]] }
          default { error "routing abstracts: orientation $orient of [$inst getName]" }
        }
        lassign $rect rx0 ry0 rx1 ry1
        set wx0 [expr {max($rx0 - $window, [$box xMin])}]
        set wx1 [expr {min($rx1 + $window, [$box xMax])}]
        set wy0 [expr {max($ry0 - $window, [$box yMin])}]
        set wy1 [expr {min($ry1 + $window, [$box yMax])}]
        lappend windows [list $wx0 $wy0 $wx1 $wy1]
      }
      set xs [list [$box xMin] [$box xMax]]
      foreach w $windows {
        lappend xs [lindex $w 0] [lindex $w 2]
      }
      set xs [lsort -integer -unique $xs]
      for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs [expr {$i + 1}]]
        # y intervals of the windows that span this slab
        set cuts {}
        foreach w $windows {
          lassign $w wx0 wy0 wx1 wy1
          if {$wx0 <= $x0 && $wx1 >= $x1} {
            lappend cuts [list $wy0 $wy1]
          }
        }
        set y [$box yMin]
        foreach cut [lsort -integer -index 0 $cuts] {
          lassign $cut cy0 cy1
          if {$cy0 > $y} {
            odb::dbObstruction_create $block $m5 $x0 $y $x1 $cy0
            incr obstructions
          }
          set y [expr {max($y, $cy1)}]
        }
        if {$y < [$box yMax]} {
          odb::dbObstruction_create $block $m5 $x0 $y $x1 [$box yMax]
          incr obstructions
        }
      }
      $inst swapMaster $new
      incr swapped
    }
  }
  puts "routing abstracts: $swapped partitions, $obstructions M5 obstructions"
  if {$swapped != 5} {
    error "routing abstracts: $swapped partitions swapped, 5 expected"
  }
}
top_routing_abstracts
