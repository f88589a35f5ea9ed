# Macros by data flow. A fakeram has all its pins on M4 along its west edge, so one that must face
# east is mirrored about the y axis (MY).

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1e3}]
set core_right [expr {[$core xMax] / 1e3}]
set core_bottom [expr {[$core yMin] / 1e3}]
set core_top [expr {[$core yMax] / 1e3}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]

# Stacked macros stand one row group apart. A fakeram's lowest pin lies 48 nm above its bottom
# edge, too close to an abutting macro for M4 spacing, and a gap of eight rows keeps both on the
# M4 track grid.
set stack_gap [expr {8 * $row_height}]

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [expr {[$master getWidth] / 1e3}] [expr {[$master getHeight] / 1e3}]]
}

# Place one macro with its lower left corner at x, y whatever its orientation.
proc put_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

switch $level {
  nrm_lane {
    # Two columns of two 256x64 macros at the north end, away from the pins on the south edge.
    # The west column is mirrored so that both face the datapath between them.
    if {[llength $macros] != 4} {
      error "nrm_lane: expected 4 macros, found [llength $macros]"
    }
    foreach name $macros column {west west east east} row {0 1 0 1} {
      lassign [macro_size $name] width height
      set y [expr {$core_top - ($row + 1) * $height - $row * $stack_gap}]
      if {$column eq "west"} {
        put_macro $name $core_left $y MY
      } else {
        put_macro $name [expr {$core_right - $width}] $y R0
      }
    }
  }
  nrm_search {
    # Bank B stands in two columns on the west and east edges, facing the logic between them, with
    # B0 and B1 at the south end next to bank A. Bank A stands face to face at the south end of the
    # middle, so the lookup's loop through A0, A1, B0 and B1 stays in the south half. M2 and M4 are
    # blocked over a macro, so only the short bank A may stand away from an edge: a taller block
    # in the middle would part the logic on its two sides.
    set bank_a [lsearch -all -inline -glob $macros *bank_a*]
    set bank_b [lsearch -all -inline -glob $macros *bank_b*]
    if {[llength $bank_a] != 2 || [llength $bank_b] != 4} {
      error "nrm_search: expected 2 macros in bank A and 4 in bank B, found $bank_a and $bank_b"
    }
    lassign $bank_a a0 a1
    lassign $bank_b b0 b1 b2 b3
    lassign [macro_size $b0] width_b height_b
    lassign [macro_size $a0] width_a height_a
    if {$core_top - $core_bottom < 2 * $height_b + $stack_gap} {
      error "nrm_search: core too low for two 256x128 macros in a column"
    }
    put_macro $b0 $core_left $core_bottom MY
    put_macro $b2 $core_left [expr {$core_bottom + $height_b + $stack_gap}] MY
    put_macro $b1 [expr {$core_right - $width_b}] $core_bottom R0
    put_macro $b3 [expr {$core_right - $width_b}] [expr {$core_bottom + $height_b + $stack_gap}] R0

    # The pocket between a column and the back of a bank A macro takes the logic at the column's
    # lower pins.
    set pocket [expr {round(12.0 / $site_width) * $site_width}]
    put_macro $a0 [expr {$core_left + $width_b + $pocket}] $core_bottom MY
    put_macro $a1 [expr {$core_right - $width_b - $pocket - $width_a}] $core_bottom R0
  }
  nrm_top {
    source flow/top_partitions.tcl
  }
}
