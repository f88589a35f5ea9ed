source flow/setup.tcl
source flow/stage_figures.tcl

# Second session of the top's patch, on the database of flow/eco_patch.tcl: buffers at register
# outputs still over the limit, and hold. Every net is first estimated from placement and the
# extracted parasitics of the ECO stage are read over the estimates, so that the resizer
# estimates a net that it changes rather than taking its wire as empty.
read_db $out/6_5_patch.sized.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_4_eco.spef
}
read_constraints constraints/$level.func.sdc

source flow/patch_common.tcl
set before [pins_by_net]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set report [open $out/reports/6_5_patch.txt a]
note "second session: [patch_figures]"

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
set_global_routing_layer_adjustment M6-M7 0
global_route -start_incremental
set locked [lock_placed_cells]

# ASAP7's scan flop comes in one size, so a register whose output is still over the limit gets a
# buffer beside it for all of its loads.
set_max_transition [expr {0.9 * 320}] [current_design]
set buffered {}
dict for {name inst} [over_limit_drivers $out/reports/6_5_patch.limits_registers.txt] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master]} {
    continue
  }
  set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction==output"] 0]
  set net [get_nets -of_objects $output]
  lassign [[sta::sta_to_db_pin $output] getAvgXY] found x y
  set units [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net \
    -load_pins [get_pins -of_objects $net -filter "direction==input"] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name patch_register -net_name patch_register_net
  lappend buffered $name
}
note "register outputs buffered: [llength $buffered]"

# Hold at the ECO stage's margin
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 1
note "after the hold repair: [patch_figures]"

# Paths into the partitions get 8 ps more. The partitions' timing views carry their own clock
# paths without sign-off's 5% OCV, so flat timing reads such a path about 5% of the partition's
# internal clock latency worse than the top does, up to 14 ps at SS (lane 1's wr_valid read
# +10.8 ps at the top and -1.2 ps flat). A pin under the margin gets a buffer beside it, up
# to three rounds. The top's hold check does not honour clock uncertainty on a partition's clock
# pin, so the resizer cannot be given this margin.
set boundary_margin [expr {$::env(HOLD_MARGIN) + 8}]
set partition_inputs [get_pins -of_objects [get_cells {u_lane0 u_lane1 u_lane2 u_lane3 u_search}] -filter "direction==input"]
set boundary_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set short {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -to $partition_inputs \
                    -group_path_count 10000 -endpoint_path_count 1 -slack_max $boundary_margin] {
      dict set short [get_full_name [$path pin]] 1
    }
  }
  if {[dict size $short] == 0} {
    break
  }
  foreach name [dict keys $short] {
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set units [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name hold_boundary -net_name hold_boundary_net
    incr boundary_buffers
  }
  note "boundary round $round: [dict size $short] partition pins under $boundary_margin ps"
}
note "boundary buffers: $boundary_buffers; [patch_figures]"
report_check_types -max_slew -max_capacitance -violators > $out/reports/6_5_patch.limits_after.txt

legalize_changed $locked $cells_before
set changed [changed_nets $before]
destroy_wires $changed
global_route -end_incremental

set channel [open $out/6_5_patch.touched]
set touched [concat [split [string trim [read $channel]] "\n"] $changed]
close $channel
write_touched $out/6_5_patch.touched $touched
note "cells added: [expr {[llength [$block getInsts]] - [dict size $cells_before]}]; nets to route again in all: [llength [lsort -unique $touched]]"
close $report
write_db $out/6_5_patch.unrouted.odb
