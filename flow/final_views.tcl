set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
suppress_message STA 1212
suppress_message STA 1111

# One corner a session. With several loaded, every view gets the slow clock to output, which
# hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}
foreach partition $::env(PARTITIONS) {
  read_liberty -corner $corner $::env(BUILD)/$partition/final/$partition.$corner.lib
}
read_db $out/6_final.odb
source flow/abstract_lef.tcl

# The functional constraints without the port driver, since write_timing_model would count the
# driving cell into every arc and the top drives these pins itself.
file mkdir $out/final
set channel [open constraints/$level.func.sdc]
set constraints [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set sdc $out/final/$level.$corner.sdc
set channel [open $sdc w]
puts $channel "# Written by flow/final_views.tcl from constraints/$level.func.sdc without set_driving_cell"
puts -nonewline $channel $constraints
close $channel
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Parasitics
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final/$level.$corner.spef
read_spef $out/final/$level.$corner.spef

# Timing view
write_timing_model -library_name ${level}_$corner $out/final/$level.$corner.lib

# Abstract and netlist, without fill and taps
if {$corner eq "slow"} {
  write_partition_lef $out/final/$level.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $out/final/$level.v
}
