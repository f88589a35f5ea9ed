source flow/setup.tcl
source flow/stage_figures.tcl

# Patch of the routed top after its ECO stage (6_4_eco.odb), for the data misses that the top's
# first full sign-off run read on the extracted layout (runs/top_route.rst):
#
# - slew and capacitance at SS: the broadcast of ingress data to the four lanes and the search
#   partition (beat_data) is driven by single inverters across the die, up to 0.53 ns against
#   Liberty's 0.32;
# - hold at SS at a scan input, which the ECO stage's repair, done before its route, left;
# - the width of the H-tree's wires (below).
#
# The clock-pin slew of the top's own tree is not patched here: the tree builder's groups in the
# narrow channels lie up to 100 um from their drivers, and a trial that buffered each group at its
# centre moved the arrivals by up to 110 ps at FF on estimated wires (runs/top_route.rst). It needs
# the tree stage itself.
#
# Only the top runs this stage.
read_db $out/6_4_eco.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Every net is first estimated from placement, and the extracted parasitics are then read over the
# estimates: a net that the patch changes loses its extracted parasitics, and the resizer then
# estimates it from placement. Without the estimate it took such wires as empty, and buffered too
# little.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_4_eco.spef
}
# The port budgets count from the register nearest the mean clock arrival, which the constraints
# pick when they are read: they are read again over the extracted parasitics.
read_constraints constraints/$level.func.sdc

# The same rule for wires as the ECO stage: a net whose pins change loses its wire
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {_ASAP7_75t} kind
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] $kind"
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

set report [open $out/reports/6_5_patch.txt w]
proc note {text} {
  puts $::report $text
  puts $text
}
proc figures {} {
  format "setup at SS %.1f ps; hold at SS %.1f ps, at FF %.1f ps; slew misses %d, capacitance misses %d" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]
}

# The H-tree's rule gave its M6 and M7 wires twice the layers' minimum width, and the deck forbids
# an even multiple of it (M6.W.3, M7.W.3: 42 markers in the sign-off windows of the first full
# run). The rule's width becomes three times the minimum, the H-tree's nets lose their wires and
# are routed again, and the top's clock pin, twice the M7 minimum from the floorplan, grows to
# three times it about its centre.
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
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set layer_rule [$htree_rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    error "the H-tree rule has no $layer_name width"
  }
  $layer_rule setWidth [expr {3 * [$layer getWidth]}]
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
note "H-tree nets routed again at three times the minimum width: [llength $htree_nets]; clock pin shapes widened: $widened"

# Repairs on the extracted parasitics. Only new and resized cells move in legalization.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
global_route -start_incremental
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
note "before: [figures]"
# The limit is Liberty's; the margin covers the estimated wires of new buffers.
repair_design -slew_margin 10 -cap_margin 10

# The resizer judged some of the resized drivers against its own estimate, and the timer still
# read them over the limit on the extracted wires. Each inverter or buffer that still drives a
# pin over the limit steps up in its family, at the same threshold voltage, up to three times.
set ladder {INV {x1 x2 x3 x4 x5 x6 x8 x11 x13} BUF {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24}}
for {set pass 1} {$pass <= 3} {incr pass} {
  report_check_types -max_slew -violators > $out/reports/6_5_patch.slew_pass$pass.txt
  set channel [open $out/reports/6_5_patch.slew_pass$pass.txt]
  set text [read $channel]
  close $channel
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "slew violator $name not found"
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  set stepped 0
  set kept {}
  dict for {name driver} $drivers {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(INV|BUF)(x[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> family size vt]} {
      # A register's output (ASAP7's scan flop has one size) gets a buffer beside it for all
      # of its loads.
      if {[llength [$inst getITerms]] > 0 && [[$inst getMaster] isSequential]} {
        set net [get_nets -of_objects $driver]
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net \
          -load_pins [get_pins -of_objects $net -filter "direction==input"] \
          -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
          -buffer_name patch_slew -net_name patch_slew_net
        incr stepped
      } else {
        lappend kept "$name ($master)"
      }
      continue
    }
    set sizes [dict get $ladder $family]
    set next [lindex $sizes [expr {[lsearch -exact $sizes $size] + 1}]]
    set bigger [expr {$next eq "" ? "NULL" : [[ord::get_db] findMaster ${family}${next}_ASAP7_75t_$vt]}]
    if {$bigger eq "NULL"} {
      lappend kept "$name ($master, the largest)"
      continue
    }
    $inst swapMaster $bigger
    incr stepped
  }
  note "step-up pass $pass: [dict size $drivers] drivers over the slew limit, $stepped stepped up; left: [lsort -unique $kept]"
  if {$stepped == 0} {
    break
  }
}
note "after the slew repair: [figures]"
repair_timing -setup -sequence vt_swap -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 2
note "after the setup swaps and the hold repair: [figures]"
report_check_types -max_slew -max_capacitance -violators > $out/reports/6_5_patch.slews.txt

# A resized cell may be wider than before: it is unlocked for legalization. A swap to another
# threshold voltage keeps the footprint and stays locked.
foreach inst $fixed {
  set name [$inst getName]
  regsub {_ASAP7_75t_(R|L|SL)$} [dict get $cells_before $name] {} old
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} new
  if {$old ne $new} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
note "cells resized or swapped: $resized; cells added: [expr {[llength [$block getInsts]] - [dict size $cells_before]}]"

# Nets that gained, lost or changed a pin lose their wire, and so do the H-tree's
set touched $htree_nets
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    lappend touched $name
  }
}
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set touched [lsort -unique $touched]
note "nets routed again: [llength $touched]"
close $report
global_route -end_incremental
write_db $out/6_5_patch.unrouted.odb
