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
repair_timing -setup -sequence vt_swap -setup_margin 0 -repair_tns 100

report_stage_figures 6_6_balance
write_db $out/6_6_balance.odb
