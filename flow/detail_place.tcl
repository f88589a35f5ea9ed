source flow/setup.tcl
read_db $out/4_global_place.odb
read_constraints constraints/$level.func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Legal placement
detailed_placement
optimize_mirroring

# Scan chains, then repair of the new loads
source flow/scan_stitch.tcl
estimate_parasitics -placement
repair_design

# Setup repair, mostly by Vt swaps, then legal placement again
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 5
detailed_placement
check_placement -verbose

# Every endpoint must be constrained once the chains are in
check_constraints
estimate_parasitics -placement
report_stage_timing 5_detail_place

# Vt mix, which must keep SLVT to at most 35% of the cells
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set channel [open $out/reports/5_detail_place.timing.txt a]
puts $channel [format "cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
  [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
  [expr {100.0 * [dict get $counts SL] / $cells}]]
close $channel
if {[dict get $counts SL] > 0.35 * $cells} {
  error "SLVT cells exceed 35% of all cells"
}

write_db $out/5_detail_place.odb
