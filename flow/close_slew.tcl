source flow/setup.tcl
source flow/stage_figures.tcl

# Slew stage of the top, after the sizing stage: clock slews at the registers and the last data
# slews, on the sizing stage's layout and extraction.
#
# Clock. The worst clock slews are on leaves of the receive rows' clock gate copies. A copy stands
# at the centre of its registers, and where that centre fell inside a lane partition the copy and
# its leaf buffers were legalized into the next channel, up to 80 um from their registers, with
# the leaf net running round the partition. Other slow leaves run 60 to 115 um along one channel.
# A mended leaf has its registers grouped: registers within SLEW_LEAF_LINK um of one another join a
# group, and a group longer than SLEW_LEAF_SPAN um is halved along its longer side until none is.
# A group with a register over SLEW_LEAF_NEAR um from the leaf's driver gets a buffer of its own at
# its most central register, fed from the leaf net; the others stay on the driver.
#
# The buffer adds a stage: in a trial that mended all 64 such leaves, their registers' clock came
# 1 to 38 ps later at FF, and hold at the receive rows' inputs, 10 to 13 ps there, failed by up to
# 51 ps. So only the leaves of SLEW_LEAF_CHOICES are mended, chosen from that trial where the shift
# fits inside the hold slack of their registers (flow/trials/slew_choose.py), and the worst leaf
# besides, whose hold misses the second session mends (flow/close_slew_hold.tcl).
#
# Data. A net with a standard cell's pin over SLEW_DATA_TARGET at either corner has an inverter or
# buffer driver stepped up one size. A register driver keeps its near loads, and the half of the
# loads farther from it gets a buffer beside it, so that the register's own pins keep their nets;
# a driver at the largest size keeps its near loads, and the far half gets a buffer of the
# driver's kind at its most central load. Either buffer needs SLEW_DATA_ROOM ps of setup slack at
# SS at every far load; otherwise the net is listed and left.
#
# The changed cells are legalized with every other cell held, the changed nets get new guides and
# are routed, the route ends with the open-net check and the drawn gaps to the H-tree measured, as
# in the sizing stage, and the database is written before the extraction.
read_db $out/6_9_size.odb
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
set report [open $out/reports/6_10_slew.txt w]

foreach corner {slow fast} {
  read_spef -corner $corner $out/6_9_size.spef
}
read_constraints constraints/$level.func.sdc

# Register clock pins over a slew in ps, as a dict of the pin's database net to its pins' names
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
proc slow_clock_pins {limit} {
  set nets {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        error "clock pin [get_full_name $pin] not in the database"
      }
      dict lappend nets [[$iterm getNet] getName] [get_full_name $pin]
    }
  }
  return $nets
}

proc clock_slew_figures {} {
  set over 0
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > 60} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
    }
  }
  format "register clock pins over 60 ps at SS %d, worst %.1f ps" $over $worst
}

# A terminal's place: the middle of its pin shapes, which for a partition's pin is at its edge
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

# Groups of terminals: single linkage within link DBU, then halving along the longer side while a
# group is longer than span DBU
proc halve {group span} {
  set xs [lmap iterm $group {lindex [location $iterm] 0}]
  set ys [lmap iterm $group {lindex [location $iterm] 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $group] < 2 || max($dx, $dy) <= $span} {
    return [list $group]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [location $a] $axis] - [lindex [location $b] $axis]}
  }} $axis] $group]
  set half [expr {[llength $sorted] / 2}]
  concat [halve [lrange $sorted 0 $half-1] $span] [halve [lrange $sorted $half end] $span]
}

proc find_root {array_name i} {
  upvar $array_name parent
  while {$parent($i) != $i} {
    set i $parent($i)
  }
  return $i
}

proc terminal_groups {iterms link span} {
  set count [llength $iterms]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[distance [location [lindex $iterms $i]] [location [lindex $iterms $j]]] <= $link} {
        set parent([find_root parent $i]) [find_root parent $j]
      }
    }
  }
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    dict lappend groups [find_root parent $i] [lindex $iterms $i]
  }
  set result {}
  foreach group [dict values $groups] {
    lappend result {*}[halve $group $span]
  }
  return $result
}

# The terminal of a group with the least distance to the others: a legal place, unlike a centre
# that may fall inside a partition
proc central {group} {
  set best ""
  set best_sum 0
  foreach a $group {
    set sum 0
    foreach b $group {
      incr sum [distance [location $a] [location $b]]
    }
    if {$best eq "" || $sum < $best_sum} {
      set best $a
      set best_sum $sum
    }
  }
  return [location $best]
}

# A buffer fed from a net, at (x, y) in DBU, that takes over the given terminals
set added 0
set intended {}
proc add_group_buffer {net master_name iterms x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  incr ::added
  set name slewbuf_$::added
  if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    error "$name or ${name}_net exists already"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType [$net getSigType]
  foreach iterm $iterms {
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
  dict set ::intended $name [list $x $y]
  return $buffer
}

# The next size of a driver's cell at its threshold voltage, or NULL
set ladder {INV {x1 x2 x3 x4 x5 x6 x8 x11 x13} BUF {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24}}
proc next_size {master} {
  if {![regexp {^(INV|BUF)(x[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> family size vt]} {
    return NULL
  }
  set sizes [dict get $::ladder $family]
  set next [lindex $sizes [expr {[lsearch -exact $sizes $size] + 1}]]
  if {$next eq ""} {
    return NULL
  }
  [ord::get_db] findMaster ${family}${next}_ASAP7_75t_$vt
}

note "before the stage: [patch_figures]; [clock_slew_figures]"
set before [pins_by_net]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set locked [lock_placed_cells]
set htree_nets [htree_rule_nets $block]
set link [expr {round($::env(SLEW_LEAF_LINK) * 1000)}]
set span [expr {round($::env(SLEW_LEAF_SPAN) * 1000)}]
set near [expr {round($::env(SLEW_LEAF_NEAR) * 1000)}]

# The leaves mended are those of SLEW_LEAF_CHOICES (flow/slew_leaves.txt), chosen from a trial
# of this stage in which SLEW_LEAF_MODE=chain mends every slow leaf (flow/trials/slew_choose.py).
set chosen_leaves {}
if {[info exists ::env(SLEW_LEAF_MODE)]} {
  if {$::env(SLEW_LEAF_MODE) ne "chain"} {
    error "SLEW_LEAF_MODE $::env(SLEW_LEAF_MODE): only chain is known"
  }
} else {
  set channel [open $::env(SLEW_LEAF_CHOICES)]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[string match "#*" $line]} {
      continue
    }
    if {![regexp {^(\S+) chain$} $line -> leaf]} {
      error "$::env(SLEW_LEAF_CHOICES): unreadable line: $line"
    }
    dict set chosen_leaves $leaf 1
  }
  close $channel
  if {[dict size $chosen_leaves] == 0} {
    error "$::env(SLEW_LEAF_CHOICES) names no leaf"
  }
}

set leaf_buffers 0
set mended {}
set left {}
set slow_leaves [slow_clock_pins $::env(SLEW_CLOCK_TARGET)]
note "leaf nets with a register clock pin over $::env(SLEW_CLOCK_TARGET) ps at SS: [dict size $slow_leaves]"
foreach leaf [dict keys $chosen_leaves] {
  if {![dict exists $slow_leaves $leaf]} {
    error "chosen leaf $leaf has no register clock pin over $::env(SLEW_CLOCK_TARGET) ps"
  }
}
dict for {name pins} $slow_leaves {
  set net [$block findNet $name]
  if {[lsearch -exact [lmap htree_net $htree_nets {$htree_net getName}] $name] >= 0} {
    error "H-tree net $name drives a register"
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || !([info exists ::env(SLEW_LEAF_MODE)] || [dict exists $chosen_leaves $name])} {
    lappend left $name
    continue
  }
  set origin [location $driver]
  # Registers only: the tree's dummy loads and other buffers stay on the driver
  set registers {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    if {[dict exists $register_clock_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]} {
      lappend registers $iterm
    }
  }
  set far_groups {}
  foreach group [terminal_groups $registers $link $span] {
    foreach iterm $group {
      if {[distance [location $iterm] $origin] > $near} {
        lappend far_groups $group
        break
      }
    }
  }
  if {[llength $far_groups] == 0} {
    if {[dict exists $chosen_leaves $name]} {
      error "chosen leaf $name has no register group far from its driver"
    }
    lappend left $name
    continue
  }
  foreach group $far_groups {
    lassign [central $group] x y
    add_group_buffer $net [expr {[llength $group] <= 8 ? "BUFx4_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}] \
      $group $x $y
    incr leaf_buffers
  }
  lappend mended $name
}
note "clock leaves: [llength $mended] mended with $leaf_buffers buffers; [llength $left] left ([lsort $left])"

# Data nets
set data_stepped {}
set data_split {}
set data_left {}
set limit 320.0
set slow_data [slow_nets $out/reports/6_10_slew.limit.txt $::env(SLEW_DATA_TARGET)]
note "data nets with a standard cell's pin over $::env(SLEW_DATA_TARGET) ps: [dict size $slow_data]\
  ([lsort [dict keys $slow_data]])"
dict for {name slew} $slow_data {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    lappend data_left $name
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set register [regexp {^(SDF|DFF)} $master]
  set bigger [expr {$register ? "NULL" : [next_size $master]}]
  if {$bigger ne "NULL"} {
    $inst swapMaster $bigger
    $inst setPlacementStatus PLACED
    lappend data_stepped [$inst getName]
    continue
  }
  set origin [location $driver]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  set loads [lsort -integer -command [list apply {{origin a b} {
    expr {[distance [location $a] $origin] - [distance [location $b] $origin]}
  }} $origin] $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set room 1
  foreach iterm $far {
    set pin [sta::find_pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq "" || [get_property $pin slack_max] < $::env(SLEW_DATA_ROOM)} {
      set room 0
    }
  }
  if {!$room || [[$inst getMaster] getType] ne "CORE"} {
    lappend data_left $name
    continue
  }
  # A register keeps its clock pin's net untouched, so its far loads get a buffer beside it
  if {$register} {
    lassign $origin x y
    add_group_buffer $net BUFx4f_ASAP7_75t_L $far $x $y
  } else {
    lassign [central $far] x y
    add_group_buffer $net $master $far $x $y
  }
  lappend data_split $name
}
note "data nets: [llength $data_stepped] drivers stepped up ([lsort $data_stepped]), [llength $data_split]\
  split ([lsort $data_split]), [llength $data_left] left ([lsort $data_left])"
set_propagated_clock [all_clocks]

legalize_changed $locked $cells_before
set moved {}
dict for {name spot} $intended {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set moved_by [distance [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] $spot]
  if {$moved_by > 5000} {
    lappend moved "$name [format %.1f [expr {$moved_by / 1000.0}]] um from [lmap v $spot {expr {$v / 1000.0}}]"
  }
}
note "new buffers legalized over 5 um from their place: [llength $moved] ([join $moved {, }])"
set touched [changed_nets $before]
note "nets changed: [llength $touched]"
route_changed "slew stage" $touched $out/6_10_slew.failed.odb
write_db $out/6_10_slew.routed.odb

define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_10_slew.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_10_slew.spef
}
read_constraints constraints/$level.func.sdc
note "after the route: [patch_figures]; [clock_slew_figures]"
close $report
