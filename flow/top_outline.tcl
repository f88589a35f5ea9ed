# Top outline from the partitions' views and the top's own cells

set database [ord::get_db]
set lane [$database findMaster nrm_lane]
set search [$database findMaster nrm_search]
set lane_width [expr {[$lane getWidth] / 1e3}]
set lane_height [expr {[$lane getHeight] / 1e3}]
set search_width [expr {[$search getWidth] / 1e3}]
set search_height [expr {[$search getHeight] / 1e3}]
set channel $::env(CHANNEL_WIDTH)
set south_height $::env(SOUTH_STRIP_HEIGHT)

# Lanes in a row north of the central channel, the search partition and lane 3 south of it. The
# ingress strip lies west, the merge strip east and the ring strip south, each sized for the cells
# of the units that it holds.
set west_area 0
set east_area 0
set other_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  switch -glob -- [$inst getName] {
    u_ingress* { set west_area [expr {$west_area + $area}] }
    u_merge* - u_egress* - u_receive* { set east_area [expr {$east_area + $area}] }
    default { set other_area [expr {$other_area + $area}] }
  }
}
puts [format "top cells: ingress %.1f um2, merge %.1f um2, other %.1f um2" $west_area $east_area $other_area]

set row_width [expr {3 * $lane_width + 2 * $channel}]
set rows_height [expr {$lane_height + $channel + max($lane_height, $search_height)}]
set side_height [expr {$rows_height + $south_height}]
set west_width [snap [expr {($west_area + $other_area / 2) / $utilization / $side_height}] 0.432]
set east_width [snap [expr {($east_area + $other_area / 2) / $utilization / $side_height}] 0.432]
set core_width [snap [expr {$west_width + $row_width + $east_width}] $site_width]
set core_height [snap $side_height $row_height]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
