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

Records
-------

- trial_synthesis.rst: cell counts at the first synthesis and the sizing of ``GATHER_DEPTH``.
- gather_rates.rst: output and loading rates in the bench, before and after the fix.
- mutants.rst: the mutation test's survivors and the checks that answer them.
- search_timing.rst and top_timing.rst: retiming after placement.
- placement.rst: partition placement and the first clock trees.
- htree.rst: the first H-tree at the top and its flat clock report.
- routing_attempt.rst: the first routing of the partitions, stopped, and its cause.
- pictures/: layout pictures of each level.
