source flow/setup.tcl
source flow/stage_figures.tcl
read_db $out/5_detail_place.odb
read_constraints constraints/$level.func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers, so their clock pins are taken off the net now and joined to the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set macro_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  }
}

# Clock tree. The platform's clock wire is 51 ohm/um, where the tree runs on M5 at 19.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx12f_ASAP7_75t_R -repair_clock_nets

# Nets below a clock net that drive register clock pins, through buffers and inverters but not
# through clock gates
proc register_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set drives_registers 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^S?DFF|^SDFH} [$master getName]]} {
        set drives_registers 1
      }
    }
    if {$drives_registers} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc arrival_at_slow {pin_name} {
  sta::worst_slack -max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk slow]]
}

# Each SRAM gets a strong buffer of its own beside its clock pin, fed from the net that feeds the
# nearest leaf buffer, so that it sees as many stages as the registers around it.
set sram_buffers {}
dict for {name net_name} $macro_clocks {
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  set box [$pin getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set outline [$macro getBBox]
  set outward [expr {2 * $x < [$outline xMin] + [$outline xMax] ? -1.5 : 1.5}]
  set nearest NULL
  set best 1e12
  foreach leaf [register_leaves [$block findNet $net_name]] {
    set driver [driver_of $leaf]
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $driver
    }
  }
  if {$nearest eq "NULL" || ![string match BUF* [[$nearest getMaster] getName]]} {
    $pin connect [$block findNet $net_name]
    continue
  }
  $pin connect [[$nearest findITerm A] getNet]
  set buffer [insert_buffer -load_pins [get_pins $name/clk] -buffer_cell BUFx12f_ASAP7_75t_R \
    -location [list [expr {$x / 1e3 + $outward}] [expr {$y / 1e3}]] \
    -buffer_name clkbuf_sram -net_name clknet_sram]
  dict set sram_buffers $name [[$pin getNet] getName]
}
detailed_placement

# A buffer that drives the SRAM's 25 fF alone can still be late, so it then moves one level up
# the tree where that lands nearer the registers' mean.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
set channel [open $out/reports/6_1_cts.sram_clock.txt w]
puts $channel [format "register mean at SS before padding: %.1f ps" $mean]
dict for {name net_name} $sram_buffers {
  set input [[driver_of [$block findNet $net_name]] findITerm A]
  set parent [$input getNet]
  set arrival [arrival_at_slow $name/clk]
  set upper [driver_of $parent]
  if {$arrival > $mean + 10 && $upper ne "NULL" && [string match BUF* [[$upper getMaster] getName]]} {
    $input disconnect
    $input connect [[$upper findITerm A] getNet]
    estimate_parasitics -placement
    set moved [arrival_at_slow $name/clk]
    if {abs($moved - $mean) < abs($arrival - $mean)} {
      set arrival $moved
    } else {
      $input disconnect
      $input connect $parent
      estimate_parasitics -placement
    }
  }
  puts $channel [format "%s/clk at SS: %.1f ps" $name $arrival]
}
close $channel

# Common insertion delay. Lane and search trees are padded at the root to one target, so that a
# boundary path sees the same clock at both ends whichever partition is faster.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target $::env(CLOCK_LATENCY)
set latency [mean_clock_arrival clk slow]
puts [format "clock latency at SS before padding: %.1f ps, target %.1f ps" $latency $target]
set clock_pin [$block findBTerm clk]
lassign [$clock_pin getFirstPinLocation] found pin_x pin_y
set core [$block getCoreArea]
set pad_x [expr {max([$core xMin], min([$core xMax], $pin_x)) / 1e3}]
set pad_y [expr {max([$core yMin], min([$core yMax], $pin_y)) / 1e3}]
set pads 0
set step 30.0
while {$target - $latency > $step / 2 && $pads < 24} {
  insert_buffer -net [get_nets clk] -buffer_cell BUFx4_ASAP7_75t_R -location [list $pad_x $pad_y] \
    -buffer_name clkpad -net_name clknet_pad
  incr pads
  estimate_parasitics -placement
  set previous $latency
  set latency [mean_clock_arrival clk slow]
  set step [expr {$latency - $previous}]
  puts [format "clock latency at SS with %d root buffers: %.1f ps" $pads $latency]
}
detailed_placement

# Port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -scenes slow > $out/reports/6_1_cts.skew.txt
report_clock_skew -hold -scenes fast >> $out/reports/6_1_cts.skew.txt
report_cts -out_file $out/reports/6_1_cts.tree.txt

# Setup and hold at both corners. The hold margin covers the gap to extracted parasitics. Scan
# inputs sit one clock-to-output behind their neighbour, so about half of them need a hold buffer
# and the cap on the buffer count is raised. The area share is in the report.
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 5
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 40
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_figures 6_1_cts [list "root padding" "$pads x BUFx4"]
write_db $out/6_1_cts.odb
