# Route of the slew stage's sessions (flow/close_slew.tcl, flow/close_slew_hold.tcl): the changed
# nets get new guides, since new buffers' nets have none, and are routed beside blockages at the
# H-tree, as in the sizing stage; the route ends with the open-net check and the drawn gaps to the
# H-tree measured, and a failed route writes its database as failed_db. Returns the router's count.
proc route_changed {label touched failed_db} {
  set block [ord::get_db_block]
  set htree_nets [htree_rule_nets $block]
  # The global router routes every net without a wire, so only these nets lose theirs
  destroy_wires $touched
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
  set_global_routing_layer_adjustment M6-M7 0.10
  set_nets_to_route $touched
  global_route -verbose

  set neighbours [htree_neighbours $block $htree_nets]
  destroy_wires $neighbours
  set blockages [htree_blockages $block $htree_nets]
  note "$label: signal nets beside the H-tree routed again: [llength $neighbours]"

  free_grid_line_pin_ends $block
  set drc_report [file rootname $failed_db]_drc.rpt
  file delete -force $drc_report
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$label detailed route: $message"
  }
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $log]
  if {[llength $counts] == 0} {
    error "$label detailed route reported no violation count"
  }
  set drc_count [lindex $counts end]
  foreach obstruction $blockages {
    odb::dbObstruction_destroy $obstruction
  }
  set open_count [report_open_nets $block "$label route"]
  set left [htree_neighbours $block $htree_nets]
  note "$label: signal nets closer to the H-tree than the spacing table after the route: [llength $left] ($left)"
  if {$drc_count > 0 || $open_count > 0 || [llength $left] > 0} {
    write_db $failed_db
    error "the $label route left $drc_count violations, $open_count open nets and [llength $left] nets beside the H-tree"
  }
  return $drc_count
}
