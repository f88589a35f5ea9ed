source flow/setup.tcl
source flow/stage_figures.tcl

# Port stage of the top, after the slew stage: clock arrival at the port registers and the last
# data slews, on the slew stage's layout and extraction.
#
# Clock. Sign-off holds every register on a port path within 5% of the period (46.875 ps) of the
# mean clock arrival, at every corner. The tree stage padded each subtree to the mean at SS on
# placement estimates (flow/top_clock.tcl), and a padding buffer (htree_pad_*) stands in front of
# the clock gate copies of the receive rows, whose registers at the ends of the scan chains are
# port registers through scan_in and scan_out. Routed, their leaves arrive later than the
# estimate, most of all at FF, where the cells' share of the delay is smallest. The arrivals at
# each corner come from flow/port_arrivals.tcl on the slew stage's extraction (PORT_BEFORE, one
# file a corner). For every port register more than PORT_SKEW_TARGET ps from the mean at some
# corner, padding buffers on its clock path are taken out, the nearest to the register first,
# until it is within the target at every corner, counting each pad's own delay at each corner.
# Every other port register behind a removed pad moves with it and must stay within the target.
# A pad is taken out by joining its output net's loads to its input net.
#
# Data. A net with a standard cell's pin over PORT_DATA_SLEW ps at SS or FF gets a buffer, fed
# from the net, at the most central of the loads farther from the driver than the median load,
# which take it as their driver. The buffer's size is PORT_DATA_BUFFER.
#
# The changed cells are legalized with every other cell held, the changed nets get new guides and
# are routed, the route ends with the open-net check and the drawn gaps to the H-tree measured, as
# in the slew stage, and the database is written before the extraction.
read_db $out/6_10_slew.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
source flow/patch_common.tcl
source flow/fix_common.tcl
source flow/net_check.tcl
source flow/htree_spacing.tcl
source flow/route_common.tcl
source flow/slew_route.tcl
set report [open $out/reports/6_11_port.txt w]

foreach corner {slow fast} {
  read_spef -corner $corner $out/6_10_slew.spef
}
read_constraints constraints/$level.func.sdc
note "before the stage: [patch_figures]"

# Arrival files: {register {corner offset}}, {register {driver...}}, {driver {corner arrival}}
set target $::env(PORT_SKEW_TARGET)
set offsets {}
set paths {}
set driver_arrival {}
foreach corner {slow typical fast} {
  set file [string map [list %C $corner] $::env(PORT_BEFORE)]
  set channel [open $file]
  set means 0
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[regexp {^mean clk (\S+) (\d+)$} $line -> mean count]} {
      incr means
    } elseif {[regexp {^register (\S+) (\S+) (\S+) } $line -> name time offset]} {
      dict set offsets $name $corner $offset
    } elseif {[regexp {^path (\S+) ?(.*)$} $line -> name drivers]} {
      set names {}
      foreach entry $drivers {
        if {![regexp {^(.+):([-0-9.]+)$} $entry -> driver time]} {
          error "$file: unreadable path entry $entry"
        }
        lappend names $driver
        dict set driver_arrival $driver $corner $time
      }
      dict set paths $name $names
    } else {
      error "$file: unreadable line: $line"
    }
  }
  close $channel
  if {$means != 1} {
    error "$file: $means mean lines"
  }
}
dict for {name corners} $offsets {
  if {[dict size $corners] != 3 || ![dict exists $paths $name]} {
    error "$name: not in every corner's arrival file"
  }
}

# A pad's delay at a corner: its output arrival less its driver's
proc pad_delay {path index corner} {
  set pad [lindex $path $index]
  set up [lindex $path [expr {$index + 1}]]
  expr {[dict get $::driver_arrival $pad $corner] - [dict get $::driver_arrival $up $corner]}
}
proc shift {name removed corner} {
  set path [dict get $::paths $name]
  set total 0.0
  for {set index 0} {$index < [llength $path] - 1} {incr index} {
    if {[dict exists $removed [lindex $path $index]]} {
      set total [expr {$total + [pad_delay $path $index $corner]}]
    }
  }
  return $total
}
proc worst_offset {name removed} {
  set worst 0.0
  foreach corner {slow typical fast} {
    set offset [expr {[dict get $::offsets $name $corner] - [shift $name $removed $corner]}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}
proc offsets_text {name removed} {
  join [lmap corner {slow typical fast} {
    format %.1f [expr {[dict get $::offsets $name $corner] - [shift $name $removed $corner]}]
  }] /
}

set outside {}
dict for {name corners} $offsets {
  if {abs([worst_offset $name {}]) > $target} {
    lappend outside $name
  }
}
set outside [lsort -command [list apply {{a b} {
  expr {abs([worst_offset $a {}]) > abs([worst_offset $b {}]) ? -1 : 1}
}}] $outside]
note "port registers: [dict size $offsets]; over $target ps from the mean at some corner (SS/TT/FF):\
  [llength $outside] ([join [lmap name $outside {format "%s %s" $name [offsets_text $name {}]}] {, }])"

set removed {}
set left {}
foreach name $outside {
  if {[worst_offset $name $removed] < -$target} {
    lappend left "$name early"
    continue
  }
  set path [dict get $paths $name]
  for {set index 0} {$index < [llength $path] - 1 && [worst_offset $name $removed] > $target} {incr index} {
    set pad [lindex $path $index]
    if {[string match htree_pad_* $pad] && ![dict exists $removed $pad]} {
      dict set removed $pad 1
    }
  }
  if {abs([worst_offset $name $removed]) > $target} {
    lappend left "$name [offsets_text $name $removed]"
  }
}
# Every port register behind a removed pad moves with it
set moved 0
dict for {name corners} $offsets {
  if {[shift $name $removed slow] != 0.0 || [shift $name $removed fast] != 0.0} {
    incr moved
    if {abs([worst_offset $name $removed]) > $target} {
      lappend left "$name [offsets_text $name $removed] (moved)"
    }
  }
}
if {[llength $left] > 0} {
  error "port registers the padding cannot bring within $target ps: [join $left {, }]"
}
note "pads taken out: [dict size $removed] ([lsort [dict keys $removed]]); port registers moved: $moved"

set before [pins_by_net]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set locked [lock_placed_cells]
set joined {}
foreach name [dict keys $removed] {
  set pad [$block findInst $name]
  if {$pad eq "NULL"} {
    error "pad $name not in the database"
  }
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "pad $name is not connected"
  }
  $pad setDoNotTouch 0
  $output setDoNotTouch 0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $pad} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  if {[llength [$output getBTerms]] > 0} {
    error "pad $name drives a port"
  }
  # The destroyed pad's handle would name the next new cell
  set locked [lsearch -all -inline -not -exact $locked $pad]
  odb::dbInst_destroy $pad
  if {[$output getWire] ne "NULL"} {
    odb::dbWire_destroy [$output getWire]
  }
  odb::dbNet_destroy $output
  lappend joined [$input getName]
}

# Data nets
set added 0
set data_split {}
set data_left {}
set slow_data [slow_nets $out/reports/6_11_port.limit.txt $::env(PORT_DATA_SLEW)]
note "data nets with a standard cell's pin over $::env(PORT_DATA_SLEW) ps: [dict size $slow_data]\
  ([lsort [dict keys $slow_data]])"
proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  list $x $y
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
dict for {name slew} $slow_data {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "data net $name over $::env(PORT_DATA_SLEW) ps is driven from a port"
  }
  set origin [location $driver]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  set loads [lsort -integer -command [list apply {{origin a b} {
    expr {[distance [location $a] $origin] - [distance [location $b] $origin]}
  }} $origin] $loads]
  # A buffer at the far end of a net with few loads would only move the slow slew to its input
  if {[llength $loads] < 4} {
    lappend data_left $name
    continue
  }
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set best ""
  set best_sum 0
  foreach a $far {
    set sum 0
    foreach b $far {
      incr sum [distance [location $a] [location $b]]
    }
    if {$best eq "" || $sum < $best_sum} {
      set best $a
      set best_sum $sum
    }
  }
  lassign [location $best] x y
  set master [[ord::get_db] findMaster $::env(PORT_DATA_BUFFER)]
  if {$master eq "NULL"} {
    error "no cell $::env(PORT_DATA_BUFFER)"
  }
  incr added
  set buffer_name portbuf_$added
  set buffer [odb::dbInst_create $block $master $buffer_name]
  set new_net [odb::dbNet_create $block ${buffer_name}_net]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  foreach iterm [$buffer getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "POWER"} {
      $iterm connect [$block findNet VDD]
    } elseif {[$mterm getSigType] eq "GROUND"} {
      $iterm connect [$block findNet VSS]
    }
  }
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend data_split "$name ([llength $far] of [llength $loads] loads, [format %.1f $slew] ps)"
}
note "data nets split: [llength $data_split] ([join $data_split {, }]); left, with under 4 loads:\
  [llength $data_left] ([lsort $data_left])"

legalize_changed $locked $cells_before
set touched [changed_nets $before]
note "nets changed: [llength $touched]"
if {[llength $touched] > 0} {
  route_changed "port stage" $touched $out/6_11_port.failed.odb
}
write_db $out/6_11_port.routed.odb

define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_11_port.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_11_port.spef
}
read_constraints constraints/$level.func.sdc
set over [slow_nets $out/reports/6_11_port.limit.txt 320]
note "after the route: [patch_figures]; data nets over 320 ps: [dict size $over] ([lsort [dict keys $over]])"
close $report
