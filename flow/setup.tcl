set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
suppress_message STA 1212
suppress_message STA 1111

# Timing views, slow for setup and fast for hold. A block's own views are written one corner a
# session, since with both loaded the fast view gets the slow clock to output.
set corners {slow SS fast FF}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER) [dict get $corners $::env(VIEW_CORNER)]]
}
define_corners {*}[dict keys $corners]
foreach {corner process} $corners {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
    }
  }
  # The SRAMs have a typical view only
  foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  # The top places against the partitions' placed views and builds its tree and routes against
  # their final ones, whose clock latency is the routed partition's.
  foreach partition $::env(PARTITIONS) {
    set view_dir $::env(BUILD)/$partition
    if {[info exists ::env(PARTITION_VIEW)] && $::env(PARTITION_VIEW) eq "final"} {
      set view_dir $view_dir/final
    }
    read_liberty -corner $corner $view_dir/$partition.$corner.lib
  }
}

# Cells kept out of the netlist
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Fail on any constraint that names nothing, since a silent miss leaves paths untimed.
proc read_constraints {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "reading $file: $message"
  }
  set misses [regexp -all -line {^\[WARNING STA-0(3[3-6][0-9])\].*not found} $log]
  if {$misses > 0} {
    error "$file names $misses objects that do not exist"
  }
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  if {[regexp -line {^Warning: There (is|are) \d+ } $log]} {
    error "check_setup found problems"
  }
}

# Slack at SS for setup and at FF for hold, written to the stage's report
proc report_stage_timing {stage} {
  set file $::env(OUT)/reports/$stage.timing.txt
  set channel [open $file w]
  puts $channel [format "setup at SS: WNS %.1f ps, TNS %.1f ps" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
  puts $channel [format "hold at FF: WNS %.1f ps, TNS %.1f ps" \
    [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
  close $channel
  puts [exec cat $file]
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -format full_clock_expanded > $::env(OUT)/reports/$stage.setup_paths.txt
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
    > $::env(OUT)/reports/$stage.hold_paths.txt
}
