source flow/setup.tcl
source flow/stage_figures.tcl
source flow/clock_pins.tcl
read_db $out/6_2_global_route.first.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Second hold round at the top. The global-route stage repairs hold before it starts the
# incremental route, so the router is not told of the new buffers' nets, and the stage's own figure
# came out 24 ps below the repair's on the top's receive rows. This round repairs inside an
# incremental route, as the ECO stage does, so that every net it adds or changes is routed again.
estimate_parasitics -global_routing
read_constraints constraints/$level.func.sdc
set hold_before [sta::worst_slack -min -corner fast]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 40
detailed_placement
utl::teeStringBegin
set failed [catch {global_route -end_incremental -verbose \
  -congestion_report_file $out/reports/6_2_congestion_hold.rpt} message]
set log [utl::teeStringEnd]
puts $log
if {$failed} {
  error "global route after the hold round: $message"
}
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $log -> overflow]} {
  set overflow "none reported"
}
if {$overflow ne "none reported" && $overflow > 0} {
  error "global route after the hold round: overflow $overflow"
}
check_placement -verbose
check_clock_pins 6_2_global_route

estimate_parasitics -global_routing
report_stage_figures 6_2_global_route [list "hold before the second round" [format "%.1f ps" $hold_before] \
  "overflow after the second round" $overflow]
write_guides $out/6_2_global_route.guide
write_db $out/6_2_global_route.odb
