source flow/setup.tcl
read_db $out/3_power.odb
read_constraints constraints/$level.func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Placement. The fanout limit makes scan_en and the resets into trees rather than chains of slew
# buffers when timing-driven placement repairs the design.
set_max_fanout 24 [current_design]
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Port buffers and electrical repair. Outputs cross a channel unbuffered, so each is driven from a
# strong buffer beside its pin.
estimate_parasitics -placement
buffer_ports -inputs
buffer_ports -outputs -buffer_cell BUFx8_ASAP7_75t_R
repair_design

estimate_parasitics -placement
report_stage_timing 4_global_place
write_db $out/4_global_place.odb
