# Static IR drop at the top, with each partition's current drawn along its supply straps
#   run by scripts/ir_top.py in two sessions: IR_STEP=model, then IR_STEP=solve
#
# A partition's supply pins are M5 straps that run its whole height, and its cells draw current all
# along them. So each strap is cut into pieces of about IR_PIECE um, each piece becomes a load of
# its own with its share of the partition's power, and the partition's own pins leave the net.
source $::env(IR_SETUP)
if {$::env(IR_STEP) eq "solve"} {
  read_db $ir_out/model.odb
} else {
  read_db $::env(IR_ODB)
}
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Resistances of the kit
# The technology LEF gives M8 and M9 no sheet resistance, so they take that of M7.
set m7_ohms [[$tech findLayer M7] getResistance]
foreach name {M8 M9} {
  set layer [$tech findLayer $name]
  if {[$layer getResistance] == 0} {
    $layer setResistance $m7_ohms
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getRoutingLevel] <= 9 && [$layer getName] ne "V0"} {
    puts [format "resistance %s %.4f" [$layer getName] [$layer getResistance]]
  }
}

if {$::env(IR_STEP) eq "model"} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[dict exists $ir_block_mw [[$inst getMaster] getName]]} {
      lappend partitions $inst
    }
  }

  # Strap loads
  set load_lib [odb::dbLib_create $db ir_loads $tech]
  set load_masters [dict create]
  proc load_master {lib net_name layer width length} {
    global load_masters
    set key "$net_name/[$layer getName]/$width/$length"
    if {[dict exists $load_masters $key]} {
      return [dict get $load_masters $key]
    }
    set master [odb::dbMaster_create $lib "ir_load_[dict size $load_masters]"]
    $master setWidth $width
    $master setHeight $length
    $master setType CORE
    set sig [expr {$net_name eq "VSS" ? "GROUND" : "POWER"}]
    set mterm [odb::dbMTerm_create $master $net_name INOUT $sig]
    set mpin [odb::dbMPin_create $mterm]
    odb::dbBox_create $mpin $layer 0 0 $width $length
    $master setFrozen
    dict set load_masters $key $master
    return $master
  }

  set piece [expr {round($ir_piece * $dbu)}]
  set load_count 0
  set loads_channel [open $ir_out/loads.tsv w]
  foreach inst $partitions {
    set watts [expr {[dict get $ir_block_mw [[$inst getMaster] getName]] * 1e-3}]
    lassign [$inst getOrigin] origin_x origin_y
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      error "[$inst getName] is placed $orient"
    }
    set flip_x [expr {$orient in {MY R180} ? -1 : 1}]
    set flip_y [expr {$orient in {MX R180} ? -1 : 1}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set straps {}
      set total 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set xs [lsort -integer [list [expr {$origin_x + $flip_x * [$box xMin]}] [expr {$origin_x + $flip_x * [$box xMax]}]]]
          set ys [lsort -integer [list [expr {$origin_y + $flip_y * [$box yMin]}] [expr {$origin_y + $flip_y * [$box yMax]}]]]
          lappend straps [list [$box getTechLayer] {*}[lindex $xs 0] [lindex $ys 0] [lindex $xs 1] [lindex $ys 1]]
          incr total [expr {max([lindex $xs 1] - [lindex $xs 0], [lindex $ys 1] - [lindex $ys 0])}]
        }
      }
      if {$total == 0} {
        error "[$inst getName] [[$iterm getMTerm] getName] has no pin shapes"
      }
      $iterm disconnect

      foreach strap $straps {
        lassign $strap layer x0 y0 x1 y1
        set upright [expr {$y1 - $y0 >= $x1 - $x0}]
        set length [expr {$upright ? $y1 - $y0 : $x1 - $x0}]
        set width [expr {$upright ? $x1 - $x0 : $y1 - $y0}]
        set count [expr {max(1, round(double($length) / $piece))}]
        set step [expr {int(ceil(double($length) / $count))}]
        set master [load_master $load_lib [$net getName] $layer [expr {$upright ? $width : $step}] [expr {$upright ? $step : $width}]]
        for {set index 0} {$index < $count} {incr index} {
          set start [expr {$count == 1 ? 0 : round(double($index) * ($length - $step) / ($count - 1))}]
          set load [odb::dbInst_create $block $master "ir_load_[incr load_count]"]
          if {$upright} {
            $load setLocation $x0 [expr {$y0 + $start}]
          } else {
            $load setLocation [expr {$x0 + $start}] $y0
          }
          $load setPlacementStatus FIRM
          [$load findITerm [$net getName]] connect $net
          puts $loads_channel "ir_load_$load_count\t[expr {$watts * $step / $total}]"
        }
      }
    }
  }
  close $loads_channel
  puts "partitions: [llength $partitions], strap loads: $load_count"
  if {[llength $partitions] == 0} {
    error "no partition instance found"
  }

  # Bumps
  # Each source point feeds its M9 strap over a square of the strap's width, and the net's own pins
  # leave it.
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
      set bterm [odb::dbBTerm_create $net ${net_name}_bumps]
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach point [dict get $ir_sources $net_name] {
      lassign $point layer_name x y
      if {$layer_name ne "M9"} {
        error "$net_name source at $x $y is on $layer_name, not M9"
      }
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      set found 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
          set half [expr {($x1 - $x0) / 2}]
          odb::dbBox_create $bpin [$tech findLayer M9] $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]
          set found 1
          break
        }
      }
      if {!$found} {
        error "$net_name source at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] is on no M9 strap"
      }
    }
    $bpin setPlacementStatus FIRM
    puts "$net_name sources: [llength [dict get $ir_sources $net_name]] on [llength $straps] M9 straps"
  }

  write_db $ir_out/model.odb
  puts "IR MODEL DONE"
  exit
}

set_pdnsim_net_voltage -net VDD -voltage $ir_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Cell power from the workload, and the strap loads' shares
set cell_watts [dict create]
set channel [open $ir_out/loads.tsv r]
while {[gets $channel line] >= 0} {
  dict set cell_watts {*}[split $line \t]
}
close $channel
set channel [open $ir_power_file r]
gets $channel header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  error "unexpected header in $ir_power_file: $header"
}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  dict set cell_watts [lindex $fields 0] [lindex $fields end]
}
close $channel

set scene [sta::cmd_scene]
set cells_set 0
set cells_missing 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $ir_block_mw [$master getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $cell_watts $name]} {
    psm::set_inst_power $inst $scene [dict get $cell_watts $name]
    incr cells_set
  } elseif {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells_missing
  }
}
puts "cells with power: $cells_set, logic cells without: $cells_missing"
if {$cells_missing > 0} {
  error "$cells_missing logic cells have no power in $ir_power_file"
}

foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $ir_out/$net_name.voltage.csv
}
puts "IR ANALYSIS DONE"
