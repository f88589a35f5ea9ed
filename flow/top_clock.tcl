source flow/setup.tcl
source flow/stage_figures.tcl
source flow/clock_pins.tcl
read_db $out/5_detail_place.odb
read_constraints constraints/$level.func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set database [ord::get_db]

# The H-tree runs on M6 and M7, so clock wires are estimated there
set_wire_rc -clock -layer M6
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# Partitions and the clock pins that face the central channel
set taps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"} {
    continue
  }
  set box [$pin getBBox]
  set outline [$inst getBBox]
  set faces_north [expr {abs([$box yMax] - [$outline yMax]) < abs([$box yMin] - [$outline yMin])}]
  dict set taps [$inst getName] [list [$box xCenter] [$box yCenter] $faces_north]
}
if {[dict size $taps] != 5} {
  error "expected five partition clock pins on clk, found [dict keys $taps]"
}
puts "clock taps: [dict keys $taps]"

# The central channel lies between the row whose pins face north and the row whose pins face south
set south_row {}
set north_row {}
dict for {name tap} $taps {
  if {[lindex $tap 2]} {
    lappend south_row [$block findInst $name]
  } else {
    lappend north_row [$block findInst $name]
  }
}
set channel_bottom [tcl::mathfunc::max {*}[lmap inst $south_row {[$inst getBBox] yMax}]]
set channel_top [tcl::mathfunc::min {*}[lmap inst $north_row {[$inst getBBox] yMin}]]
set channel_y [expr {($channel_bottom + $channel_top) / 2}]
puts [format "central channel: y %.2f to %.2f um" [expr {$channel_bottom / 1e3}] [expr {$channel_top / 1e3}]]

# The clock port and the riser channel: the gap in the south row nearest the port
set port [$block findBTerm clk]
lassign [$port getFirstPinLocation] found port_x port_y
set south_row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $south_row]
set riser_x {}
foreach west [lrange $south_row 0 end-1] east [lrange $south_row 1 end] {
  set gap_x [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
  if {$riser_x eq "" || abs($gap_x - $port_x) < abs($riser_x - $port_x)} {
    set riser_x $gap_x
    set riser_west $west
  }
}
set core [$block getCoreArea]
set strip_top [tcl::mathfunc::min {*}[lmap inst $south_row {[$inst getBBox] yMin}]]
puts [format "riser channel at x %.2f um, beside %s" [expr {$riser_x / 1e3}] [$riser_west getName]]

# Buffers from the library: the two strongest clock-class (BUFx*f) buffers of the flops' Vt that
# are not barred, the stronger for the trunk and branches and the other for the taps
set strengths {}
foreach cell [get_lib_cells */BUFx*f_ASAP7_75t_R] {
  set name [get_name $cell]
  set barred 0
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name]} {
      set barred 1
    }
  }
  if {!$barred && [regexp {^BUFx(\d+)f_} $name -> strength]} {
    dict set strengths $name $strength
  }
}
if {[dict size $strengths] < 2} {
  error "fewer than two usable clock buffers: [dict keys $strengths]"
}
lassign [lsort -integer -decreasing -stride 2 -index 1 $strengths] trunk_cell - tap_cell
puts "H-tree buffers: $trunk_cell, taps $tap_cell"

# The top's own tree, from its feed buffer down, is built of the same buffers at the middle
# threshold voltage (LVT). Once routed, the ECO stage balances it on extracted parasitics by
# swapping its cells to RVT (slower) or SLVT (faster), which keeps their footprint, pins and wires
# (flow/clock_balance.tcl). Built of RVT cells, the tree could only be made faster, and its earliest
# registers came 43 ps ahead of the partitions' earliest once routed.
proc at_lvt {cell} {
  if {![regsub {_R$} $cell _L lvt_cell] || [get_lib_cells -quiet */$lvt_cell] eq ""} {
    error "no LVT cell for $cell"
  }
  return $lvt_cell
}
set top_trunk_cell [at_lvt $trunk_cell]
set top_tap_cell [at_lvt $tap_cell]
set top_tree_cells [lmap cell {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} {at_lvt $cell}]
set top_pad_cell [at_lvt BUFx4_ASAP7_75t_R]

# One buffer of the tree at a point in a channel or strip, driving a new net. Its origin goes on
# the site and row grid of the core.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set ::clock_buffers {}
proc add_clock_buffer {name cell x y input} {
  global block core site_width row_height
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {[$core xMin] + round(($x - [$master getWidth] / 2.0 - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + round(($y - $row_height / 2.0 - [$core yMin]) / $row_height) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  dict set ::clock_buffers $name [list $x $y]
  return $output
}

# Buffers that placement's repair put on the clock, before and behind the clock gates. The tree
# builder works only on the nets that it is given, so the registers behind such a buffer would
# get no tree (one row of the merge's receive buffer came 95 ps late).
set clock_net [$block findNet clk]
set repair_buffers {}
set pending [list $clock_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend repair_buffers [$inst getName]
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pending [[$inst findITerm GCLK] getNet]
    } elseif {[string match INV* $master]} {
      error "inverter [$inst getName] on the clock"
    }
  }
}
if {[llength $repair_buffers]} {
  remove_buffers {*}$repair_buffers
}
puts "repair buffers taken off the clock: [llength $repair_buffers]"

# Clock gates near their registers. A row of the merge's buffers has one clock gate for about
# 300 registers spread over 150 um, and the tree below such a gate came out five levels deep and
# 100 ps wider than the free registers' (runs/htree.rst). Each gate is split by recursive
# bisection of its registers' locations into groups of at most CLOCK_GATE_GROUP, and every group
# gets a copy of the gate at its centre with the same enable and test inputs. The copies compute
# the same gated clock, so the registers' function is unchanged.
set clock_gate_group 40
proc bisect_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex [[$load getInst] getLocation] 0}]
  set ys [lmap load $loads {lindex [[$load getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_loads [lrange $sorted 0 $half-1] $limit] [bisect_loads [lrange $sorted $half end] $limit]]
}
set clock_gate_copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set loads [lsearch -all -inline -not -exact [$gated getITerms] [$inst findITerm GCLK]]
  set groups [bisect_loads $loads $clock_gate_group]
  set index 0
  foreach group $groups {
    set xs [lmap load $group {lindex [[$load getInst] getLocation] 0}]
    set ys [lmap load $group {lindex [[$load getInst] getLocation] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {$index == 0} {
      set copy $inst
    } else {
      set copy [odb::dbInst_create $block $master "[$inst getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$copy findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach load $group {
        $load disconnect
        $load connect $net
      }
      incr clock_gate_copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "clock gate copies: $clock_gate_copies"

# Trunk: the root buffer in the south strip over the port drives the riser channel up to the
# centre buffer, where the riser meets the central channel
set clock_net [$block findNet clk]
set sinks [$clock_net getITerms]
set root_y [expr {([$core yMin] + $strip_top) / 2}]
set root_net [add_clock_buffer htree_root $trunk_cell $port_x $root_y $clock_net]
set centre_net [add_clock_buffer htree_centre $trunk_cell $riser_x $channel_y $root_net]

# Branches: the centre drives one branch buffer on each side of the riser, placed at the middle
# of its taps, and each branch drives a tap buffer in the channel beside every clock pin of its
# side. A tap buffer's parent is remembered for the wire matching below.
foreach partition [dict keys $taps] {
  [[$block findInst $partition] findITerm clk] disconnect
}
set tap_buffers {}
foreach side {west east} {
  set names [dict keys [dict filter $taps script {name tap} {
    expr {($side eq "west") == ([lindex $tap 0] < $riser_x)}
  }]]
  set xs [lmap name $names {lindex [dict get $taps $name] 0}]
  set branch_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set branch_net [add_clock_buffer htree_branch_$side $trunk_cell $branch_x $channel_y $centre_net]
  foreach name $names {
    lassign [dict get $taps $name] x y faces_north
    set y [expr {$y + ($faces_north ? 2000 : -2000)}]
    set tap_net [add_clock_buffer htree_tap_$name $tap_cell $x $y $branch_net]
    [[$block findInst $name] findITerm clk] connect $tap_net
    dict set tap_buffers $name [list htree_tap_$name $branch_x]
  }
}
puts "H-tree: [dict size $clock_buffers] buffers"

# The top's own registers hang on regional branches: two in each side strip, one in the central
# channel and one in the south strip. A buffer of their own at the clock port feeds them, so that
# their load stays off the H-tree's root. Their trees are deeper than a partition's, so they start
# ahead of the H-tree and are padded to the common latency below. Each register and clock gate
# goes to the nearest branch. clock_tree_synthesis builds only the nets that it is given, so it
# leaves the H-tree alone, and the gated nets must be listed too, or the registers behind a clock
# gate get no tree.
set partition_boxes [lmap name [dict keys $taps] {[$block findInst $name] getBBox}]
set west_edge [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box xMin}]]
set east_edge [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box xMax}]]
set feed_net [add_clock_buffer htree_top_feed $top_trunk_cell [expr {$port_x - 5000}] $root_y $clock_net]
set west_x [expr {([$core xMin] + $west_edge) / 2}]
set east_x [expr {($east_edge + [$core xMax]) / 2}]
set upper_y [expr {($channel_y + [$core yMax]) / 2}]
set lower_y [expr {($channel_y + $strip_top) / 2}]
set regions [dict create \
  west_upper [list $west_x $upper_y $feed_net] \
  west_lower [list $west_x $lower_y $feed_net] \
  channel [list [expr {$riser_x + 3000}] $channel_y $feed_net] \
  east_upper [list $east_x $upper_y $feed_net] \
  east_lower [list $east_x $lower_y $feed_net] \
  south [list [expr {$port_x + 5000}] $root_y $feed_net]]
set region_nets {}
dict for {region place} $regions {
  lassign $place x y parent
  dict set region_nets $region [add_clock_buffer htree_top_$region $top_tap_cell $x $y $parent]
}
set gated_nets {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest {}
  dict for {region place} $regions {
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $region
      set best $distance
    }
  }
  $iterm disconnect
  $iterm connect [dict get $region_nets $nearest]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
dict for {region net} $region_nets {
  if {[llength [$net getITerms]] <= 1} {
    odb::dbInst_destroy [$block findInst htree_top_$region]
    odb::dbNet_destroy $net
    dict unset region_nets $region
    dict unset ::clock_buffers htree_top_$region
  }
}

# Arrival of the rising edge at a pin at SS, midway between early and late
proc arrival_at_slow {pin_name} {
  sta::worst_slack -max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk slow]]
}

proc tap_arrivals {} {
  estimate_parasitics -placement
  set arrivals {}
  foreach name [dict keys $::taps] {
    dict set arrivals $name [arrival_at_slow $name/clk]
  }
  return $arrivals
}

# Wire matching. The shorter branches get their missing length as a detour: each tap buffer moves
# along the channel away from its parent, which lengthens both its input wire and its stub, until
# it arrives with the latest tap that has not moved. The step per tap follows the measured delay
# per micron, damped because siblings share a parent net, and may go back after an overshoot.
set_propagated_clock [all_clocks]
set offsets [dict map {name tap} $taps {expr {0.0}}]
set slopes [dict map {name tap} $taps {expr {1.0}}]
set previous {}
for {set round 1} {$round <= 6} {incr round} {
  set arrivals [tap_arrivals]
  set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
  puts [format "tap spread at SS, round %d: %.1f ps (%s)" $round $spread \
    [join [dict values [dict map {name time} $arrivals {format "%s %.1f" $name $time}]] ", "]]
  if {$spread < 5.0} {
    break
  }
  set latest [tcl::mathfunc::max {*}[dict values [dict filter $arrivals script {name time} {
    expr {[dict get $offsets $name] == 0}
  }]]]
  dict for {name arrival} $arrivals {
    if {[dict exists $previous $name] && abs([dict get $offsets $name] - [dict get $previous $name offset]) > 0.5} {
      set slope [expr {($arrival - [dict get $previous $name arrival]) / ([dict get $offsets $name] - [dict get $previous $name offset])}]
      if {$slope > 0.05} {
        dict set slopes $name $slope
      }
    }
    dict set previous $name [dict create offset [dict get $offsets $name] arrival $arrival]
    set offset [expr {max(0.0, [dict get $offsets $name] + 0.7 * ($latest - $arrival) / [dict get $slopes $name])}]
    dict set offsets $name $offset
    lassign [dict get $tap_buffers $name] buffer parent_x
    set inst [$block findInst $buffer]
    lassign [dict get $clock_buffers $buffer] x y
    set direction [expr {[lindex [dict get $taps $name] 0] < $parent_x ? -1 : 1}]
    set x [expr {$x + $direction * round($offset * 1000 / $site_width) * $site_width}]
    set x [expr {max([$core xMin] + 2000, min([$core xMax] - 4000, $x))}]
    $inst setLocation $x $y
  }
}

# Legalize the tree, then hold it in place
detailed_placement
foreach name [dict keys $clock_buffers] {
  set inst [$block findInst $name]
  lassign [dict get $clock_buffers $name] x y
  lassign [$inst getLocation] placed_x placed_y
  if {$name ni [lmap {tap buffer} $tap_buffers {lindex $buffer 0}]} {
    set moved [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / 1e3}]
    if {$moved > 5} {
      error "$name moved $moved um in legalization"
    }
  }
  foreach partition [dict keys $taps] {
    set outline [[$block findInst $partition] getBBox]
    set box [$inst getBBox]
    if {[$box xMax] > [$outline xMin] && [$box xMin] < [$outline xMax] && [$box yMax] > [$outline yMin] && [$box yMin] < [$outline yMax]} {
      error "$name lies over $partition"
    }
  }
  $inst setPlacementStatus FIRM
}
set arrivals [tap_arrivals]
set tap_spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
set tap_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / 5.0}]

# Trees of the top's registers and of ring_clk. The net names go over as a plain string, since
# a Tcl list would escape the brackets in the gated nets' names.
set tree_nets [lmap net [dict values $region_nets] {$net getName}]
clock_tree_synthesis -clk_nets [join [list {*}$tree_nets {*}$gated_nets ring_clk] " "] \
  -buf_list $top_tree_cells -root_buf [lindex $top_tree_cells end] \
  -obstruction_aware -repair_clock_nets

# The tree builder clones a clock gate whose registers lie in several clusters (its "clock gate
# cloning"), and leaves the clone's clock pin open: the registers behind the clone had no clock
# (sign-off's equivalence check found 27 such registers on an earlier build, and the bench stalled
# on that netlist). Each clone, named clone_<n>_<gate>, gets the clock of the gate it copies, which
# is what the copy computes.
set clone_clocks 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne "NULL"} {
    continue
  }
  if {![regexp {^clone_\d+_(.+)$} [$inst getName] -> original_name]} {
    error "clock gate [$inst getName] has no clock and is not a clone"
  }
  set original [$block findInst $original_name]
  if {$original eq "NULL" || [[$original findITerm CLK] getNet] eq "NULL"} {
    error "clock gate clone [$inst getName]: no clocked gate $original_name"
  }
  foreach pin {ENA SE} {
    if {[[$inst findITerm $pin] getNet] ne [[$original findITerm $pin] getNet]} {
      error "clock gate clone [$inst getName]: $pin differs from $original_name"
    }
  }
  [$inst findITerm CLK] connect [[$original findITerm CLK] getNet]
  incr clone_clocks
}
puts "clock gate clones given their gate's clock: $clone_clocks"
detailed_placement

# Clock tree of the top's own registers: each driver (buffer, inverter or clock gate) with the
# drivers and register clock pins on its output net
proc clock_input {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc tree_below {inst} {
  set drivers {}
  set registers {}
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set net [[$inst findITerm $output] getNet]
  if {$net eq "NULL"} {
    return [list {} {}]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
      lappend drivers $load
    } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "CLK"} {
      lappend registers "[$load getName]/CLK"
    }
  }
  return [list $drivers $registers]
}

# Arrivals at SS on the current timing, which the caller brings up to date once, since a timing
# query after every edit would walk all endpoints again
proc arrival_now {pin_name} {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk slow]]
}

proc subtree_arrivals {inst} {
  global arrival_cache
  set name [$inst getName]
  if {![info exists arrival_cache($name)]} {
    lassign [tree_below $inst] drivers registers
    set times [lmap pin $registers {arrival_now $pin}]
    foreach driver $drivers {
      lappend times {*}[subtree_arrivals $driver]
    }
    set arrival_cache($name) $times
  }
  return $arrival_cache($name)
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / max(1, [llength $values])}]
}

proc update_arrivals {} {
  global arrival_cache
  array unset arrival_cache
  estimate_parasitics -placement
  sta::worst_slack -max
}

set ::pad_count 0
proc insert_pads {inst pads} {
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $pads} {incr index} {
    set name htree_pad_[incr ::pad_count]
    insert_buffer -load_pins [sta::find_pin [$inst getName]/[clock_input $inst]] \
      -buffer_cell $::top_pad_cell -location [list [expr {$x / 1e3}] [expr {$y / 1e3}]] \
      -buffer_name $name -net_name ${name}_net
  }
}

# Common latency. The partitions are built to CLOCK_LATENCY behind their clock pin, but routed and
# extracted their registers arrive earlier (lane 235 to 290 ps behind the pin, search 217 to 258 ps),
# and padded to the full figure the top's registers ran to 565 ps, 107 ps after the search
# partition's earliest (runs/top_route.rst). The top's registers are therefore padded to the mean
# tap arrival plus CLOCK_LATENCY less TOP_PAD_OFFSET, and no later than 550 ps; a trial with these
# settings read 91.8 ps of skew in the flat clock report. The tree builder balances neither
# the gated subtrees against the free registers nor the regional branches against each other, so
# pads go in front of the highest driver whose registers arrive within the tolerance of each
# other. A subtree that spreads wider first takes the delay that all its registers can share, and
# then its branches are padded one by one. No pad takes a register past the insertion limit less a
# margin for routing.
set target [expr {$tap_mean + $::env(CLOCK_LATENCY) - $::env(TOP_PAD_OFFSET)}]
set latest_limit 550.0
set pad_tolerance 20.0
set pad_group 10

proc pad_subtree {inst step shift} {
  global target latest_limit pad_tolerance pad_group
  set times [lmap time [subtree_arrivals $inst] {expr {$time + $shift}}]
  if {[llength $times] == 0} {
    return
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  lassign [tree_below $inst] drivers registers
  if {$latest - $earliest > $pad_tolerance && [llength $drivers] > 0 && [llength $times] > $pad_group} {
    set pads [expr {max(0, int(floor(($target + $pad_tolerance / 2 - $latest) / $step)))}]
    insert_pads $inst $pads
    foreach driver $drivers {
      pad_subtree $driver $step [expr {$shift + $pads * $step}]
    }
    return
  }
  set room [expr {min($target - [mean_of $times], $latest_limit - $latest)}]
  insert_pads $inst [expr {int(floor($room / $step + 0.3))}]
}

set_propagated_clock [all_clocks]
set regional [lmap region [dict keys $region_nets] {$block findInst htree_top_$region}]

# Delay of one pad at SS, measured on the first regional branch
update_arrivals
set probe [lindex $regional 0]
set before [mean_of [subtree_arrivals $probe]]
insert_pads $probe 1
update_arrivals
set pad_step [expr {[mean_of [subtree_arrivals $probe]] - $before}]
if {$pad_step < 5.0} {
  error "a pad adds only [format %.1f $pad_step] ps"
}
puts [format "pad delay at SS: %.1f ps" $pad_step]

foreach round {1 2 3} {
  update_arrivals
  foreach inst $regional {
    subtree_arrivals $inst
  }
  set before $::pad_count
  foreach inst $regional {
    pad_subtree $inst $pad_step 0.0
  }
  puts "padding round $round: [expr {$::pad_count - $before}] pad buffers"
  if {$::pad_count == $before} {
    break
  }
}
detailed_placement
update_arrivals
foreach inst $regional {
  set times [subtree_arrivals $inst]
  puts [format "%s: %d registers at SS from %.1f to %.1f ps, mean %.1f ps, target %.1f ps" \
    [$inst getName] [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [mean_of $times] $target]
}
set pads $::pad_count

# Wide wires on the H-tree, from the port to the partition pins. Their spacing is the LEF's
# spacing table at their width (0.072 um on M6 and M7), which is more than twice the layers'
# minimum; a rule of twice the minimum (0.064 um) left signal wires at 0.064 um beside them, which
# sign-off's routing check marked.
set rules {}
set spacings {}
foreach layer {M6 M7} {
  set tech_layer [[$database getTech] findLayer $layer]
  set width [expr {3 * [$tech_layer getWidth]}]
  set table [$tech_layer getSpacing $width]
  set spacing [expr {max(2 * [$tech_layer getSpacing], $table)}]
  lappend rules $layer [expr {$width / 1e3}]
  lappend spacings $layer [expr {$spacing / 1e3}]
}
puts "H-tree rule: widths $rules, spacings $spacings (um)"
create_ndr -name htree -width $rules -spacing $spacings
set htree_nets [list clk]
foreach name [dict keys $clock_buffers] {
  if {![string match htree_top_* $name]} {
    lappend htree_nets ${name}_net
  }
}
foreach net $htree_nets {
  assign_ndr -ndr htree -net $net
}

# The tree builder gives the nets of its own trees a rule of double spacing too. The top routes its
# clock nets on M6 and M7 only, and with those rules on 573 nets a global route of the tree stage
# stayed at 68,009 overflow after 15 extra iterations; without them it read 4,609 after 5. Only the
# H-tree keeps a rule.
set ndr_removed 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "htree"} {
    $net setNonDefaultRule NULL
    incr ndr_removed
  }
}
puts "clock nets without a rule outside the H-tree: $ndr_removed"
set_dont_touch [get_cells htree_*]

# Port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [tap_arrivals]
set channel [open $out/reports/6_1_cts.htree.txt w]
puts $channel [format "%-10s %12s" tap "SS arrival"]
dict for {name arrival} $arrivals {
  lassign [dict get $clock_buffers htree_tap_$name] x y
  puts $channel [format "%-10s %9.1f ps" $name $arrival]
}
set tap_spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
puts $channel [format "tap spread at SS: %.1f ps" $tap_spread]
puts $channel [format "top registers at SS: mean %.1f ps" [mean_clock_arrival clk slow]]
puts $channel "buffer placement:"
foreach name [lsort [dict keys $clock_buffers]] {
  lassign [[$block findInst $name] getLocation] x y
  puts $channel [format "  %-28s %-22s %8.2f %8.2f" $name [[[$block findInst $name] getMaster] getName] [expr {$x / 1e3}] [expr {$y / 1e3}]]
}

# Registers on stream port paths. Sign-off wants them near the mean arrival, since the port
# budgets count from it.
set mean [mean_clock_arrival clk slow]
set port_registers {}
foreach pin [get_fanout -from [get_ports {s_axis_t* m_axis_tready}] -endpoints_only -flat] {
  lappend port_registers [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to [get_ports {s_axis_tready m_axis_t*}] -startpoints_only -flat] {
  if {[get_property $pin is_port]} {
    continue
  }
  lappend port_registers [get_full_name [get_cells -of_objects $pin]]
}
set offsets {}
foreach register [lsort -unique $port_registers] {
  set clock_pin [get_pins -quiet $register/CLK]
  if {$clock_pin ne ""} {
    lappend offsets [expr {[arrival_at_slow [get_full_name $clock_pin]] - $mean}]
  }
}
puts $channel [format "stream port registers: %d, from %.1f to %.1f ps off the mean" \
  [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
close $channel
puts [exec cat $out/reports/6_1_cts.htree.txt]
report_clock_skew -scenes slow > $out/reports/6_1_cts.skew.txt
report_clock_skew -hold -scenes fast >> $out/reports/6_1_cts.skew.txt

# Setup and hold at both corners, as in the partitions
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 40
detailed_placement
check_placement -verbose
check_clock_pins 6_1_cts

# The top's router sees the partitions through abstracts without M5 obstructions and blocks M5
# over them with routing obstructions (flow/top_abstracts.tcl).
source flow/top_abstracts.tcl
write_db $out/6_1_cts.odb
estimate_parasitics -placement
set htree [format "%d buffers, tap spread %.1f ps" [dict size $::clock_buffers] $tap_spread]
report_stage_figures 6_1_cts [list "H-tree" $htree "top branch padding" "$pads x BUFx4"]
