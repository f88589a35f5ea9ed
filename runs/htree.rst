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
