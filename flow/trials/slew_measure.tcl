source flow/setup.tcl

# Clock arrivals and hold room on one database at one corner, for the choice of the slew stage's
# leaves (flow/trials/slew_choose.py). Run once a corner (VIEW_CORNER=fast, then slow), on the
# sizing stage's database and on the routed database of a trial of the slew stage made with
# SLEW_LEAF_MODE=chain, with DB and SPEF naming the database and extraction under OUT and TRIAL
# the output file:
#   register <clock pin> <leaf net> <the leaf driver's input pin> <arrival> <hold slack at the data
#            inputs> <setup slack at the outputs>
#   tree <pin of a clock tree cell> <arrival>
read_db $out/$::env(DB).odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef -corner $::env(VIEW_CORNER) $out/$::env(SPEF).spef
read_constraints constraints/$level.func.sdc
set block [ord::get_db_block]
set channel [open $::env(TRIAL) w]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set hold 1e9
  set setup 1e9
  foreach other [$inst getITerms] {
    set mterm [$other getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$other getNet] eq "NULL" || [$mterm getName] eq "CLK"} {
      continue
    }
    set sta_pin [sta::find_pin "[string map {\\ {}} [$inst getName]]/[$mterm getName]"]
    if {$sta_pin eq "" || $sta_pin eq "NULL"} {
      continue
    }
    if {[$other isOutputSignal]} {
      set slack [get_property $sta_pin slack_max]
      if {$slack ne "" && $slack < $setup} {
        set setup $slack
      }
    } else {
      set slack [get_property $sta_pin slack_min]
      if {$slack ne "" && $slack < $hold} {
        set hold $slack
      }
    }
  }
  set driver_input -
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isOutputSignal]} {
      set driver [$load getInst]
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set driver_input "[string map {\\ {}} [$driver getName]]/$input"
    }
  }
  puts $channel "register [get_full_name $pin] [[$iterm getNet] getName] $driver_input\
    [get_property $pin arrival_max_rise] $hold $setup"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst findITerm Y] eq "NULL" && [$inst findITerm GCLK] eq "NULL"} {
    continue
  }
  set sta_pin [sta::find_pin "[string map {\\ {}} $name]/[expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]"]
  if {$sta_pin ne "" && $sta_pin ne "NULL"} {
    puts $channel "tree [get_full_name $sta_pin] [get_property $sta_pin arrival_max_rise]"
  }
}
close $channel
