source flow/setup.tcl
source flow/stage_figures.tcl

# Patch of the routed top after its ECO stage, for misses that its full sign-off run read on the
# extracted layout (runs/top_route.rst). This first session widens the H-tree's wires and steps
# up the drivers of the ingress broadcast in place. Hold and the register outputs follow in
# flow/eco_patch_hold.tcl, in a session of its own: once a cell has been swapped in this session,
# every resizer command stops on EST-0104.
#
# Drivers are stepped up rather than buffered. A trial that buffered them with repair_design met
# the slew limit, but its buffers were legalized into the central channel, their nets detoured,
# and setup at SS fell to -285.1 ps.
read_db $out/6_4_eco.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_4_eco.spef
}
# The port budgets count from the register nearest the mean clock arrival, which the constraints
# pick when they are read, so they are read again over the extracted parasitics.
read_constraints constraints/$level.func.sdc

source flow/patch_common.tcl
set before [pins_by_net]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set report [open $out/reports/6_5_patch.txt w]
note "before: [patch_figures]"

# H-tree width. Twice the minimum width on M6 and M7 breaks the deck's rule against even
# multiples (M6.W.3, M7.W.3), so a rule still at twice the minimum becomes three times it and the
# H-tree's nets are routed again, and the clock pin grows to three times the M7 minimum about its
# centre.
set tech [[ord::get_db] getTech]
set htree_rule [$block findNonDefaultRule htree]
if {$htree_rule eq "NULL"} {
  error "no H-tree rule in the database"
}
set htree_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "htree"} {
    lappend htree_nets [$net getName]
  }
}
if {[llength $htree_nets] == 0} {
  error "no net carries the H-tree rule"
}
set widened_rule 0
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set layer_rule [$htree_rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    error "the H-tree rule has no $layer_name width"
  }
  if {[$layer_rule getWidth] == 2 * [$layer getWidth]} {
    $layer_rule setWidth [expr {3 * [$layer getWidth]}]
    set widened_rule 1
  } elseif {[$layer_rule getWidth] != 3 * [$layer getWidth]} {
    error "the H-tree rule's $layer_name width is [$layer_rule getWidth], neither two nor three times the minimum"
  }
}
if {!$widened_rule} {
  set htree_nets {}
}
set minimum [[$tech findLayer M7] getWidth]
set widened 0
foreach bpin [[$block findBTerm clk] getBPins] {
  foreach box [$bpin getBoxes] {
    if {[[$box getTechLayer] getName] ne "M7" || [$box getDX] != 2 * $minimum} {
      continue
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    lassign [list [$box yMin] [$box yMax]] bottom top
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [expr {$centre - 3 * $minimum / 2}] $bottom \
      [expr {$centre + 3 * $minimum / 2}] $top
    incr widened
  }
}
# A top whose ECO stage widened the pin already has it at three times the minimum
set wide 0
foreach bpin [[$block findBTerm clk] getBPins] {
  foreach box [$bpin getBoxes] {
    if {[[$box getTechLayer] getName] eq "M7" && [$box getDX] == 3 * $minimum} {
      incr wide
    }
  }
}
if {$wide != 1} {
  error "expected one clock pin shape at three times the M7 minimum, found $wide"
}
note "H-tree nets routed again at three times the minimum width: [llength $htree_nets]; clock pin shapes widened: $widened"

# Step-ups. Sign-off extracts its own parasitics, which read the broadcast's slews a few percent
# above ours, so the limit here is 90% of Liberty's. Each inverter or buffer that drives a pin
# over it steps up one size in its family at the same threshold voltage, and the check is read
# again, since a larger input loads the driver ahead of it.
set_max_transition [expr {0.9 * 320}] [current_design]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
# The incremental route has only the room that the routed nets leave. With a quarter of M6 and M7
# withheld as well, the stepped-up drivers' nets were sent down to M2 and M3 and around the
# central channel (beat_data[240] and [42] routed at 607 and 647 um, against 283 and 277 um), and
# 27 of the drivers broke the slew limit again. M6 and M7 are given in full here.
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
set_global_routing_layer_adjustment M6-M7 0
global_route -start_incremental
set locked [lock_placed_cells]

set ladder {INV {x1 x2 x3 x4 x5 x6 x8 x11 x13} BUF {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24}}
for {set pass 1} {$pass <= 6} {incr pass} {
  set drivers [over_limit_drivers $out/reports/6_5_patch.limits_pass$pass.txt]
  set stepped 0
  set left {}
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(INV|BUF)(x[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> family size vt]} {
      lappend left "$name ($master)"
      continue
    }
    set sizes [dict get $ladder $family]
    set next [lindex $sizes [expr {[lsearch -exact $sizes $size] + 1}]]
    set bigger [expr {$next eq "" ? "NULL" : [[ord::get_db] findMaster ${family}${next}_ASAP7_75t_$vt]}]
    if {$bigger eq "NULL"} {
      lappend left "$name ($master, the largest)"
      continue
    }
    $inst swapMaster $bigger
    incr stepped
  }
  note "step-up pass $pass: [dict size $drivers] drivers over the limit, $stepped stepped up; left: [lsort $left]"
  if {$stepped == 0} {
    break
  }
}
note "after the step-ups: [patch_figures]"

# Only the stepped-up cells move in legalization
legalize_changed $locked $cells_before
set touched [concat $htree_nets [changed_nets $before]]
destroy_wires $touched
global_route -end_incremental
write_touched $out/6_5_patch.touched $touched
note "cells stepped up: [llength [changed_cells $cells_before]]; nets to route again: [llength [lsort -unique $touched]]"
close $report
write_db $out/6_5_patch.sized.odb
