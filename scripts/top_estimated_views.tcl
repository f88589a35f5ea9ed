# The top's netlist and estimated parasitics from a database before detailed routing, so that flat
# timing can run ahead of the top's extraction. Its figures are estimates.
source flow/setup.tcl
read_db $::env(FLAT_TOP_ODB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M6
file mkdir $::env(FLAT_DIR)/top
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(FLAT_DIR)/top/nrm_top.v
# With several corners defined, the estimator writes one file a corner, named after the given one
# with the corner's name added.
set spef $::env(FLAT_DIR)/top/nrm_top.spef
if {[grt::have_routes]} {
  estimate_parasitics -global_routing -spef_file $spef
} else {
  estimate_parasitics -placement -spef_file $spef
}
foreach corner {slow fast} {
  set written $::env(FLAT_DIR)/top/nrm_top_$corner.spef
  if {![file exists $written]} {
    error "the estimator wrote no $written"
  }
  file rename -force $written $::env(FLAT_DIR)/top/nrm_top.$corner.spef
}
