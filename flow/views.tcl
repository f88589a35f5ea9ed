source flow/setup.tcl
source flow/abstract_lef.tcl
read_db $out/5_detail_place.odb
read_constraints constraints/$level.func.sdc
source $platform/setRC.tcl
set corner $::env(VIEW_CORNER)

# The views are timed on a trial clock tree built in this session only: with the gated clocks
# still unbuffered the top would see over a nanosecond of insertion delay.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -root_buf BUFx12f_ASAP7_75t_R
set_propagated_clock [all_clocks]

# The top drives these pins itself, so the arcs must not include the SDC's port driver.
set_input_transition 20 [all_inputs]
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $out/$level.$corner.lib

if {$corner eq "slow"} {
  write_partition_lef $out/$level.lef
}
