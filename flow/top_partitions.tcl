# Partitions around the central channel, each facing it with its pin edge. Lane 3 is mirrored
# about the x axis. place_macro puts each copy on the routing tracks and may move it by part of a
# pitch, so the partitions are spaced 60 nm under the channel limit.

set channel [expr {$::env(CHANNEL_WIDTH) - 0.06}]
set south_height $::env(SOUTH_STRIP_HEIGHT)
set bottom_row [expr {$core_bottom + $south_height}]
set west_edge [expr {$core_left + $west_width}]
set north_row [expr {$bottom_row + max($lane_height, $search_height) + $channel}]

foreach index {0 1 2} {
  set x [expr {$west_edge + $index * ($lane_width + $channel)}]
  place_macro -macro_name u_lane$index -location [list $x $north_row] -orientation R0
  [$block findInst u_lane$index] setPlacementStatus FIRM
}
set y [expr {$bottom_row + max($lane_height, $search_height) - $search_height}]
place_macro -macro_name u_search -location [list $west_edge $y] -orientation R0
[$block findInst u_search] setPlacementStatus FIRM
set x [expr {$west_edge + $search_width + $channel}]
set y [expr {$bottom_row + max($lane_height, $search_height) - $lane_height}]
place_macro -macro_name u_lane3 -location [list $x $y] -orientation MX
[$block findInst u_lane3] setPlacementStatus FIRM
