source flow/setup.tcl
source flow/stage_figures.tcl

# The top's own tree balanced again after the patch's route. Routed again at another width, the
# H-tree brought the partitions' registers 15 to 22 ps later than the ECO stage's balance had
# allowed for, and the flat skew read 100.8 ps (runs/top_route.rst). Threshold swaps keep every
# wire, so the patch's extraction stays valid and nothing is routed again.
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
# (without it, repair_timing stopped on a segmentation fault in the router's callback). A swap
# keeps every pin, so the routed wires stay as they are.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 0 -repair_tns 100
global_route -end_incremental

report_stage_figures 6_6_balance
write_db $out/6_6_balance.odb
