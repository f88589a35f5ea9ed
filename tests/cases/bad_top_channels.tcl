# A top whose partitions stand 15 um apart, wider than the channel target
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_verilog tests/cases/bad_top.v
link_design nrm_top

initialize_floorplan -site asap7sc7p5t -die_area {0 0 180 180} -core_area {1.08 1.08 178.92 178.92}
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set channel 15
place_macro -macro_name u_search -location {5.4 5.4} -orientation R0
set y [expr {5.4 + [[[$block findInst u_search] getMaster] getHeight] / 1e3 + $channel}]
set x 5.4
foreach lane {u_lane0 u_lane1 u_lane2} {
  place_macro -macro_name $lane -location [list $x $y] -orientation R0
  set x [expr {$x + [[[$block findInst $lane] getMaster] getWidth] / 1e3 + $channel}]
}
set buffer [$block findInst u_buffer]
$buffer setLocation 100000 10260
$buffer setPlacementStatus PLACED

write_db $::env(BAD_ODB)
