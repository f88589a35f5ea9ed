# Macro legality

set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
set faults 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    puts "macro $name is not placed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro $name lies outside the core"
    incr faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "macro $name is off the manufacturing grid"
    incr faults
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      puts "macro $name overlaps $other"
      incr faults
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$faults > 0} {
  error "$faults macro placement faults"
}
puts "macros: [expr {[llength $boxes] / 2}] placed legally"
