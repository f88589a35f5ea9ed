Rebuild of the partitions from the committed scripts
====================================================

The partitions' routed builds (the cfc8582 flow) predate two changes to the global-route stage:
the clock-pin check (``flow/clock_pins.tcl``) and the per-level capacity adjustments
(``LAYER_ADJUSTMENTS``, unchanged at 0.25 for the partitions). Both change the stage's input hash,
so ``make`` on a partition reruns it. These runs check that the rerun writes the same database, so
that the routed partitions, their views and their sign-off runs still follow from the committed
files.

Each ran in a second worktree at commit ``ea1936e``, whose build folder held copies of the
partitions' build folders. Databases were compared byte for byte with ``cmp``.

.. list-table::
   :header-rows: 1

   * - Command (second worktree)
     - Build's thread count
     - Result
   * - ``make LEVEL=nrm_lane THREADS=4 global_route``
     - 4
     - ``6_2_global_route.odb`` identical; overflow 0
   * - ``make LEVEL=nrm_search THREADS=8 global_route``
     - 8
     - ``6_2_global_route.odb`` identical; overflow 0
   * - ``make LEVEL=nrm_lane THREADS=4 final_views``, ``make LEVEL=nrm_search THREADS=8 final_views``
     - 
     - nothing ran: every later stage's input hash was unchanged
   * - lane global placement at 4 threads (stamp removed)
     - 7
     - ``4_global_place.odb`` identical
   * - lane tree stage at 4 threads (stamp removed)
     - 7
     - ``6_1_cts.odb`` identical
   * - lane global route at 2 threads (stamp removed)
     - 4
     - ``6_2_global_route.odb`` identical

Each partition's floorplan stage also reran once, after the top's pin placement changed in
``flow/pins.tcl``; it wrote the same database, and the power stage did not run.

The detailed route and the ECO stage were not rerun at another thread count, so the flow now runs
them at each level's build count whatever ``THREADS`` is given: 4 for the lane, 8 for the search
partition and 12 for the top (``ROUTE_THREADS`` in ``mk/backend.mk``). The count first went into
the level settings files, which every stage's input hash reads; that change, since taken back,
reran the lane's synthesis, floorplan and global placement (at 7 threads) in the main build
folder, and detail placement's input came out unchanged, so it did not run. The top's stages were
not checked this way. A full ``make signoff`` from an empty build folder has not run.
