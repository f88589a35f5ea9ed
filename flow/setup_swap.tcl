source flow/setup.tcl
source flow/stage_figures.tcl
read_db $out/6_4_eco.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set swap_file $out/6_5_setup.swaps

# Setup misses that the ECO's route leaves, repaired on its extraction by threshold-voltage swaps
# alone. A swapped cell keeps its footprint, pins and wires. The resizer's swaps take the wires off
# their nets, so a first session finds the swaps and writes them down, and a second one makes them
# on the database as it was read.
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_4_eco.spef
}
read_constraints constraints/$level.func.sdc

if {$::env(SWAP_STEP) eq "decide"} {
  set setup_before [sta::worst_slack -max -corner slow]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  if {$setup_before < 3} {
    set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
    set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
    global_route -start_incremental
    repair_timing -setup -sequence vt_swap -setup_margin 3 -repair_tns 100
  }
  set channel [open $swap_file w]
  puts $channel [format "# setup at SS before the swaps: %.1f ps" $setup_before]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      error "the setup swaps added $name"
    }
    set old [dict get $masters $name]
    set new [[$inst getMaster] getName]
    if {$old ne $new} {
      regsub {_ASAP7_75t_(R|L|SL)$} $old {} old_kind
      regsub {_ASAP7_75t_(R|L|SL)$} $new {} new_kind
      if {$old_kind ne $new_kind} {
        error "the setup swaps changed $name from $old to $new"
      }
      puts $channel "$name $old $new"
    }
  }
  close $channel
  if {[llength [$block getInsts]] != [dict size $masters]} {
    error "the setup swaps removed cells"
  }
  exit
}

# Apply
set hold_before [sta::worst_slack -min -corner fast]
set db [ord::get_db]
set swapped 0
set channel [open $swap_file]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    error "swap $line does not match the database"
  }
  $inst swapMaster [$db findMaster $new]
  incr swapped
}
close $channel
set hold_after [sta::worst_slack -min -corner fast]
if {$hold_after < 0 && $hold_after < $hold_before} {
  error [format "the setup swaps took hold at FF from %.1f to %.1f ps" $hold_before $hold_after]
}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "net [$net getName] lost its wire"
  }
}
write_db $out/6_5_setup.odb
report_stage_figures 6_5_setup [list "cells swapped" $swapped]
