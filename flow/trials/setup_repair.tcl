# Trial, not part of the flow: a setup repair of the top after its fix stage, by sizing and pin
# swaps, with each round judged on the fix stage's extraction read again. Run once at commit
# f7dec19's flow on build/nrm_top, from the project's root:
#   env LEVEL=nrm_top OUT=build/nrm_top BUILD=build PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
#     PARTITIONS="nrm_lane nrm_search" PARTITION_VIEW=final THREADS=8 ROUTING_LAYERS=M2-M7 \
#     CLOCK_LAYERS=M6-M7 HOLD_MARGIN=10 SETUP_REPAIR_MARGIN=5 SETUP_REPAIR_ROUNDS=4 \
#     openroad -no_init -no_splash -exit -threads 8 flow/trials/setup_repair.tcl
# Its first round read +2.3 ps on the extraction read again (from -75.4 ps), but legalization moved
# the 11 cells that it had sized up, and on the new route's extraction setup at SS read -104.0 ps
# (runs/repairs.rst). The top's finish stage therefore still starts from the fix stage.
source flow/setup.tcl
source flow/stage_figures.tcl

# Setup repair of the top after its fix stage, on the fix stage's extraction. The threshold-voltage
# swaps of the ECO and balance stages leave the worst paths of the merge (a receive row's
# read_pointer through its select tree into window_data) with every cell on them at SLVT, and
# their wires are long, so this stage also sizes cells up and swaps pins. Buffering is left out:
# the resizer's rebuffering stopped on RSZ-0074 (a global route that reaches 2 of a net's 35
# pins). The resizer times a changed cell's nets on global-route estimates, which read better than
# extraction here (the ECO stage's swaps claimed -0.4 ps, and its route then gave -59.8 ps), so
# each round is judged on the extraction read again (below), and the result on the new extraction
# after the route. Unchanged cells stay locked in legalization, and the nets that gained, lost or
# changed a pin are routed again.
read_db $out/6_7_fix.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_7_fix.spef
}
# The port budgets count from the register nearest the mean clock arrival, which the constraints
# pick when they are read, so they are read again over the extracted parasitics.
read_constraints constraints/$level.func.sdc
set setup_before [sta::worst_slack -max -corner slow]
set hold_before [sta::worst_slack -min -corner fast]
puts [format "before: setup at SS %.1f ps, hold at FF %.1f ps" $setup_before $hold_before]

# A cell swapped to another threshold voltage of the same kind keeps its pins, so the master is
# compared without it.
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
# Sizing and pin swaps keep every net's pins, so after each round the fix stage's extraction is
# read again and the round is judged on it, rather than on the estimates. Gate cloning, which
# makes new nets, is left out for that reason.
set rounds {}
for {set round 1} {$round <= $::env(SETUP_REPAIR_ROUNDS)} {incr round} {
  repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN) -repair_tns 100 \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning
  set estimate [sta::worst_slack -max -corner slow]
  foreach corner {slow fast} {
    read_spef -corner $corner $out/6_7_fix.spef
  }
  read_constraints constraints/$level.func.sdc
  set extracted [sta::worst_slack -max -corner slow]
  lappend rounds [format "%.1f ps (estimate %.1f ps)" $extracted $estimate]
  puts [format "round %d: setup at SS %.1f ps on the extraction read again, %.1f ps on the estimate" \
    $round $extracted $estimate]
  if {$extracted >= 0} {
    break
  }
}
# Hold on the changed paths, with the setup that the repair reached kept
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 2

# A locked cell that was sized up overlaps its neighbour, so such cells move in legalization
set grown 0
foreach inst $fixed {
  if {[[$inst getMaster] getWidth] != [dict get $widths [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr grown
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched {}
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
global_route -end_incremental

source flow/route_common.tcl
set grid_freed [free_grid_line_pin_ends $block]
file delete -force $out/reports/6_8_setup_drc.rpt
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $out/reports/6_8_setup_drc.rpt -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  error "setup repair detailed route: $message"
}
set counts [regexp -all -inline -line {Number of violations = (\d+)} $log]
if {[llength $counts] == 0} {
  error "setup repair detailed route reported no violation count"
}
set drc_count [lindex $counts end]
if {$drc_count > 0} {
  write_db $out/6_8_setup.failed.odb
  error "the setup repair's detailed route left $drc_count violations"
}
# The database is written before extraction, which drops the router's patches
write_db $out/6_8_setup.odb

define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_8_setup.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_8_setup.spef
}
read_constraints constraints/$level.func.sdc
report_stage_figures 6_8_setup [list \
  "before the repair" [format "setup at SS %.1f ps, hold at FF %.1f ps" $setup_before $hold_before] \
  "setup at SS after each repair round, on the extraction read again" [join $rounds {, }] \
  "cells sized up and free to move" $grown "nets routed again" [llength $touched] \
  "nets freed at routing-grid lines" $grid_freed "router violations" $drc_count]
