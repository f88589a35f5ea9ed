source flow/setup.tcl
source flow/stage_figures.tcl

# The top's own tree balanced again after the patch's route. Routed again at another width, the
# H-tree brought the partitions' registers 15 to 22 ps later than the ECO stage's balance had
# allowed for, and the flat skew read 100.8 ps (runs/top_route.rst). Threshold swaps keep every
# pin, so the patch's extraction stays valid for the balance.
read_db $out/6_5_patch.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_5_patch.spef
}
read_constraints constraints/$level.func.sdc

source flow/clock_balance.tcl
clock_balance::run $out/reports/6_6_clock_balance.txt
read_constraints constraints/$level.func.sdc
# The resizer updates a swapped cell's nets through the global router, which must hold the routes
# (without it, repair_timing stopped on a segmentation fault in the router's callback). The
# incremental route takes the wires of the swapped cells' nets off (6 nets on the top-grid build),
# so those nets are routed again here, after the nets whose wires end on a pin at a routing-grid
# line are freed (flow/route_common.tcl).
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 0 -repair_tns 100
global_route -end_incremental
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
puts "nets without wires after the swaps: [llength $unrouted] ($unrouted)"
set drc_count 0
if {[llength $unrouted] > 0} {
  source flow/route_common.tcl
  free_grid_line_pin_ends $block
  file delete -force $out/reports/6_6_balance_drc.rpt
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out/reports/6_6_balance_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "balance detailed route: $message"
  }
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $log]
  if {[llength $counts] == 0} {
    error "balance detailed route reported no violation count"
  }
  set drc_count [lindex $counts end]
  if {$drc_count > 0} {
    write_db $out/6_6_balance.failed.odb
    error "the balance's detailed route left $drc_count violations"
  }
}

report_stage_figures 6_6_balance [list "nets routed again after the swaps" [llength $unrouted] "router violations" $drc_count]
write_db $out/6_6_balance.odb
