# Tap spread, insertion delay and skew of clk at SS, timed flat across the partitions
set tap_spread_limit 20.0
set insertion_limit 595.0
set skew_limit 100.0

set platform $::env(PLATFORM_DIR)
set folder $::env(CLOCK_DIR)
set top_folder $::env(TOP_DIR)
set partitions $::env(PARTITIONS)
set passed 0
set failed 0

proc result {ok text} {
  if {$ok} {
    puts "PASS  $text"
    incr ::passed
  } else {
    puts "FAIL  $text"
    incr ::failed
  }
}

# The two clock-tree path arcs of a partition's clock pin in its Liberty view, in ps
proc view_latency {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {pin\("clk"\)\s*\{(.*?)\n    \}} $text -> body]} {
    error "$file has no clk pin"
  }
  set found {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $body -> value]} {
      error "$file gives no ${kind}_clock_tree_path for clk"
    }
    lappend found $value
  }
  return $found
}

# Arrival of the rising edge at SS, midway between early and late, as sign-off takes it
proc arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk slow]} {
    error "[get_full_name $pin] has no arrival of clk at SS"
  }
  return [sta::time_sta_ui [dict get $times clk slow]]
}

if {[catch {
  # Libraries at SS, and a Liberty view for each partition that has no netlist yet
  define_corners slow
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
  }
  foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  set views {}
  foreach partition $partitions {
    if {[file exists $folder/$partition.v]} {
      read_verilog $folder/$partition.v
    } else {
      set view $::env(BUILD)/$partition/$partition.slow.lib
      read_liberty $view
      dict set views $partition [view_latency $view]
    }
  }
  read_verilog $top_folder/nrm_top.v
  link_design nrm_top

  # Parasitics: the top's, then each partition instance's own
  read_spef $top_folder/nrm_top.spef
  set instances {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in $partitions} {
      dict set instances [get_full_name $cell] $master
      if {![dict exists $views $master]} {
        read_spef -path [get_full_name $cell] $folder/$master.spef
      }
    }
  }
  if {[dict size $instances] != 5} {
    error "expected five partition instances, found [dict keys $instances]"
  }
  foreach level [list nrm_top {*}$partitions] {
    set file [expr {$level eq "nrm_top" ? "$top_folder/$level.parasitics" : "$folder/$level.parasitics"}]
    if {[file exists $file]} {
      set channel [open $file]
      puts "parasitics of $level: [string trim [read $channel]]"
      close $channel
    }
  }

  set ::clock_tree_built 1
  read_sdc constraints/nrm_top.func.sdc
  set_propagated_clock [all_clocks]
  sta::worst_slack -max

  set taps {}
  # Taps at the partitions' clock pins. A netlist's pin is hierarchical and has no timing node,
  # so its tap is read at the first cell inside that the pin drives.
  dict for {instance master} $instances {
    if {[dict exists $views $master]} {
      dict set taps $instance [arrival [get_pins $instance/clk]]
      continue
    }
    set times {}
    foreach pin [get_pins -quiet -of_objects [get_nets $instance/clk]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend times [arrival $pin]
      }
    }
    if {$times eq ""} {
      error "nothing inside $instance is driven by its clk pin"
    }
    dict set taps $instance [tcl::mathfunc::min {*}$times]
  }
  puts "tap arrivals at SS:"
  dict for {instance time} $taps {
    puts [format "  %-10s %7.1f ps" $instance $time]
  }

  # Registers: every sink of clk in the netlists, clock gates aside, and for a partition seen only
  # through its view, its earliest and latest internal path added to the tap
  set sinks [::clock_arrival::latencies [dict keys $views]]
  if {![dict exists $sinks clk]} {
    error "no register is clocked by clk"
  }
  set arrivals {}
  dict for {pin corners} [dict get $sinks clk] {
    dict set arrivals [get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
  }
  dict for {instance master} $instances {
    if {[dict exists $views $master]} {
      lassign [dict get $views $master] early late
      set tap [dict get $taps $instance]
      dict set arrivals "$instance (view, earliest)" [expr {$tap + $early}]
      dict set arrivals "$instance (view, latest)" [expr {$tap + $late}]
    }
  }
  set ranked [lsort -real -stride 2 -index 1 $arrivals]
  lassign [lrange $ranked 0 1] first_pin first_time
  lassign [lrange $ranked end-1 end] last_pin last_time
  puts [format "registers: %d, earliest %.1f ps at %s, latest %.1f ps at %s" \
    [expr {[dict size $arrivals]}] $first_time $first_pin $last_time $last_pin]
  if {[dict size $views]} {
    puts "partitions timed by their Liberty views: [dict keys $views]"
  }
  # Range of each instance's registers, the top's own under nrm_top
  set ranges {}
  foreach {pin time} $arrivals {
    set owner nrm_top
    foreach instance [dict keys $instances] {
      if {[string match "$instance/*" $pin] || [string match "$instance (*" $pin]} {
        set owner $instance
      }
    }
    dict lappend ranges $owner $time
  }
  dict for {owner times} $ranges {
    set sorted [lsort -real $times]
    set count [llength $sorted]
    puts [format "  %-10s %6d registers from %.1f to %.1f ps, 1%% at %.1f, 99%% at %.1f" $owner $count \
      [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {$count / 100}]] \
      [lindex $sorted [expr {$count - 1 - $count / 100}]]]
  }

  set tap_values [dict values $taps]
  set spread [expr {[tcl::mathfunc::max {*}$tap_values] - [tcl::mathfunc::min {*}$tap_values]}]
  result [expr {$spread <= $tap_spread_limit}] [format "tap spread at SS: %.1f ps (limit %.0f)" $spread $tap_spread_limit]
  result [expr {$last_time <= $insertion_limit}] [format "insertion delay at SS: %.1f ps (limit %.0f)" $last_time $insertion_limit]
  set skew [expr {$last_time - $first_time}]
  result [expr {$skew <= $skew_limit}] [format "skew across registers at SS: %.1f ps (limit %.0f)" $skew $skew_limit]
} message]} {
  puts "FAIL  clock report could not run: $message"
  incr failed
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
