Runs
====

One row a run that decided something, newest last. Setup is at SS with 5% OCV and 28 ps of
uncertainty, hold at FF. Stages before the clock tree use ideal clocks. Each record below gives the
reports' own lines, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - Trial synthesis (trial_synthesis.rst)
     - ``c60bbd4``
     - all
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - lane 4,386, search 3,735, top 9,192
   * - Lane placement (placement.rst)
     - ``3cd043b``
     - nrm_lane
     - detailed placement
     - +49.7
     - 0
     - -1.7
     - 
     - 
     - 3,614
   * - Search before retiming (search_timing.rst)
     - ``3cd043b``
     - nrm_search
     - detailed placement
     - -175.0
     - -61,774
     - +15.0
     - 
     - 
     - 
   * - Search after retiming (search_timing.rst)
     - ``3540e16``
     - nrm_search
     - detailed placement
     - -1.8
     - -1.8
     - +14.8
     - 
     - 
     - 4,077
   * - Top before retiming (top_timing.rst)
     - ``8005317``
     - nrm_top
     - global placement
     - -136.9
     - -125,305
     - -7.8
     - 
     - 
     - 
   * - Top after retiming (top_timing.rst)
     - ``540a95e``
     - nrm_top
     - global placement
     - -82.7
     - -5,300
     - 
     - 
     - 
     - 
   * - Partitions rebuilt (placement.rst)
     - ``5b6127d``
     - nrm_lane, nrm_search
     - detailed placement
     - +63.1, +3.4
     - 0, 0
     - -1.6, +14.9
     - 
     - 
     - 3,614, 4,077
   * - Top placed (top_timing.rst)
     - ``5b6127d``
     - nrm_top
     - detailed placement
     - +0.6
     - 0
     - -12.0
     - 
     - 
     - 7,569
   * - Lane clock tree (placement.rst)
     - ``3cd043b``
     - nrm_lane
     - clock tree
     - -57.7
     - -114.9
     - +4.5
     - 
     - 
     - 4,330
   * - Lane global route (placement.rst)
     - ``3cd043b``
     - nrm_lane
     - global route
     - -58.5
     - -116.5
     - +4.1
     - none
     - 
     - 4,347
   * - Lane detailed route, stopped (routing_attempt.rst)
     - ``3cd043b``
     - nrm_lane
     - detailed route, iteration 7
     - 
     - 
     - 
     - none
     - 3,093
     - 4,347
   * - Search clock tree (placement.rst)
     - ``3540e16``
     - nrm_search
     - clock tree
     - +1.9
     - 0
     - +5.0
     - 
     - 
     - 4,595
   * - Lane routing, macros abutted (routing_second.rst)
     - ``d204b66``
     - nrm_lane
     - detailed route
     - +56.3 (tree)
     - 0
     - +4.9 (tree)
     - 0
     - 2 (stopped)
     - 4,354
   * - Search routing, centre column (routing_second.rst)
     - ``d204b66``
     - nrm_search
     - global route
     - +7.3 (tree)
     - 0
     - +4.7 (tree)
     - 31,787 (stopped)
     - 
     - 
   * - Lane routing, stacked 2.16 um apart (lane_signoff.rst)
     - ``aeac920``
     - nrm_lane
     - GDS, final views
     - +11.0
     - 0
     - -1.7
     - 0
     - 0
     - 4,350.6
   * - Lane full sign-off (lane_signoff.rst)
     - ``76f5f79``
     - nrm_lane
     - sign-off: FAIL
     - +16.5
     - 0
     - -1.7
     - 
     - 2 (M5.W.3)
     - 4,350.6
   * - Search, aspect 1.2 (routing_second.rst)
     - ``aeac920``
     - nrm_search
     - global route
     - +0.9 (tree)
     - 0
     - +4.2 (tree)
     - 17,687 (stopped)
     - 
     - 4,648.2
   * - Search floorplan A, split column (routing_second.rst)
     - ``aeac920``
     - nrm_search
     - global route trial
     - +10.6 (tree)
     - 0
     - +4.8 (tree)
     - not cleared (stopped)
     - 
     - 4,642.2
   * - Search floorplan B, edge columns (routing_second.rst)
     - ``aeac920``
     - nrm_search
     - global route trial
     - -3.7 (tree)
     - -3.7
     - +4.9 (tree)
     - 0
     - 
     - 4,629.4
   * - Top placement, search at aspect 1.2 (htree.rst)
     - ``aeac920``
     - nrm_top
     - detailed placement
     - +6.3
     - 0
     - -8.7 (ideal)
     - 
     - 
     - 
   * - Lane sign-off after the ECO stage (lane_signoff.rst)
     - ``17b9a42``
     - nrm_lane
     - sign-off: PASS
     - +16.3
     - 0
     - +2.7
     - 
     - 0
     - 4,361.3
   * - Top placement, search floorplan B
     - ``62a72e0``
     - nrm_top
     - detailed placement
     - -0.4
     - -0.5
     - -8.6 (ideal)
     - 
     - 
     - 
   * - Search floorplan C, global route (search_floorplan.rst)
     - ``c863646``
     - nrm_search
     - global route
     - +9.3
     - 0
     - +4.9
     - 0
     - 
     - 
   * - Search sign-off, first full run (search_signoff.rst)
     - ``c863646``
     - nrm_search
     - sign-off: FAIL (slack)
     - +11.8
     - 0
     - -9.6
     - 
     - 0
     - 4,667.5
   * - Top placement, search floorplan C, channels under 10 um
     - ``d35b3da``
     - nrm_top
     - detailed placement
     - -3.5
     - -28.4
     - -6.5 (ideal)
     - 
     - 
     - 
   * - Lane rebuild, current ECO stage, full sign-off (lane_signoff.rst)
     - ``faef896``
     - nrm_lane
     - sign-off: PASS
     - +14.4
     - 0
     - +7.2
     - 
     - 0
     - 4,454.9
   * - Search ECO with 10 ps hold margin (search_signoff.rst)
     - ``faef896``
     - nrm_search
     - ECO detailed route: failed
     - 
     - 
     - 
     - 
     - 224
     - 
   * - Top clock tree and global route, density 0.45 (top_route.rst)
     - ``cfecfbf``
     - nrm_top
     - global route: overflow, stopped
     - +2.1 (tree stage)
     - 0
     - +4.8 (tree stage)
     - 86,311
     - 
     - 9,569.0
   * - Search: global route reads the constraints on the routed clock (search_signoff.rst)
     - ``41b8666``
     - nrm_search
     - detailed route, 0 violations
     - +9.6 (global route)
     - 0
     - +4.9 (global route), -1.3 before the ECO
     - 0
     - 0
     - 
   * - Search ECO at 10 ps, then at 5 ps, on that route (search_signoff.rst)
     - ``41b8666``
     - nrm_search
     - ECO detailed route: failed (DRT-1231, then 41 after a full re-route)
     - 
     - 
     - 
     - 
     - 41
     - 
   * - Lane rebuild with the same global-route and ECO stages (search_signoff.rst)
     - ``41b8666``
     - nrm_lane
     - ECO detailed route: failed (DRT-1231, then 1,405 after a full re-route), stopped
     - +10.8 (detailed route)
     - 0
     - -2.8 before the ECO (detailed route report)
     - 0
     - 1,405
     - 
   * - Top global-route trials on copies of the tree stage and placement (top_route.rst)
     - ``cfecfbf`` databases
     - nrm_top
     - global route: overflow in every trial
     - 
     - 
     - 
     - 15,650 to 72,873
     - 
     - 
   * - Search ECO route in sessions of its own, retried after DRT-1231 (search_signoff.rst)
     - ``cfc8582``
     - nrm_search
     - ECO route 0 violations (second session), GDS, views
     - +9.1
     - 0
     - +5.0
     - 0
     - 0
     - 4,675.4
   * - Search full sign-off on that build, then again without the port-hold row (search_signoff.rst)
     - ``cfc8582``
     - nrm_search
     - SIGNOFF PASS (second run)
     - +9.5
     - 0
     - +4.85
     - 0
     - 0
     - 4,675.4
   * - Top global-route trials with the routing abstracts and without the tree builder's rules (top_route.rst)
     - ``cfecfbf`` databases
     - nrm_top
     - global route, trials stopped
     - 
     - 
     - 
     - 1,067 to 80,129
     - 
     - 
   * - Lane rebuild with the current global-route and ECO stages, and its full sign-off (lane_signoff.rst)
     - ``cfc8582``
     - nrm_lane
     - SIGNOFF PASS
     - +13.2
     - 0
     - +8.7
     - 0
     - 0
     - 4,454.7
   * - Top global-route trial on the rebuilt tree stage; zero-capacity rows under the M8 straps (top_route.rst)
     - ``23ef4d8`` databases
     - nrm_top
     - global route, trial stopped
     - 
     - 
     - 
     - 2,580 after 10 extra iterations (1,377 on zero-capacity edges)
     - 
     - 
   * - Flat clock report at SS on the top's tree stage (top_route.rst)
     - ``23ef4d8``
     - all
     - clock tree (top), routed partitions
     - 
     - 
     - 
     - 
     - 
     - tap spread 8.7 ps, insertion 563.0 ps, skew 83.9 ps (estimates)
   * - Top tree stage and global route, clone repair (top_route.rst)
     - ``2714928``
     - nrm_top
     - global route
     - +6.6
     - 0
     - +0.6
     - 0
     - 
     - 9,737.5
   * - Flat timing, top tree stage estimated (flat_timing.rst)
     - ``33aa2c9``
     - all
     - top tree stage, partitions routed
     - func SS +2.1, FF +266.4
     - 0
     - func SS -18.3, FF -9.4; shift SS -18.7, FF -8.3
     - 
     - 
     - 
   * - Flat clock report, top tree stage, partitions extracted (top_route.rst)
     - ``e36ed29``
     - all
     - top tree stage, partitions routed
     - 
     - 
     - 
     - 
     - 
     - tap spread 4.3 ps, insertion 565.2 ps, skew 106.7 ps (missed)
   * - Top detailed route, commit ``2714928`` global route (top_route.rst)
     - ``2714928``
     - nrm_top
     - detailed route, 82 violations from the 5th to the 11th iteration (still running)
     - 
     - 
     - 
     - 0
     - 82 (70 M5 at the pin windows, 12 M7 at the clock ports)
     - 
   * - Partition rebuild check, second worktree (rebuild_check.rst)
     - ``ea1936e``
     - nrm_lane, nrm_search
     - global route rerun: byte-identical databases; later stages not rerun
     - 
     - 
     - 
     - 0
     - 
     - 
   * - Top rebuild from the floorplan, global route (top_route.rst)
     - ``ea1936e``
     - nrm_top
     - global route; flat clock report on its tree stage: tap spread 4.2 ps, insertion 539.5 ps, skew 81.6 ps
     - +10.7
     - 0.0
     - +0.3
     - 0
     - 
     - 9,814.0
   * - Top rebuild, detailed route at 12 threads (top_route.rst)
     - ``fa0c9d1``
     - nrm_top
     - detailed route, 4 violations (M7 Rect Only on ``clk`` at its port) from the 6th iteration on; stopped
     - 
     - 
     - 
     - 
     - 4
     - 
   * - Top route repair stage (top_route.rst)
     - ``92c6a58``
     - nrm_top
     - detailed route, clean after the repair; extracted; flat clock report: tap spread 11.3 ps, insertion 605.5 ps, skew 173.1 ps (both missed)
     - -81.5
     - -13,905.9
     - -48.8
     - 
     - 0
     - 9,814.0
   * - Top clock balance trial on the routed top above (top_route.rst)
     - ``3582c63``
     - nrm_top
     - scratch session: threshold swaps of the top's tree (20), of data cells for setup (6), hold repair; top registers 458.1 to 549.6 ps; not routed
     - +2.6
     - 0.0
     - +10.0
     - 
     - 
     - 
   * - Top rebuild against the final abstracts, LVT top tree, global route (top_route.rst)
     - ``7426322``
     - nrm_top
     - global route; flat clock report on its tree stage: tap spread 4.2 ps, insertion 539.6 ps, skew 81.2 ps; scan shift 64 of 64 chains on its placement
     - +10.1
     - 0.0
     - +2.4
     - 0
     - 
     - 9,759.7
   * - Same build, detailed route, ECO (clock balance, threshold and hold repair; route in 4 sessions), finish (top_route.rst)
     - ``86d4ca0``
     - nrm_top
     - finish, GDS and views; flat clock report: tap spread 4.7 ps, insertion 565.2 ps, skew 83.0 ps; scan shift 64 of 64 chains; hold buffers 10.87%
     - +0.6
     - 0.0
     - +3.3
     - 0
     - 0
     - 10,027.9
   * - Full sign-off of the top, partial (top_route.rst)
     - ``86d4ca0``
     - nrm_top
     - signoff run: slack (hold at SS -7.18 ps, one scan input), electrical (260 slews at SS), clocks (clock slew at TT) and macros (pending row) fail; size, routing, drc and IR not yet reported
     - 
     - 
     - 
     - 
     - 
     - 
   * - Full sign-off of the top, complete (top_route.rst)
     - ``8e3f37f``
     - nrm_top
     - signoff run to its verdict, 79 minutes at -j 8: SIGNOFF FAIL; drc fails (M6.W.3 and M7.W.3 on the H-tree's double-width wires); size, IR, slack, clocks and electrical open; lvs and routing pass
     - +0.6
     - 
     - -7.18 (SS)
     - 
     - 42 markers
     - 10,027.9
   * - Top patch stage trial on the ECO database (top_route.rst)
     - ``f7fa938``
     - nrm_top
     - slew repair, hold repair, H-tree at three times the minimum width; route clean in one session; setup broken by the slew repair's buffers on detoured nets; not kept
     - -285.1
     - -31,380.4
     - -3.2
     - 
     - 0
     - 10,045.5
   * - Full sign-off of the top again, with the drc row pending (top_route.rst)
     - ``714f801``
     - nrm_top
     - SIGNOFF OPEN: every failure stands in signoff/pending (size, IR, drc, slack, clocks, electrical); 23 passed
     - +0.6
     - 
     - -7.18 (SS)
     - 
     - 42 markers
     - 10,027.9
   * - Top grid and tree trial from the power stage (top_route.rst)
     - ``6f12004``
     - nrm_top
     - global route; M5 0.216 um at 5.4 um, 10 um mesh, four-row stacks, H-tree at three times the minimum width, sink groups of 10 and 25 um; not in the flow
     - -117.2
     - -817.4
     - -28.8
     - 0
     - 
     - 9,642.9
   * - Top grid alone, from the tree stage (top_route.rst)
     - ``1e7b100``
     - nrm_top
     - global route; the grid and the H-tree rule of ``6f12004`` without the sink groups; branch ``trial-grid-only``
     - +10.0
     - 0
     - +3.0
     - 0
     - 
     - 9,749.1
   * - Top sink groups alone, from the tree stage (top_route.rst)
     - ``167ddf4`` and the tree change of ``065aea0``
     - nrm_top
     - global route; not in the flow (95.7 ps between neighbouring receive rows' clocks)
     - -22.0
     - -50.0
     - -15.3
     - 0
     - 
     - 9,526.0
   * - Top patch stage, first build (top_route.rst)
     - ``a2a7ea7``
     - nrm_top
     - patch route and finish; sign-off --only slack, electrical, clocks: slack passes, 27 slews, 424 clock pins
     - +0.1
     - 0
     - +0.7
     - 
     - 0
     - 10,041.4
   * - Top patch stage, second build (top_route.rst)
     - ``96c4456``
     - nrm_top
     - finish and views; sign-off slack passes, 7 slews; clock report skew 100.8 ps; flat hold -1.6 ps at FF
     - +4.0
     - 0
     - +3.5
     - 
     - 0
     - 10,041.4
   * - Full sign-off of the patched top (top_route.rst)
     - ``698feaa``
     - nrm_top
     - SIGNOFF OPEN: 25 passed (slack, drc, lvs, routing among them); open: size, IR, clocks, electrical
     - +4.0
     - 
     - +3.5
     - 
     - 0 markers
     - 10,041.4
   * - Top IR drop with the partitions' current along their straps, ``make ir-report`` (top_route.rst)
     - ``698feaa``
     - nrm_top
     - final database: 5.474% on VDD, 7.849% on VSS against 1.4% (missed)
     - 
     - 
     - 
     - 
     - 
     - 
   * - Top on the stronger grid, route repair (top_route.rst)
     - ``ee63ce2``
     - nrm_top
     - detailed route: 4 violations to 0
     - -75.7
     - -9,988.4
     - -47.2
     - 
     - 0 violations
     - 9,749.1
   * - Top on the stronger grid, ECO stage (top_route.rst)
     - ``ee63ce2``
     - nrm_top
     - ECO route stopped on DRT-1231 in four sessions; resumed in a fifth
     - +0.01 (repair)
     - 
     - +10.0 (repair)
     - 
     - 705 after iteration 1
     - 
   * - Sign-off IR check tried again, ``--only power,ir`` (top_route.rst)
     - ``698feaa``
     - nrm_top
     - SIGNOFF PARTIAL: power passes; IR 12.873% on VDD, 12.511% on VSS as before (``tool:`` row)
     - 
     - 
     - 
     - 
     - 
     - 
   * - Top on the stronger grid, ECO stage with the nets at grid-line pin ends freed (top_route.rst)
     - ``433211e``
     - nrm_top
     - ECO route clean in one session (46 nets freed first)
     - -4.8
     - -17.1
     - +4.9
     - 
     - 0 violations
     - 10,011.0
   * - Top on the stronger grid, patch stage (top_route.rst)
     - ``433211e``
     - nrm_top
     - patch route clean in one session; 36 slew misses
     - -1.4
     - -4.0
     - +6.4
     - 
     - 0 violations
     - 
   * - Top on the stronger grid, balance after the patch (top_route.rst)
     - ``ee63ce2`` to ``e1eadf6``
     - nrm_top
     - first run: fault in the router's callback; second: repair +0.2 ps, 6 nets left without wires; third: those nets routed again, clean
     - +0.2
     - 0.0
     - +6.4
     - 
     - 
     - 10,023.5
   * - Merged flow's top, finish and views (top_route.rst)
     - ``e1eadf6``
     - nrm_top
     - final database, GDS and views; the stage's own hold figure read before its constraints were read again (fixed in ``bab6031``)
     - +0.3
     - 0.0
     - +6.4
     - 
     - 0 violations
     - 10,023.5
   * - Merged flow's top: clock report, check-metrics, ``make ir-report``, flat timing (top_route.rst)
     - ``e1eadf6``
     - all
     - skew 83.5 ps, tap spread 12.3 ps (met); hold buffers 10.75% (missed); IR 1.338% VDD (met), 2.315% VSS (missed); flat hold at FF +1.1 ps (met)
     - +0.3 (flat)
     - 0.0
     - +1.1 (flat)
     - 
     - 
     - 10,023.5
   * - Merged flow's top, ``signoff run --only ir,slack,electrical,clocks`` (top_route.rst)
     - ``e1eadf6``
     - nrm_top
     - SIGNOFF PARTIAL: slack passes (30 items); electrical open (28 slews at SS)
     - 
     - 
     - 
     - 
     - 
     - 
   * - Top IR with four bump arrays (top_route.rst)
     - ``5d43340``
     - nrm_top
     - ``make ir-report``: 1.423% VDD, 1.576% VSS with the array kept (2.315% VSS before)
     - 
     - 
     - 
     - 
     - 
     - 
   * - Top full sign-off, merged flow's build (top_route.rst)
     - ``5d43340``
     - nrm_top
     - SIGNOFF FAIL: routing (127 spacing markers at the H-tree); size, IR, clocks, electrical open
     - +0.284
     - 
     - +6.429
     - 
     - 127 (sign-off routing)
     - 10,023.5
   * - Top fix stage: slews and the H-tree's spacing (top_route.rst)
     - ``19a0d15``
     - nrm_top
     - fix stage route clean (3,828 to 0 violations in five iterations)
     - +0.7
     - 0
     - +6.5
     - 
     - 0
     - 10,024.8
   * - Top partial sign-off after the fix stage (top_route.rst)
     - ``19a0d15``
     - nrm_top
     - SIGNOFF PARTIAL: slack passes; electrical 2 slews at SS; routing 117 spacing markers at the H-tree
     - +0.733
     - 
     - +6.485
     - 
     - 117 (sign-off routing)
     - 
   * - Top flat timing and clock report after the fix stage (top_route.rst)
     - ``19a0d15``
     - all
     - flat hold at FF -1.2 ps at four input ports; skew 83.5 ps, tap spread 11.3 ps
     - +0.7
     - 0
     - -1.2
     - 
     - 
     - 
   * - Lane after the RTL repairs, full sign-off (repairs.rst)
     - ``b002b35``
     - nrm_lane
     - SIGNOFF PASS
     - +19.0
     - 0
     - +9.2
     - 0
     - 0
     - 4,458.3
   * - Search after the RTL repairs, first full sign-off (repairs.rst)
     - ``0c0668d``
     - nrm_search
     - SIGNOFF FAIL: setup -0.463 ps at a bank A write-data pin; the reset bit's crossing unlisted
     - -0.5
     - -0.5
     - +4.4
     - 0
     - 0
     - 4,809.3
   * - Search after the setup swap, full sign-off (repairs.rst)
     - ``b002b35``
     - nrm_search
     - SIGNOFF PASS
     - +4.7
     - 0
     - +4.4
     - 0
     - 0
     - 4,809.3
   * - Top after the RTL repairs (repairs.rst)
     - ``b002b35``
     - nrm_top
     - detailed placement
     - -29.8
     - -81.3
     - -9.4
     - 
     - 
     - 
   * - Top after the RTL repairs, global route (repairs.rst)
     - ``b002b35``
     - nrm_top
     - global route; hold -23.5 ps, so no detailed route
     - -14.8
     - -29.8
     - -23.5
     - 0
     - 
     - 9,662.3
   * - Top, second hold round at global route (repairs.rst)
     - ``6a5e129``
     - nrm_top
     - global route
     - -14.8
     - -29.8
     - +2.5
     - 0
     - 
     - 9,687.7
   * - Top after the RTL repairs, detailed route and its repair (repairs.rst)
     - ``8ca9324``
     - nrm_top
     - detailed route, 0 violations after the repair; ECO stage stopped (DPL-0033)
     - -110.0
     - -46,379.8
     - -38.3
     - 
     - 0
     - 9,687.7
   * - Partitions' ECO stage again with the commit ``7aa28b5`` script (repairs.rst)
     - ``f7dec19``
     - nrm_lane, nrm_search
     - setup swap; no cell freed; databases byte for byte as before
     - +20.8, +4.7
     - 0
     - +9.2, +4.4
     - 
     - 0 violations
     - 4,458.3, 4,809.3
   * - Partitions' full sign-off with the bench of commit ``f7dec19`` (repairs.rst)
     - ``f7dec19``
     - nrm_lane, nrm_search
     - SIGNOFF PASS at both; search mutants 90% and 90%
     - +18.992, +4.662
     - 
     - +9.209, +4.404
     - 
     - 0 markers
     - 4,458.3, 4,809.3
   * - Top after the RTL repairs, ECO stage (repairs.rst)
     - ``f7dec19``
     - nrm_top
     - ECO route in one session; 2,951 hold buffers, 7,268 nets
     - -59.8
     - -1,250.5
     - +1.7
     - 
     - 0 violations
     - 9,952.7
   * - Top after the RTL repairs, patch, balance and fix (repairs.rst)
     - ``f7dec19``
     - nrm_top
     - fix stage's route; 2 nets over the slew limit
     - -75.4
     - -1,209.6
     - +6.3
     - 
     - 0 violations
     - 9,966.6
   * - Top setup repair by sizing after the fix stage, trial (repairs.rst)
     - ``5ad105c`` (flow/trials/setup_repair.tcl)
     - nrm_top
     - +2.3 ps on the extraction read again, then its route; not taken into the flow
     - -104.0
     - -659.1
     - +6.4
     - 
     - 0 violations
     - 9,969.6
   * - Top after the RTL repairs, finish and views; clock report, check-metrics, flat timing (repairs.rst)
     - ``f7dec19``
     - nrm_top
     - tap spread 7.8 ps, insertion 540.0 ps, skew 81.4 ps; hold buffers 10.89%; flat setup -75.4 ps, flat hold +4.3 ps at FF; ``clk`` partly unannotated
     - -75.4
     - -1,209.6
     - +6.3
     - 
     - 
     - 9,966.6
   * - Top full sign-off after the RTL repairs (repairs.rst)
     - ``f7dec19``
     - nrm_top
     - SIGNOFF FAIL: 21 passed (drc among them); failed: routing (clk open, 132 spacing markers), lvs (clk open), parasitics (clk), slack (setup), clocks (slew, port skew); open: size, ir, electrical
     - -75.38
     - -1,210
     - +6.345
     - 
     - 0 markers
     - 9,966.6

   * - Top closing ECO, run 1: margin 30 ps, clock leaves of both clocks raised (top_close.rst)
     - an earlier form of ``49724bd``
     - nrm_top
     - 639 nets on M4 to M7, ``clk`` routed again; 0 open nets
     - -17.4
     - -44.8
     - -32.9
     - 
     - 0 violations
     - 9,966.6
   * - Top closing ECO, run 3: ring_clk leaves only, hold buffers out, H-tree neighbours, straps (top_close.rst)
     - ``49724bd``
     - nrm_top
     - 698 nets raised, 300 hold buffers out, 55 and 181 nets routed again; 0 open nets, 0 nets beside the H-tree
     - -40.4
     - -701.9
     - -3.5
     - 
     - 0 violations
     - 9,944.7
   * - Top closing ECO, threshold swaps on run 3's extraction (top_close.rst)
     - ``c445e27``
     - nrm_top
     - 1,215 cells swapped, 1,209 of them near the IR drop's worst points
     - -24.8
     - -180.5
     - +1.5
     - 
     - 
     - 9,944.7

   * - Top after the closing ECO, finish and views; clock report, check-metrics, flat timing, IR, scan shift (top_close.rst)
     - ``c445e27``
     - nrm_top
     - tap spread 8.9 ps, insertion 548.2 ps, skew 83.7 ps; hold buffers 10.70%; flat setup -24.8 ps, flat hold +2.1 ps at FF; IR 1.357% and 1.372%; 64 of 64 chains shift
     - -24.8
     - -180.5
     - +1.5
     - 
     - 
     - 9,944.7
   * - Top full sign-off after the closing ECO (top_close.rst)
     - ``c445e27``
     - nrm_top
     - SIGNOFF FAIL: 21 passed (drc among them); failed: routing (14 spacing markers), lvs and parasitics (pending rows of the mended open only); open: size, ir, slack, clocks, electrical
     - -24.82
     - -180.5
     - +1.304
     - 
     - 0 markers
     - 9,944.7

   * - Top sizing stage after the closing ECO (top_close.rst)
     - ``547aa44``
     - nrm_top
     - 6 cells sized, 12 nets routed again; 0 open nets, 0 nets beside the H-tree
     - +11.9
     - 0
     - +1.5
     - 
     - 0 violations
     - 9,944.7
   * - Top after the sizing stage, finish and views; clock report, check-metrics, flat timing, IR, scan shift (top_close.rst)
     - ``547aa44``
     - nrm_top
     - tap spread 8.8 ps, insertion 547.5 ps, skew 83.6 ps; hold buffers 10.70%; flat setup +4.7 ps, flat hold +1.2 ps at FF; IR 1.357% and 1.372%; 64 of 64 chains shift
     - +11.9
     - 0
     - +1.5
     - 
     - 
     - 9,944.7
   * - Top full sign-off after the sizing stage (top_close.rst)
     - ``547aa44``
     - nrm_top
     - SIGNOFF OPEN: 24 passed, none failed; open: size, routing (14 spacing markers), ir (tool:), clocks (slew, port skew), electrical (slews on two nets)
     - +11.897
     - 0
     - +1.371
     - 
     - 0 markers
     - 9,944.7

   * - Top slew stage, trial 1: all 64 slow clock leaves buffered, clock gate clones sized (top_slew.rst)
     - an earlier form of ``5378557``
     - nrm_top
     - 94 buffers; register clock pins over 60 ps at SS 9, worst 69.5 ps; hold broken at 316 endpoints; not kept
     - -4.9
     - 
     - -51.0
     - 
     - 0 violations
     - 
   * - Top slew stage: 11 chosen leaves, lane 1's in_data[23] far loads (top_slew.rst)
     - ``5378557``
     - nrm_top
     - 13 buffers, 27 nets routed again; 0 open nets; clock pins over 60 ps at SS 411, worst 182.2 ps; five hold swaps
     - +9.9
     - 0
     - +1.6
     - 
     - 0 violations
     - 9,946.7
   * - Top after the slew stage, finish and views; clock report, check-metrics, flat timing, IR, scan shift (top_slew.rst)
     - ``5378557``
     - nrm_top
     - tap spread 4.1 ps, insertion 539.8 ps, skew 83.1 ps; hold buffers 10.70%; flat setup +4.7 ps, flat hold +3.1 ps at FF; IR 1.357% and 1.372%; 64 of 64 chains shift
     - +9.9
     - 0
     - +1.6
     - 
     - 
     - 9,946.7
   * - Top full sign-off after the slew stage (top_slew.rst)
     - ``5378557``
     - nrm_top
     - SIGNOFF OPEN: 24 passed, none failed; open: size, routing (14 spacing markers), ir (tool:), clocks (365 slew pins, worst 177.6 ps; port skew), electrical (net14033 at TT and FF)
     - +9.924
     - 0
     - +2.504
     - 
     - 0 markers
     - 9,946.7
   * - Partitions rebuilt from an empty build folder, full sign-off of each (top_port.rst)
     - ``8838704``
     - nrm_lane, nrm_search
     - SIGNOFF PASS at both, figures as in signoff.csv
     - +19.0, +4.7
     - 0
     - +9.2, +4.4
     - 0
     - 0
     - 
   * - Top rebuilt from an empty build folder, through the detailed route and route repair (top_port.rst)
     - ``8838704``
     - nrm_top
     - detailed route, 0 violations, 0 open nets; port registers up to +60.5 ps off the mean at every corner
     - -110.0
     - -46,379.8
     - -38.3
     - 0
     - 0
     - 

Records
-------

- trial_synthesis.rst: cell counts at the first synthesis and the sizing of ``GATHER_DEPTH``.
- gather_rates.rst: output and loading rates in the bench, before and after the fix.
- mutants.rst: the mutation test's survivors and the checks that answer them.
- search_timing.rst and top_timing.rst: retiming after placement.
- placement.rst: partition placement and the first clock trees.
- htree.rst: the H-tree trials at the top and the flat clock report.
- routing_attempt.rst: the first routing of the partitions, stopped, and its cause.
- routing_second.rst: the second routing, the search floorplan trials and the choice.
- lane_signoff.rst: the lane's full sign-off runs, before and after the ECO stage.
- search_floorplan.rst: floorplan B's detours and floorplan C.
- search_signoff.rst: the search partition's first full sign-off, the ECO stage's port reference,
  the global route's port repair, the ECO route's DRT-1231 stops, the retry in a fresh session
  and the sign-off PASS.
- top_route.rst: clock gates copied at the top, padding, the top's global-route overflow and its
  trials (the router's halved M6 over the partitions, the nets held at the central channel), the
  routing abstracts and the tree builder's rules, the M8 straps' zero-capacity rows, the clock gate
  clones without clock, the bench's assertions before reset, the converged global route, the
  routed top's clock balance, its complete sign-off run and the reading of each miss, the IR
  trials of the top's grid, the patch stage that was tried and not kept, the grid and the sink
  groups tried apart, the patch stage in the flow, the own IR check, the stronger grid routed,
  the cause of the ECO route's DRT-1231 stops, the bump arrays, the full sign-off of the merged
  flow's build and the fix stage.
- flat_timing.rst: flat timing of the assembled design on the top's tree stage (estimates).
- rebuild_check.rst: the partitions' global route rerun from the committed scripts, and the
  stages' thread counts.
- repairs.rst: the three RTL faults and their bench runs, the partitions' hold budgets, the
  partitions' layouts and full sign-off runs after them, the setup swaps, the top's new run through
  every stage, the setup repair trial by sizing, and the top's full sign-off with the open on
  ``clk``.
- top_close.rst: the open on ``clk`` and the open-net check of the route stages, the spacing
  markers beside the H-tree, the closing ECO's raised nets, hold buffers, straps and swaps, the
  sizing stage, and the top's full sign-off runs after them.
- top_slew.rst: the slew stage after the sizing stage, its trial and the choice of clock leaves,
  the top's checks and sign-off after it, and the trace of the spacing markers to router patches.
- top_port.rst: the rebuild from an empty build folder, the cause of the late port registers
  (a long feed with padding buffers in front of a receive row's clock gate copy) and the port
  stage.
- signoff.csv: the figures of the last recorded sign-off run of each level, written by
  ``signoff run ... --record``.
- pictures/: layout pictures of each level.
