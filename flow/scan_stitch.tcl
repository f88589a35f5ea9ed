# Scan chains by placement, one clock domain and at most 1,000 flops each

set block [ord::get_db_block]
set chain_limit 1000

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc master_matches {iterm pattern} {
  return [string match $pattern [[[$iterm getInst] getMaster] getName]]
}

# The port that clocks a register, followed back through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    if {[master_matches $driver ICG*]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  return ""
}

# The net that a chain's first SI joins, or NULL when the scan_in bit is in use. The port may
# already have its input buffer.
proc chain_input {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set loads [loads_of $net]
  if {[llength $loads] == 0} {
    return $net
  }
  set buffer [lindex $loads 0]
  if {[llength $loads] != 1 || ![master_matches $buffer BUF*]} {
    return NULL
  }
  set output [[$buffer getInst] findITerm Y]
  set buffered [$output getNet]
  if {$buffered eq "NULL"} {
    set buffered [odb::dbNet_create [ord::get_db_block] "[$bterm getName]_buffered"]
    $output connect $buffered
  }
  if {[llength [loads_of $buffered]] > 0} {
    return NULL
  }
  return $buffered
}

# The pin that a chain's last QN drives, or NULL when the scan_out bit is in use. The RTL ties the
# port off, perhaps behind a buffer, which then becomes the port's strong driver.
proc chain_output {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return $bterm
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || [master_matches $driver TIE*]} {
    return $bterm
  }
  if {![master_matches $driver BUF*]} {
    return NULL
  }
  set buffer [$driver getInst]
  set source [driver_of [[$buffer findITerm A] getNet]]
  if {$source eq "NULL" || ![master_matches $source TIE*]} {
    return NULL
  }
  $buffer swapMaster [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
  return [$buffer findITerm A]
}

proc is_first_stage {inst} {
  return [regexp {(^|\.)meta(\[[0-9]+\])?\$} [$inst getName]]
}

# Flops by clock domain, largest first
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "scan: no clock port found for [$inst getName]"
  }
  dict lappend domains $port $inst
}
set by_size {}
foreach entry [lsort -integer -decreasing -index 1 [lmap port [dict keys $domains] {
    list $port [llength [dict get $domains $port]]}]] {
  lappend by_size [lindex $entry 0]
}

# Free chains, where both scan ports are unused
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$output ne "NULL" && [chain_input $bterm] ne "NULL" && [chain_output $output] ne "NULL"} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]

# Chains for each domain: enough for the limit, the rest shared out by size
set needed 0
set total 0
foreach port $by_size {
  set count [llength [dict get $domains $port]]
  dict set share $port [expr {int(ceil($count / double($chain_limit)))}]
  incr needed [dict get $share $port]
  incr total $count
}
if {$needed > [llength $chains]} {
  error "scan: $total flops need $needed chains, but only [llength $chains] scan ports are free"
}
set spare [expr {[llength $chains] - $needed}]
set assigned 0
foreach port $by_size {
  dict incr share $port [expr {int($spare * [llength [dict get $domains $port]] / double($total))}]
  incr assigned [dict get $share $port]
}
dict incr share [lindex $by_size 0] [expr {[llength $chains] - $assigned}]

# Each chain takes one vertical strip of its domain. It leaves its pin edge up the strip's west
# half and comes back down the east half, so that it ends near its scan_out pin. The largest
# domain takes the lowest-numbered ports, so the ring clock's chain is the highest-numbered one,
# as the constraints expect.
set report [open $out/reports/scan_chains.txt w]
set next_chain 0
foreach port $by_size {
  set count [dict get $share $port]
  set flops [lsort -integer -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [dict get $domains $port]]
  set size [expr {int(ceil([llength $flops] / double($count)))}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set members [lrange $flops [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    set index [lindex $chains $next_chain]
    incr next_chain
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    set from_top [expr {[lindex [$input getFirstPinLocation] 2] > [[$block getDieArea] yCenter]}]

    set half [expr {[llength $members] / 2}]
    set outward {}
    set inward {}
    foreach inst [lrange $members 0 [expr {$half - 1}]] {
      lappend outward [list [lindex [$inst getLocation] 1] $inst]
    }
    foreach inst [lrange $members $half end] {
      lappend inward [list [lindex [$inst getLocation] 1] $inst]
    }
    set outward [lsort -integer -index 0 {*}[expr {$from_top ? "-decreasing" : ""}] $outward]
    set inward [lsort -integer -index 0 {*}[expr {$from_top ? "" : "-decreasing"}] $inward]
    set order [lmap entry [concat $outward $inward] {lindex $entry 1}]

    # A chain must not end on a synchronizer's first stage, so the last other flop closes it.
    set last [lindex $order end]
    for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
      if {![is_first_stage [lindex $order $position]]} {
        set last [lindex $order $position]
        set order [lreplace $order $position $position]
        lappend order $last
        break
      }
    }

    set previous [chain_input $input]
    set tail [chain_output $output]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
    }
    $tail disconnect
    $tail connect $previous
    puts $report "chain $index: $port, [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}
close $report
puts [exec cat $out/reports/scan_chains.txt]
