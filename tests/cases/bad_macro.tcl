# A placed partition with one edge macro turned so that its pins face the core edge
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == [$core xMin]} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation [expr {$origin_x + $x - [[$inst getBBox] xMin]}] [expr {$origin_y + $y - [[$inst getBBox] yMin]}]
    puts "turned [$inst getName] to R0"
    break
  }
}

write_db $::env(BAD_ODB)
