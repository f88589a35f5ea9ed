set platform $::env(PLATFORM_DIR)

# The shift constraints are only read for their checks, on the synthesized netlist.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
foreach partition $::env(PARTITIONS) {
  read_lef $::env(BUILD)/$partition/final/$partition.lef
}
source flow/setup.tcl
read_verilog $out/1_synth.v
link_design $level
read_constraints constraints/$level.shift.sdc
check_constraints
