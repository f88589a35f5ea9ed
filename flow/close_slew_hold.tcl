source flow/setup.tcl
source flow/stage_figures.tcl

# Second session of the slew stage: setup and hold on the route's extraction, mended by
# threshold-voltage swaps, which keep each cell's footprint, pins and wires, so that the extraction
# stays valid and nothing is routed again. The new clock buffers bring their registers' clock
# later, and the worst leaf's registers had less hold slack than its shift in the trial. The
# rounds are those of the closing ECO's swap session (flow/close_swap.tcl), without its swaps near
# the IR drop's worst points, and the extraction is read again after each round. The stage fails
# if hold is still missed. The port stage after it runs the same session on its own route
# (SWAP_STAGE=6_11_port).
set stage 6_10_slew
if {[info exists ::env(SWAP_STAGE)]} {
  set stage $::env(SWAP_STAGE)
}
read_db $out/$stage.routed.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
source flow/patch_common.tcl
set report [open $out/reports/$stage.txt a]

proc read_extraction {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::out/$::stage.spef
  }
  read_constraints constraints/$::level.func.sdc
}
read_extraction
note "before the swaps: [patch_figures]"
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set margin $::env(CLOSE_SWAP_MARGIN)

# Setup, by swaps to a faster threshold voltage where it is missed. The resizer may size a cell up
# as well, which would move it and its wires, so that is taken back.
if {[sta::worst_slack -max -corner slow] < 0} {
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
  global_route -start_incremental
  for {set round 1} {$round <= 3 && [sta::worst_slack -max -corner slow] < $margin} {incr round} {
    repair_timing -setup -sequence vt_swap -setup_margin $margin -repair_tns 100
    set reverted 0
    foreach inst [$block getInsts] {
      set old [dict get $masters [$inst getName]]
      regsub {_ASAP7_75t_(R|L|SL)$} $old {} old_kind
      regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} new_kind
      if {$old_kind ne $new_kind} {
        $inst swapMaster [[ord::get_db] findMaster $old]
        incr reverted
      }
    }
    read_extraction
    note "setup round $round, $reverted size changes taken back: [patch_figures]"
  }
}

# Hold, by swaps to a slower threshold voltage of a cell on each failing path whose output has
# setup slack to spare, the launching register among them
set slower {SL L L R}
set setup_room $::env(CLOSE_SWAP_SETUP_ROOM)
for {set round 1} {$round <= 8} {incr round} {
  # The paths' cells are read before any swap, and one corner's paths before the next search,
  # since either leaves the path objects of the search before it invalid
  set candidates {}
  set path_count 0
  foreach corner {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
        -group_path_count 1000 -endpoint_path_count 1] {
      incr path_count
      set cells {}
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
          continue
        }
        lappend cells [list [$iterm getInst] [get_full_name $pin]]
      }
      lappend candidates $cells
    }
  }
  if {$path_count == 0} {
    break
  }
  set candidates [lmap cells $candidates {
    lmap entry $cells {list [lindex $entry 0] [get_property [sta::find_pin [lindex $entry 1]] slack_max]}
  }]
  set swapped {}
  foreach cells $candidates {
    set best ""
    set best_slack $setup_room
    foreach entry $cells {
      lassign $entry inst slack
      set master [[$inst getMaster] getName]
      if {[dict exists $swapped [$inst getName]] || [$inst isDoNotTouch]
          || ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> kind vt] || $vt eq "R"} {
        continue
      }
      if {$slack > $best_slack} {
        set best $inst
        set best_slack $slack
        set best_master "$kind[dict get $slower $vt]"
      }
    }
    if {$best ne "" && [[ord::get_db] findMaster $best_master] ne "NULL"} {
      $best swapMaster [[ord::get_db] findMaster $best_master]
      dict set swapped [$best getName] 1
    }
  }
  read_extraction
  note "hold round $round: $path_count paths within $margin ps, [dict size $swapped] cells slower: [patch_figures]"
  if {[dict size $swapped] == 0} {
    break
  }
}

set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "the swaps added $name"
  }
  set old [dict get $masters $name]
  set new [[$inst getMaster] getName]
  if {$old ne $new} {
    regsub {_ASAP7_75t_(R|L|SL)$} $old {} old_kind
    regsub {_ASAP7_75t_(R|L|SL)$} $new {} new_kind
    if {$old_kind ne $new_kind} {
      error "the swaps changed $name from $old to $new"
    }
    incr swaps
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "the swaps removed cells"
}
note "cells swapped: $swaps; [patch_figures]"

if {[sta::worst_slack -min -corner fast] < 0 || [sta::worst_slack -min -corner slow] < 0} {
  error "$stage leaves hold missed: [patch_figures]"
}
write_db $out/$stage.odb
close $report
report_stage_figures $stage [list "cells swapped" $swaps]
