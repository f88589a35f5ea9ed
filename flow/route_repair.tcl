source flow/setup.tcl
source flow/stage_figures.tcl

# Repair of a detailed route that ended with violations, on the database that
# flow/detail_route.tcl wrote as 6_3_detail_route.failed.odb. It applies the repairs below, routes
# the nets that they touch again, and writes 6_3_detail_route.odb only when the router then
# counts no violation.
#
# Clock ports under a wider rule. The top's clk net carries the H-tree's rule, twice the M7 width
# (0.064 um), and its port pin is 0.048 um wide: the wire's end laps over both sides of the pin,
# and the union of the two is not a rectangle, which M7 requires (the top's detailed route kept
# four Rect Only violations for 60 iterations, all on clk at the port). Each such pin grows to the
# rule's width about its centre, and its net is routed again.
read_db $out/6_3_detail_route.failed.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
global_route -start_incremental

set touched {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} {
        continue
      }
      set width [$layer_rule getWidth]
      set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
      set across [expr {$vertical ? [$box getDX] : [$box getDY]}]
      if {$across >= $width} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {$vertical} {
        set centre [expr {($x0 + $x1) / 2}]
        set x0 [expr {$centre - $width / 2}]
        set x1 [expr {$x0 + $width}]
      } else {
        set centre [expr {($y0 + $y1) / 2}]
        set y0 [expr {$centre - $width / 2}]
        set y1 [expr {$y0 + $width}]
      }
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
      puts [format "port %s on %s: %.3f um wide, now %.3f um" [$bterm getName] [$layer getName] \
        [expr {$across / 1e3}] [expr {$width / 1e3}]]
      lappend touched [$net getName]
    }
  }
}
set touched [lsort -unique $touched]
if {[llength $touched] == 0} {
  error "route repair: no repair applies to this database"
}
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [llength $touched] ($touched)"
global_route -end_incremental

# The nets whose wires end on their own pin at a line of the router's grid are freed too, as in
# the later stages' routes: the first repair of the repaired RTL's top stopped on DRT-1231 at a
# register that no repair touched.
source flow/route_common.tcl
free_grid_line_pin_ends $block

file delete -force $out/reports/6_3_repair_drc.rpt
utl::teeStringBegin
detailed_route -output_drc $out/reports/6_3_repair_drc.rpt -verbose 1
set log [utl::teeStringEnd]
set counts [regexp -all -inline -line {Number of violations = (\d+)} $log]
if {[llength $counts] == 0} {
  error "route repair: the router reported no violation count"
}
set drc_count [lindex $counts end]
if {$drc_count > 0} {
  write_db $out/6_3_detail_route.repair_failed.odb
  error "route repair left $drc_count violations"
}
write_db $out/6_3_detail_route.odb

# Timing on extracted parasitics, each corner read on its own, as in flow/detail_route.tcl
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_3_detail_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_3_detail_route.spef
}
report_stage_figures 6_3_detail_route [list "router violations" $drc_count "ports widened" [llength $touched]]
