source flow/setup.tcl
source flow/stage_figures.tcl
read_db $out/6_2_global_route.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Detailed routing takes most of the run, so it starts only from a global route whose timing is
# nearly met.
if {![grt::have_routes]} {
  error "no global route in 6_2_global_route.odb"
}
estimate_parasitics -global_routing
set setup [sta::worst_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
if {$setup < $::env(ROUTE_SETUP_LIMIT) || $hold < $::env(ROUTE_HOLD_LIMIT)} {
  error [format "global route timing too far off to route: setup %.1f ps, hold %.1f ps" $setup $hold]
}

# Detailed route
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
file delete -force $out/reports/6_3_route_drc.rpt
utl::teeStringBegin
detailed_route -output_drc $out/reports/6_3_route_drc.rpt -output_maze $out/logs/6_3_maze.log \
  -drc_report_iter_step 10 -verbose 1
set log [utl::teeStringEnd]

# The router's own count after its last iteration must be zero.
set counts [regexp -all -inline -line {Number of violations = (\d+)} $log]
if {[llength $counts] == 0} {
  error "detailed route reported no violation count"
}
set drc_count [lindex $counts end]
if {$drc_count > 0} {
  write_db $out/6_3_detail_route.failed.odb
  error "detailed route left $drc_count violations"
}
write_db $out/6_3_detail_route.odb

# Timing on extracted parasitics, each corner read on its own. The database is written first,
# since extraction drops the router's patches.
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_3_detail_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_3_detail_route.spef
}
report_stage_figures 6_3_detail_route [list "router violations" $drc_count]
