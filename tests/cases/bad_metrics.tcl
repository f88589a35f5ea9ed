# A placed partition with too many SLVT cells and hold buffers
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set database [ord::get_db]

# Every second logic cell to SLVT
set count 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[incr count] % 2 == 0 && [regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
    set slvt [$database findMaster ${stem}SL]
    if {$slvt ne "NULL"} {
      $inst swapMaster $slvt
    }
  }
}

# Hold buffers worth 15% of the cell area, stacked at the core's corner
set buffer [$database findMaster BUFx12f_ASAP7_75t_R]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / 1e6}]
set core [$block getCoreArea]
for {set index 0} {$index < int(0.15 * $area / $buffer_area)} {incr index} {
  set inst [odb::dbInst_create $block $buffer hold$index]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}

write_db $::env(BAD_ODB)
