# A top whose tap buffer for u_lane2 stands at the west end of the central channel
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set buffer [$block findInst htree_tap_u_lane2]
if {$buffer eq "NULL"} {
  error "htree_tap_u_lane2 not found"
}
lassign [$buffer getLocation] x y
$buffer setPlacementStatus PLACED
$buffer setLocation [expr {[[$block getCoreArea] xMin] + 2160}] $y
write_db $::env(BAD_ODB)
