# Abstract of a partition for the top. Every obstruction covers the whole die, so that the top's
# wires keep out of the margin that the partition's router may use, and the placed and the routed
# abstracts are equal.
proc write_partition_lef {file} {
  write_abstract_lef -bloat_occupied_layers $file
  set die [[ord::get_db_block] getDieArea]
  set box [format "RECT  0 0 %.3f %.3f ;" [expr {[$die xMax] / 1e3}] [expr {[$die yMax] / 1e3}]]
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set inside 0
  set output {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "$indent$box"
    }
    lappend output $line
  }
  set channel [open $file w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
}
