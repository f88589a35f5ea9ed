Partition placement and first clock trees
=========================================

Both partitions were floorplanned from their measured area at 56% and placed with the project
flow (``make place``), then taken through the clock tree and, for the lane, global routing
(``make global_route``), on 4 threads. The lane's RTL is that of commit ``3cd043b`` with
``GATHER_DEPTH`` 9, and the search partition's that of commit ``3540e16``. Figures are from
``build/LEVEL/reports/*.timing.txt``, at SS with 5% OCV and 28 ps of setup uncertainty, and hold
at FF.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Other
   * - nrm_lane
     - detailed placement, ideal clocks
     - +49.7 ps
     - 0
     - -1.7 ps
     - core 76.25 x 152.55 um, 55.6% at floorplan, ten chains (nine of 650 flops on ``clk``, one
       of 102 on ``ring_clk``)
   * - nrm_lane
     - clock tree
     - -57.7 ps
     - -114.9 ps
     - +4.5 ps
     - mean insertion 323.1 ps, hold buffers 7.19% of cell area, SLVT 0.8%
   * - nrm_lane
     - global route
     - -58.5 ps
     - -116.5 ps
     - +4.1 ps
     - no overflow, mean insertion 331.5 ps, hold buffers 7.51%
   * - nrm_search
     - detailed placement, ideal clocks
     - -1.8 ps
     - -1.8 ps
     - +14.8 ps
     - core 141.53 x 141.75 um, 55.7% at floorplan, eight chains (seven of about 588 flops on
       ``clk``, one of 100 on ``ring_clk``)
   * - nrm_search
     - clock tree
     - +1.9 ps
     - 0
     - +5.0 ps
     - mean insertion 344.9 ps, hold buffers 1.55%, SLVT 1.0%

The two trees were built to one latency target of 330 ps and came out 14 to 22 ps apart, within
the skew budget at the partition edges. The lane lost 108 ps of setup slack from placement to the
clock tree. Its worst paths after the tree end at the SRAM inputs, whose 50 ps of hold at every
corner took most of the lane's hold buffers, so the hold repair pushed setup there. The lane's
detailed route had not finished when this record was written, and no level has a routed
database, a GDS or a full sign-off run yet.

After these runs, placement blockages of 1.08 um were added around every macro (commit
``0413362``). They change the floorplans, so the figures above are from the floorplans without
them, and every level must be rebuilt.

Rebuild with keep-outs and macros on the track grid
---------------------------------------------------

Both partitions were rebuilt from synthesis on commit ``5b6127d`` (``make place LEVEL=nrm_top``,
8 threads, which places the partitions first). Both place legally, and
``scripts/check_targets.py`` passes on their floorplans and detailed placements (68 and 71 items).

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Utilization at floorplan
     - Setup WNS at SS
     - Hold WNS at FF
     - Cells
   * - nrm_lane
     - 76.25 x 153.36
     - 55.3%
     - +63.1 ps
     - -1.6 ps (before the tree)
     - 24,816
   * - nrm_search
     - 141.53 x 142.56
     - 55.4%
     - +3.4 ps
     - +14.9 ps
     - 35,742
