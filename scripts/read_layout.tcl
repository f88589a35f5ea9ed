# Layout facts from one database, as JSON, for the Python checks
#   openroad -no_init -no_splash -exit scripts/read_layout.tcl with LAYOUT_ODB and LAYOUT_JSON set

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(LAYOUT_ODB) holds no block"
}

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc box_list {box} {
  return "\[[$box xMin], [$box yMin], [$box xMax], [$box yMax]\]"
}

proc net_name {net} {
  if {$net eq "NULL"} {
    return null
  }
  return [quote [$net getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# The input port behind a clock pin, through clock gates and single-input cells
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    if {$gate_clock ne "NULL" && [$gate_clock isInputSignal]} {
      set net [$gate_clock getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# The net behind any buffers that repair put in front of a pin
proc source_net {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set out [open $::env(LAYOUT_JSON) w]
puts $out "{"
puts $out "\"block\": [quote [$block getName]],"
puts $out "\"dbu\": [$block getDefUnits],"
puts $out "\"die\": [box_list [$block getDieArea]],"
puts $out "\"core\": [box_list [$block getCoreArea]],"
set max_layer [[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]]
puts $out "\"max_routing_layer\": [net_name $max_layer],"
puts $out "\"blockages\": \[[join [lmap blockage [$block getBlockages] {box_list [$blockage getBBox]}] {, }]\],"

# Instances
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set row "{\"name\": [quote [$inst getName]], \"master\": [quote [$master getName]],\
 \"type\": [quote [$master getType]], \"box\": [box_list [$inst getBBox]],\
 \"orient\": [quote [$inst getOrient]], \"status\": [quote [$inst getPlacementStatus]]"
  if {[$master isBlock]} {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      append row ", \"halo\": [box_list $halo]"
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        set box [$iterm getBBox]
        if {[$box xMax] > [$box xMin]} {
          lappend pins [box_list $box]
        }
      }
    }
    append row ", \"pins\": \[[join $pins {, }]\]"
  }
  set scan_in [$inst findITerm SI]
  if {$scan_in ne "NULL"} {
    set scan_out [$inst findITerm QN]
    if {$scan_out eq "NULL"} {
      set scan_out [$inst findITerm Q]
    }
    set si_net [$scan_in getNet]
    if {$si_net ne "NULL"} {
      set si_net [source_net $si_net]
      set driver [driver_of $si_net]
      if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set si_net NULL
      }
    }
    append row ", \"si\": [net_name $si_net], \"so\": [net_name [$scan_out getNet]],\
 \"clock\": [quote [clock_root [$inst findITerm CLK]]]"
  }
  lappend rows "$row}"
}
puts $out "\"insts\": \[\n[join $rows ",\n"]\n\],"

# Ports
set rows {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes "{\"layer\": [quote [[$box getTechLayer] getName]], \"box\": [box_list $box]}"
    }
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getIoType] eq "OUTPUT"} {
    set net [source_net $net]
  }
  lappend rows "{\"name\": [quote [$bterm getName]], \"direction\": [quote [$bterm getIoType]],\
 \"use\": [quote [$bterm getSigType]], \"shapes\": \[[join $shapes {, }]\], \"net\": [net_name $net]}"
}
puts $out "\"ports\": \[\n[join $rows ",\n"]\n\]"
puts $out "}"
close $out
