source flow/setup.tcl
source flow/stage_figures.tcl

# Routing of the top's patch (flow/eco_patch.tcl), on the database that it left with the touched
# nets' wires taken off. As in the ECO stage (flow/route_eco.tcl), a stop on a pin without an
# access point (DRT-1231) ends the session with status 3, and the make rule runs this script again
# in a fresh session with the signal nets of each register named in 6_5_patch.blocked freed too.
# The nets whose wires end on a pin at a routing-grid line, which lead to such stops, are freed
# first (flow/route_common.tcl).
read_db $out/6_5_patch.unrouted.odb
set block [ord::get_db_block]
set blocked_file $out/6_5_patch.blocked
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
file delete -force $out/reports/6_5_patch_drc.rpt
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $out/reports/6_5_patch_drc.rpt -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {[regexp {Pin (\S+)/(\S+) does not have access point} "$log\n$message" -> name pin]} {
    if {[lsearch -exact $blocked $name] >= 0} {
      error "patch detailed route stopped again at $name/$pin after its nets were freed"
    }
    set channel [open $blocked_file a]
    puts $channel $name
    close $channel
    puts "patch detailed route stopped at $name/$pin; retry in a new session"
    exit 3
  }
  error "patch detailed route: $message"
}
set counts [regexp -all -inline -line {Number of violations = (\d+)} $log]
if {[llength $counts] == 0} {
  error "detailed route reported no violation count"
}
set drc_count [lindex $counts end]
if {$drc_count > 0} {
  write_db $out/6_5_patch.failed.odb
  error "the patch's detailed route left $drc_count violations"
}
# The database is written before extraction, which drops the router's patches.
write_db $out/6_5_patch.odb
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_5_patch.spef
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_5_patch.spef
}
read_constraints constraints/$level.func.sdc
set channel [open $out/reports/6_5_patch.txt]
set edit [string trim [read $channel]]
close $channel
report_stage_figures 6_5_patch [list "hold at SS" [format "%.1f ps" [sta::worst_slack -min -corner slow]] \
  "slew misses" [sta::max_slew_violation_count] "capacitance misses" [sta::max_capacitance_violation_count] \
  "router violations" $drc_count "registers retried" [llength $blocked] "edit session" "\n$edit"]
