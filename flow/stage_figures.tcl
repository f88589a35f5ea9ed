# Layout figures of a stage after its timing, in the same report. Area and utilization count as
# sign-off does: cell area without fill and taps, utilization with taps and macros over the core.
proc report_stage_figures {stage {figures {}}} {
  report_stage_timing $stage
  set block [ord::get_db_block]

  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set hold_area 0.0
  set counts {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    switch [$master getType] {
      BLOCK {
        set macro_area [expr {$macro_area + $area}]
      }
      CORE_SPACER {}
      CORE_WELLTAP {
        set tap_area [expr {$tap_area + $area}]
      }
      default {
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]]} {
          set hold_area [expr {$hold_area + $area}]
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
          dict incr counts $vt
        }
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set cells [tcl::mathop::+ {*}[dict values $counts]]

  set channel [open $::env(OUT)/reports/$stage.timing.txt a]
  foreach {name value} $figures {
    puts $channel "$name: $value"
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    puts $channel [format "clock latency at SS: mean %.1f ps" [mean_clock_arrival clk slow]]
  }
  puts $channel [format "cell area %.1f um2, utilization %.1f%%" $cell_area \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  puts $channel [format "hold buffers %.2f%% of cell area" [expr {100.0 * $hold_area / $cell_area}]]
  puts $channel [format "cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
    [expr {100.0 * [dict get $counts SL] / $cells}]]
  close $channel
  puts [exec cat $::env(OUT)/reports/$stage.timing.txt]
}
