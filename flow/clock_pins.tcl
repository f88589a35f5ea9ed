# Every clock pin of a register or clock gate must be connected. The tree builder's clock gate
# cloning once left a clone's clock pin open, and the registers behind it had no clock (sign-off's
# equivalence check found 27 such registers; the bench stalled on the netlist); static timing saw
# only unclocked registers, which no stage figure shows.
proc check_clock_pins {stage} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getName] ne "CLK" || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName] ([$master getName])"
      }
    }
  }
  if {[llength $open] > 0} {
    error "$stage: [llength $open] clock pins unconnected: [join [lrange $open 0 4] {, }]"
  }
  puts "$stage: every clock pin is connected"
}
