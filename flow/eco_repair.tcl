source flow/setup.tcl
source flow/stage_figures.tcl
read_db $out/6_3_detail_route.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Wire of every net whose pins change in this stage, so that only those are routed again. A cell
# swapped to another threshold voltage of the same kind keeps its pins (the ASAP7 RVT, LVT and
# SLVT abstracts differ only in their threshold layer), so the master is compared without it.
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

# Clock pins. A 48 nm M5 pin (a partition's) or a 64 nm M7 pin (the top's) is twice the layer's
# minimum width, which the deck forbids for an upright shape on these layers (W.3), so each clock
# pin grows to three times the minimum about its centre and its net is routed again.
set touched {}
foreach name {clk ring_clk} {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set minimum [$layer getWidth]
      if {[$layer getName] ni {M5 M7} || [$box getDX] != 2 * $minimum} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      lassign [list [$box yMin] [$box yMax]] bottom top
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer [expr {$centre - 3 * $minimum / 2}] $bottom \
        [expr {$centre + 3 * $minimum / 2}] $top
      lappend touched [[$bterm getNet] getName]
    }
  }
}
puts "clock pins widened: [llength $touched]"

# Hold on extracted parasitics, each corner read on its own. Only the new buffers may move in
# legalization, so that every other wire stays connected.
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_3_detail_route.spef
}

# At the top, the tree of the top's own registers is first balanced on these parasitics by
# threshold-voltage swaps, which keep every wire (flow/clock_balance.tcl).
if {$level eq "nrm_top"} {
  source flow/clock_balance.tcl
  clock_balance::run $out/reports/6_4_clock_balance.txt
}

# The port budgets count from the register nearest the mean clock arrival, which the constraints
# pick when they are read. Read before the parasitics, they took one 20 ps off the mean at FF and
# hid hold misses at the ports.
read_constraints constraints/$level.func.sdc
set hold_before [sta::worst_slack -min -corner fast]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
global_route -start_incremental
set fixed {}
set widths {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
    dict set widths [$inst getName] [[$inst getMaster] getWidth]
  }
}
# At the top, setup misses left by the balanced clock are repaired by threshold-voltage swaps,
# which keep a cell's place and wires.
if {$level eq "nrm_top"} {
  repair_timing -setup -sequence vt_swap -setup_margin 0 -repair_tns 100
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 5

# The swap sequence can also size a cell up, and a locked cell that grew overlaps its neighbour
# (DPL-0033 at the top), so such a cell may move. Its nets change pins and are routed again.
set grown 0
foreach inst $fixed {
  if {[[$inst getMaster] getWidth] != [dict get $widths [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr grown
  }
}
puts "locked cells that changed width, free to move: $grown"
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets that gained, lost or changed a pin lose their wire
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    lappend touched $name
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [llength $touched]"
global_route -end_incremental

# The routing runs in sessions of its own (flow/route_eco.tcl), so that a stop can be retried
# from this database in a fresh session.
write_db $out/6_4_eco.unrouted.odb
set channel [open $out/6_4_eco.hold_before w]
puts $channel [format "%.1f" $hold_before]
close $channel
