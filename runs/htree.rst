First H-tree at the top
=======================

``flow/top_clock.tcl`` built the top's clock on a copy of the top's global placement (commit
``0413362`` scripts, the database legalised but not scan-stitched), and the run stopped before
its timing repair. ``scripts/clock_report.tcl`` then timed the clock flat at SS, with the top's
database and the lane's and search partition's clock-tree databases, on estimated parasitics.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
   * - Arrival spread across the five taps
     - at most 20 ps
     - 4.9 ps (237.9 to 242.8 ps)
   * - Insertion delay to any register
     - at most 595 ps
     - 664.7 ps (missed)
   * - Skew across all registers
     - at most 100 ps
     - 136.1 ps (missed)

The tree runs from the ``clk`` pin up the channel beside ``u_search`` to the central channel and
splits west and east to one tap buffer at each partition's clock pin, with BUFx16f on the trunk
and BUFx12f at the taps. Three taps (lane 2, lane 3 and search) are moved 12 to 27 um along the
channel so that their wires match the longest. Before matching the taps spread over 23.4 ps.
Moving one tap buffer to the west edge (``tests/cases/bad_tap_far.tcl``) gives a spread of 187.8 ps,
and the report fails as it should.

Cause of the misses. The taps arrive at about 240 to 260 ps against the plan's 200 ps, four buffer
stages and about 300 um of wire at SS, and the partitions' trees are padded to 330 ps, so the
latest registers sit near 665 ps. The latest are behind the item buffer's clock gates, one
ICGx1 driving 293 flops at a leaf slew of 161 ps. The earliest are the lane SRAMs' clock pins at
528.6 ps. The partitions' trees reach 257 ps (lane) and 280 ps (search) before padding, so a
common latency near 260 ps would take about 70 ps off the insertion, and smaller gated groups
would shorten the tail.

Second H-tree
-------------

``flow/top_clock.tcl`` ran again on the top's detailed placement of commit ``aeac920`` (partitions
at the lower common latency of 285 ps, the search core still square), with the partitions' placed
views. It was stopped during its setup repair, because the search partition's floorplan changed
and the top must be built again. From its reports (``6_1_cts.htree.txt``, ``6_1_cts.skew.txt``)::

    tap spread at SS, round 3: 1.8 ps (before legalization)
    tap spread at SS: 11.7 ps (after legalization and padding)
    top registers at SS: mean 568.4 ps, padded to a target of 562.7 ps
    stream port registers: 1102, from -17.5 to 8.3 ps off the mean
    latest register: u_merge.u_items.credit_ofs at 615.1 ps

The tap spread meets its 20 ps limit. The insertion delay to the latest top register is 615.1 ps,
still over 595 ps, because the taps arrive at 252 to 263 ps and the top's branches are padded to
the partitions' latency on top of that. Skew across all registers was not measured flat, since
the partitions had no routed databases yet.

Third H-tree
------------

The top was placed again against floorplan C of the search partition (commit ``d35b3da`` flow,
channels 9.91 to 9.96 um). The H-tree was then developed on copies of that placement, with the
lane's final views and the search partition's final views from before its last ECO stage, each
run stopped after the padding of the top's registers. These are trials, not the flow's build.

Regional branches on the H-tree's root slowed every tap, from about 250 ps to 343 to 371 ps in
the first matching round, since the root then drove four long branch wires as well. The top's
registers now have a feed buffer of their own at the clock port.

Padding each regional subtree as a whole, stopped where its latest register would pass 570 ps,
left the stream port registers from -115.3 to +46.2 ps off the mean arrival, against the 47 ps
that sign-off allows, because the subtrees spread over 40 to 180 ps. The padding now walks the
tree and pads the highest driver whose registers arrive within 20 ps of each other, after the
delay that a subtree's registers can share. A first attempt took 18 ps a pad and overshot by
about 100 ps, so the pad's delay is now measured on the design first (36.4 ps for BUFx4 at SS).
A timing query after each inserted pad walked every endpoint again and took over 15 minutes, so
the arrivals are now read once a round.

With the committed script (three rounds, 167 pads)::

    htree_top_west_upper:  250 registers at SS from 504.2 to 575.9 ps, mean 530.7 ps, target 539.6 ps
    htree_top_west_lower:  463 registers at SS from 532.8 to 538.0 ps, mean 535.5 ps
    htree_top_channel:    1232 registers at SS from 494.4 to 558.5 ps, mean 537.1 ps
    htree_top_east_upper:  601 registers at SS from 501.0 to 563.3 ps, mean 542.7 ps
    htree_top_east_lower: 6967 registers at SS from 514.5 to 635.4 ps, mean 539.7 ps
    htree_top_south:      2861 registers at SS from 502.3 to 556.8 ps, mean 533.7 ps
    top registers (12,374): 1% at 514.5 ps, median 537.7 ps, 99% at 597.0 ps, latest 635.4 ps

The tap spread was 3.8 ps before legalization. The latest registers are the stored words of the
merge's receive rows for lanes 0 and 1 (``u_merge.g_lane[0].u_receive.g_row[3].stored``), whose
clock-gated subtrees are five buffer levels deep and end in buffers that the tree builder's net
repair added on long leaf nets. They cannot be padded earlier. A trial with a separate branch for
each region's clock gates left them at 635.7 ps and was dropped. Insertion delay (635.4 ps
against 595 ps) and skew among the top's registers (141 ps against 100 ps) are therefore still
missed. The clock-tree stage of the flow on the same placement, with the earlier four-region
script, found 9,952 hold endpoints at a WNS of -143.5 ps, the worst on a scan input in the same
receive rows (``u_merge.g_lane[1].u_receive.g_row[0].stored[55]/SI``), and inserted 14,879 hold
buffers. Scan hops between subtrees of different latency cause most of them. That run then
stopped on a script edited while it ran, and wrote no database.
