set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
foreach partition $::env(PARTITIONS) {
  read_lef $::env(BUILD)/$partition/final/$partition.lef
}

source flow/setup.tcl

# Netlist and constraints
read_verilog $out/1_synth.v
link_design $level
read_constraints constraints/$level.func.sdc
check_constraints

# Scan flops
source flow/scan_swap.tcl

# Measured area
set block [ord::get_db_block]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "measured area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Taps cost about one site in every 25 um of row, plus the two end caps.
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_distance 25
set tap_width 0.108
set utilization $::env(CORE_UTILIZATION)
set margin 1.08
set margin_y $margin

# Rounded to the database unit, so that a snapped size does not lose a row to rounding
proc snap {value pitch} {
  return [format %.3f [expr {ceil($value / $pitch - 1e-6) * $pitch}]]
}

if {$level eq "nrm_top"} {
  source flow/top_outline.tcl
} else {
  set aspect $::env(CORE_ASPECT)
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_width [expr {sqrt($core_area / $aspect)}]
  set rows [expr {$core_width * $aspect / $row_height}]
  set tap_area [expr {$rows * ($core_width / $tap_distance + 2) * $tap_width * $row_height}]
  set core_area [expr {($cell_area + $macro_area + $tap_area) / $utilization}]
  set core_width [snap [expr {sqrt($core_area / $aspect)}] $site_width]
  # The fakeram pins lie on the M4 tracks only when a macro's y origin is a multiple of 0.048 um.
  # Rows need multiples of 0.27 um, so the core's bottom and height are whole groups of eight rows
  # (2.16 um, 45 tracks), and macros flush with either edge are on the track grid.
  set margin_y [expr {8 * $row_height}]
  set core_height [snap [expr {$core_width * $aspect}] [expr {8 * $row_height}]]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin_y}]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin_y [expr {$margin + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Macros by data flow, then taps around them
source flow/macros.tcl
source flow/check_macros.tcl
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

# Keep-outs. Cells stay 1 um clear of every macro, as the taps do, so that the
# macros' pin edges keep room for pin access.
set keepout [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - $keepout, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $keepout, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $keepout, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $keepout, [$core yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# Pins
source flow/pins.tcl

# Report the outline and the utilization it gives
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set placed_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set report [open $out/floorplan.txt w]
puts $report [format "core %.2f x %.2f um, die %.2f x %.2f um" \
  [expr {[$core dx] / 1e3}] [expr {[$core dy] / 1e3}] \
  [expr {[[$block getDieArea] dx] / 1e3}] [expr {[[$block getDieArea] dy] / 1e3}]]
puts $report [format "cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * $placed_area / $core_area}]]
close $report
puts [exec cat $out/floorplan.txt]

write_db $out/2_floorplan.odb
