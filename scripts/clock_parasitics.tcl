# Netlist and SPEF at SS of one level's database, for flat clock timing: extracted from a routed
# database, estimated from the placement of one that is not routed
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set folder $::env(CLOCK_DIR)
file mkdir $folder

read_db $::env(CLOCK_DB)
set corner slow
define_corners $corner
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach partition $::env(PARTITIONS) {
  read_liberty $::env(BUILD)/$partition/$partition.slow.lib
}
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl

# Clock nets are estimated on the layer that the level's tree is built for
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Clock nets are estimated only once the clocks are propagated
set_propagated_clock [all_clocks]

# Physical-only cells have no timing view
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $folder/$level.v
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $folder/$level.spef
  puts "$level: parasitics extracted from the routed database"
} else {
  estimate_parasitics -placement -spef_file $folder/$level.spef
  puts "$level: parasitics estimated from the placement"
}
set channel [open $folder/$level.parasitics w]
puts $channel [expr {$routed ? "extracted" : "estimated"}]
close $channel
