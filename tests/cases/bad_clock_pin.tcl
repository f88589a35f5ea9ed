# A placed partition whose first register loses its clock pin's connection. The flow's clock-pin
# check (flow/clock_pins.tcl) passes on the database as placed and must fail on this copy.
read_db $::env(GOOD_ODB)
source flow/clock_pins.tcl
check_clock_pins placed
foreach inst [[ord::get_db_block] getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    $clock disconnect
    puts "disconnected [$inst getName]/CLK"
    break
  }
}
check_clock_pins bad_clock_pin
