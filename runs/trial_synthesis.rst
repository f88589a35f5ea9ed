Trial synthesis and queue sizing
================================

The first synthesis of every level ran on commit ``c60bbd4`` with ``GATHER_DEPTH`` at 16, the
merge's item buffer at 16 and its receive buffers at 6 rows a lane. The counts are from
``build/LEVEL/synth_stats.txt`` (``make synth``), with flops mapped to ``DFFHQNx1`` before the scan
swap.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops
     - Other cells
     - All cells
     - Cell area (um2)
     - Plan (cells)
   * - nrm_lane (each of four)
     - 8,068
     - 23,758
     - 31,826
     - 4,386
     - 19,000
   * - nrm_search
     - 4,220
     - 25,704
     - 29,924
     - 3,735
     - 22,000
   * - nrm_top
     - 16,831
     - 45,909
     - 62,740
     - 9,192
     - 12,000
   * - all levels
     - 
     - 
     - 219,968
     - 
     - 110,000

The lane's gather queue was 4,832 of its flops and the top's buffers about 12,000 of its flops.
``SDFHx1`` and ``DFFHQNx1`` have only an inverted output, so about 0.6 inverters come with each flop,
which the plan's count did not allow for.

The queue depths were then sized from the credit round trips measured in the bench (see the
record "Gather rates"). ``GATHER_DEPTH`` is the sizing parameter, and the statement of work asks
for the value in 8 to 24 that brings the total nearest 110,000 cells. That would be 8, but at 8
the request loop of 9 cycles leaves a lane one request short, and a single-lane stream (the
``test=gather`` case of 1-byte values in 8-byte runs, and the run-end chunks of
``test=workload``) then takes 287 cycles for 256 beats. We set it to 9, the smallest depth that
keeps every rate. The item buffer went to 9 and the receive buffers to 4, also the smallest that
keep every rate.

.. list-table:: After sizing (commit ``3cd043b``, ``GATHER_DEPTH`` 9)
   :header-rows: 1

   * - Level
     - Flops
     - Other cells
     - All cells
     - Cell area (um2)
   * - nrm_lane (each of four)
     - 5,952
     - 16,207
     - 22,159
     - 3,184
   * - nrm_top
     - 12,382
     - 33,129
     - 45,511
     - 6,797

With the search partition unchanged at 29,924, all levels come to about 164,000 cells, 49% over
the plan. The total is still off for two reasons that no sizing parameter moves. The merge needs
four receive rows a lane and nine item rows to keep one beat a cycle across the partition edge,
7,500 flops that the plan's 5,000 flops for the top did not count, and every flop brings an
inverter on ASAP7. The top's count is over the sign-off bar of the locked limits (1.5 times
24,000), which stands as a listed miss.
