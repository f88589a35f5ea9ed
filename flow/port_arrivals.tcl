# Clock arrival at the top's port registers, one corner a session (PORT_CORNER: slow, typical or
# fast), on a routed database and its extraction (PORT_ODB, PORT_SPEF), written to PORT_ARRIVALS.
#
# Sign-off holds every register on a port path within 5% of the period of the mean clock arrival
# at the registers, at every corner. The arrivals and the mean are those of the constraints' own
# helper (::clock_arrival, which the constraints source): a register's latency midway between its
# early and late arrival, and the mean over every register of the clock. A port register is one
# whose data input a clk port reaches, or whose output reaches one, through logic only. The ports
# of PORT_SKIP (names, or prefixes ending in *) are left out: the clock ports, the ring ports and
# the scan ports of the ring-clock chains (timed against ring_clk), and the scan enable and resets,
# whose paths are bounded by delays that ignore clock latency.
#
# Lines written:
#   mean CLOCK PS REGISTERS
#   register NAME ARRIVAL_PS OFFSET_PS PORT...
#   path NAME DRIVER:ARRIVAL_PS ...   each driver on the register's clock path, from the register up
#                                     to the clock port, with the arrival at its output
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set corner $::env(PORT_CORNER)
set_thread_count $::env(THREADS)
suppress_message STA 1212
suppress_message STA 1111
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  error "PORT_CORNER $corner: slow, typical or fast"
}
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach partition $::env(PARTITIONS) {
  read_liberty $::env(BUILD)/$partition/final/$partition.$corner.lib
}
read_db $::env(PORT_ODB)
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {read_sdc constraints/$level.func.sdc} message]
set log [utl::teeStringEnd]
if {$failed || [regexp -line {^\[WARNING STA-0(3[3-6][0-9])\].*not found} $log]} {
  error "reading constraints/$level.func.sdc: $message"
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies clk]} {
  error "no register of clk has a clock arrival"
}
# Register instance name (as the timer spells it) to its arrival in ps
set arrival {}
dict for {pin corners} [dict get $latencies clk] {
  set values [dict values $corners]
  if {[llength $values] != 1} {
    error "[get_full_name $pin]: [llength $values] corners in a one-corner session"
  }
  dict set arrival [get_full_name [$pin instance]] [expr {[lindex $values 0] * 1e12}]
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]

proc timer_name {inst} {
  string map {\\ {}} [$inst getName]
}
proc is_register {inst} {
  dict exists $::arrival [timer_name $inst]
}

# Registers that a port's net reaches through logic: forward to data inputs, or back to outputs.
# Clock gates and the partitions end a search.
proc reached {net forward} {
  set seen [dict create [$net getName] 1]
  set queue [list $net]
  set found {}
  for {set k 0} {$k < [llength $queue]} {incr k} {
    foreach iterm [[lindex $queue $k] getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      if {[is_register $inst]} {
        if {!$forward || [[$iterm getMTerm] getName] ne "CLK"} {
          dict set found [timer_name $inst] 1
        }
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || ($forward ? ![$other isOutputSignal] : ![$other isInputSignal])} {
          continue
        }
        if {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  dict keys $found
}

set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set skip 0
  foreach pattern $::env(PORT_SKIP) {
    if {$pattern eq $name || ([string index $pattern end] eq "*" && [string match $pattern $name])} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach register [reached $net [expr {[$bterm getIoType] eq "INPUT"}]] {
    dict lappend port_registers $register $name
  }
}
if {[dict size $port_registers] == 0} {
  error "no port register found"
}

proc clock_arrival_at {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "no pin $pin_name"
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk]} {
    error "no clk arrival at $pin_name"
  }
  expr {[lindex [dict values [dict get $times clk]] 0] * 1e12}
}

set channel [open $::env(PORT_ARRIVALS) w]
puts $channel [format "mean clk %.3f %d" $mean [dict size $arrival]]
foreach register [lsort [dict keys $port_registers]] {
  set time [dict get $arrival $register]
  puts $channel [format "register %s %.3f %.3f %s" $register $time [expr {$time - $mean}] \
    [join [lsort -unique [dict get $port_registers $register]] " "]]
  set inst [sta::sta_to_db_inst [sta::find_instance $register]]
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    error "$register has no CLK pin"
  }
  set drivers {}
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set driver_inst [$driver getInst]
    lappend drivers [format "%s:%.3f" [timer_name $driver_inst] \
      [clock_arrival_at "[timer_name $driver_inst]/[[$driver getMTerm] getName]"]]
    set iterm ""
    foreach other [$driver_inst getITerms] {
      if {[$other isInputSignal] && [[$other getMTerm] getName] in {A CLK}} {
        set iterm $other
      }
    }
    if {$iterm eq "" || [llength $drivers] > 40} {
      break
    }
  }
  puts $channel "path $register [join $drivers { }]"
}
close $channel
puts [format "port registers of clk at %s: %d; mean arrival %.1f ps over %d registers" $corner \
  [dict size $port_registers] $mean [dict size $arrival]]
