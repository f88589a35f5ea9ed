source flow/setup.tcl
source flow/stage_figures.tcl
source flow/clock_pins.tcl
read_db $out/6_1_cts.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# Partitions route on M2 to M5 and keep M6 and up for the top.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# The router stops on overflow by itself, since it runs without -allow_congestion. The figure is
# read from its final congestion report, which the capture would otherwise hide.
proc route_globally {args} {
  utl::teeStringBegin
  set failed [catch {global_route -verbose {*}$args} message]
  set log [utl::teeStringEnd]
  puts $log
  if {$failed} {
    error "global route: $message"
  }
  if {![regexp -line {^Total\s.*\s(\d+)\s*$} $log -> overflow]} {
    return "none reported"
  }
  if {$overflow > 0} {
    error "global route: overflow $overflow"
  }
  return $overflow
}

pin_access
set overflow [route_globally -congestion_report_file $out/reports/6_2_congestion.rpt]

# Electrical and timing repair on routed parasitics, each followed by legal placement and an
# incremental route of the nets that moved
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
set overflow [route_globally -end_incremental]

estimate_parasitics -global_routing
# The port budgets count from the register nearest the mean clock arrival, which the constraints
# pick when they are read. They are read again on the routed parasitics, so that hold at the ports
# is repaired against a register near the mean of the clock as routed. Read on the placement alone,
# the pick left the search partition's input ports 12 ps short of their hold at FF after detailed
# routing.
read_constraints constraints/$level.func.sdc
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 5
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 40
global_route -start_incremental
detailed_placement
set overflow [route_globally -end_incremental \
  -congestion_report_file $out/reports/6_2_congestion_repaired.rpt]
check_placement -verbose
check_clock_pins 6_2_global_route

estimate_parasitics -global_routing
report_stage_figures 6_2_global_route [list overflow $overflow]
write_guides $out/6_2_global_route.guide
write_db $out/6_2_global_route.odb
