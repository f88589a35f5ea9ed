# Flat timing of the assembled design in sta, one corner and one mode a run
#   FLAT_CORNER=slow|fast FLAT_MODE=func|shift FLAT_DIR=... BUILD=... PLATFORM_DIR=... sta scripts/flat_timing.tcl
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set report_dir $::env(FLAT_DIR)
set process [dict get {slow SS fast FF} $corner]
set partitions {nrm_lane nrm_search}
set instances {u_lane0 nrm_lane u_lane1 nrm_lane u_lane2 nrm_lane u_lane3 nrm_lane u_search nrm_search}

proc need {file} {
  if {![file exists $file]} {
    puts "FAIL  missing $file"
    exit 1
  }
  return $file
}

# Libraries. The SRAMs have a typical view only, so their arcs are estimates at both corners.
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty [need $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process]]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty [need $platform/lib/NLDM/$macro.lib]
}

# Netlists of every level. Before the top is routed, its netlist and estimated parasitics may
# come from elsewhere (FLAT_TOP_NETLIST, and FLAT_TOP_SPEF_DIR with one SPEF a corner), and the
# verdicts say so.
set top_netlist $build/nrm_top/final/nrm_top.v
set top_spef $build/nrm_top/final/nrm_top.$corner.spef
set estimated 0
if {[info exists ::env(FLAT_TOP_NETLIST)]} {
  set top_netlist $::env(FLAT_TOP_NETLIST)
  set top_spef $::env(FLAT_TOP_SPEF_DIR)/nrm_top.$corner.spef
  set estimated 1
}
foreach level $partitions {
  read_verilog [need $build/$level/final/$level.v]
}
read_verilog [need $top_netlist]
link_design nrm_top
foreach {instance level} $instances {
  if {[get_cells $instance] eq "" || [get_property [get_cells $instance] ref_name] ne $level} {
    puts "FAIL  $instance is not an instance of $level"
    exit 1
  }
  if {[llength [get_cells $instance/*]] == 0} {
    puts "FAIL  $instance has no cells: $level is read as a black box"
    exit 1
  }
}

# Extracted parasitics, the top's own and one copy of a partition's for each instance
read_spef [need $top_spef]
foreach {instance level} $instances {
  read_spef -path $instance [need $build/$level/final/$level.$corner.spef]
}

set ::clock_tree_built 1
read_sdc [need constraints/nrm_top.$mode.sdc]
set_propagated_clock [all_clocks]

# Every net with more than one pin must carry extracted parasitics
set file $report_dir/annotation.$mode.$corner.txt
report_parasitic_annotation -report_unannotated > $file
set channel [open $file]
set annotation [read $channel]
close $channel
if {![regexp -line {^Found (\d+) unannotated drivers\.$} $annotation -> listed]
    || ![regexp -line {^Found (\d+) partially unannotated drivers\.$} $annotation -> partial]} {
  puts "FAIL  unreadable parasitic annotation report $file"
  exit 1
}
# The report lists drivers without loads too (clock-tree dummy loads, unused input ports, tie cells
# whose output has no reader); a net with a single pin has no wire to extract.
set section [string range $annotation 0 [string first "partially unannotated" $annotation]]
set driver_names [regexp -all -inline -line {^ (\S+)$} $section]
if {[llength $driver_names] != 2 * $listed} {
  puts "FAIL  annotation report $file lists [expr {[llength $driver_names] / 2}] drivers against $listed counted"
  exit 1
}
set unannotated $partial
foreach {line name} $driver_names {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net eq ""} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    puts "unannotated net with loads: [get_full_name $net] (driver $name)"
    incr unannotated
  }
}

# Slack, worst paths and clock skew
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
set file $report_dir/paths.$mode.$corner.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} > $file
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} >> $file
report_clock_skew >> $file
report_clock_skew -hold >> $file

set failed 0
proc verdict {ok line} {
  upvar failed failed
  puts "[expr {$ok ? {PASS} : {FAIL}}]  $line"
  if {!$ok} {
    set failed 1
  }
}
set label "flat $mode at [string toupper $process]"
if {$estimated} {
  set label "$label, top parasitics estimated"
}
verdict [expr {$unannotated == 0}] "$label: $unannotated nets without parasitics"
verdict [expr {$setup >= 0}] [format "%s: setup WNS %.1f ps, TNS %.1f ps" $label \
  $setup $setup_tns]
verdict [expr {$hold >= 0}] [format "%s: hold WNS %.1f ps, TNS %.1f ps" $label \
  $hold $hold_tns]
exit $failed
