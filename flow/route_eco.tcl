source flow/setup.tcl
source flow/stage_figures.tcl

# Routing of the ECO stage, on the database that flow/eco_repair.tcl left with the touched nets'
# wires taken off. The router can stop on a pin that has no access point (DRT-1231), at a register
# that the ECO did not touch; the nets that lead to it lose their wires first (below). Should it
# stop all the same, the make rule runs this script again in a fresh session, and the signal nets
# of every register named in 6_4_eco.blocked lose their wires too. Retried in the same session,
# the router went to thousands of violations in both partitions.
read_db $out/6_4_eco.unrouted.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set blocked_file $out/6_4_eco.blocked

source flow/route_common.tcl
set grid_freed [free_grid_line_pin_ends $block]

set blocked {}
if {[file exists $blocked_file]} {
  set channel [open $blocked_file]
  set blocked [split [string trim [read $channel]] "\n"]
  close $channel
}
set freed {}
foreach name $blocked {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "blocked register $name not found"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$iterm isClocked]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend freed [$net getName]
    }
  }
}
puts "registers retried: [llength $blocked]; nets freed: [llength [lsort -unique $freed]]"

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
file delete -force $out/reports/6_4_eco_drc.rpt
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $out/reports/6_4_eco_drc.rpt -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {[regexp {Pin (\S+)/(\S+) does not have access point} "$log\n$message" -> name pin]} {
    # The router prints the name as the database holds it, brackets escaped
    if {[lsearch -exact $blocked $name] >= 0} {
      error "ECO detailed route stopped again at $name/$pin after its nets were freed"
    }
    set channel [open $blocked_file a]
    puts $channel $name
    close $channel
    puts "ECO detailed route stopped at $name/$pin; retry in a new session"
    exit 3
  }
  error "ECO detailed route: $message"
}
set counts [regexp -all -inline -line {Number of violations = (\d+)} $log]
if {[llength $counts] == 0} {
  error "detailed route reported no violation count"
}
set drc_count [lindex $counts end]
if {$drc_count > 0} {
  write_db $out/6_4_eco.failed.odb
  error "the ECO's detailed route left $drc_count violations"
}
write_db $out/6_4_eco.odb

# Timing on extracted parasitics. The database is written first, since extraction drops the
# router's patches.
set channel [open $out/6_4_eco.hold_before]
set hold_before [string trim [read $channel]]
close $channel
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_4_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_4_eco.spef
}
read_constraints constraints/$level.func.sdc
report_stage_figures 6_4_eco [list "hold before the ECO" "$hold_before ps" \
  "router violations" $drc_count "registers retried" [llength $blocked] \
  "nets freed at routing-grid lines" $grid_freed]
