source flow/setup.tcl
source flow/stage_figures.tcl
# The ECO stage's database, or at the top its clock balance after the patch (mk/backend.mk)
read_db $out/$::env(FINISH_FROM).odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Fill every row, with fillers of each threshold voltage, since the placer fills a gap with the
# implant of its neighbours. Decap cells are left out, since added after routing they can break
# spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
# The supply connection skips cells marked dont-touch (the top's clock-tree buffers), and the
# top's first finish stopped on their unconnected supply pins, so the mark is lifted for it.
set kept_marks {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_marks $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept_marks {
  $inst setDoNotTouch 1
}
check_placement -verbose

# Every signal net with a load must be routed, and every supply pin joined.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "unrouted net [$net getName]"
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "$unrouted nets are not routed"
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/reports/6_final_$net.rpt
}

# Database, DEF and netlist
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {FILLER*} $out/6_final.v

# GDS, streamed from the DEF with the platform's layer map and the kit's cells kept as instances.
# The technology file names its LEFs relative to the DEF's folder, or the vias are lost. The DEF is
# streamed from a folder of its own, since the reader also takes every LEF beside the DEF, and the
# top's routing abstracts there define the partitions a second time.
file mkdir $out/stream
file copy -force $out/6_final.def $out/stream/6_final.def
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef
foreach partition $::env(PARTITIONS) {
  lappend lefs [file normalize $::env(BUILD)/$partition/final/$partition.lef]
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $out/klayout.lyt --reference-dir $out/stream --lef-files {*}$lefs

# The SRAMs have no layout in the kit and stay empty cells.
set ::env(GDS_ALLOW_EMPTY) {fakeram_.*}
set cell_layouts {}
foreach vt {R L SL} {
  lappend cell_layouts $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach partition $::env(PARTITIONS) {
  lappend cell_layouts [file normalize $::env(BUILD)/$partition/6_final.gds]
}
exec klayout -zz -rd design_name=$level -rd in_def=$out/stream/6_final.def -rd in_files=$cell_layouts \
  -rd seal_file= -rd out_file=$out/6_final.gds -rd tech_file=$out/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Final timing on extracted parasitics, each corner read on its own
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final.spef
}
# The port budgets count from the register nearest the mean clock arrival, which the constraints
# pick when they are read, so they are read again on the extracted clock. Read only before the
# parasitics, the top-grid build's final report read hold at FF -10.7 ps at its input ports, where
# the constraints read afterwards give +6.4 ps.
read_constraints constraints/$level.func.sdc
report_stage_figures 6_final
