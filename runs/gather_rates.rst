Gather rates
============

The first run of the top-level bench on the full RTL (commit ``6b52c45``) matched every output beat
against the model but missed the output rate in ``test=gather`` and the loading rate in
``test=overlap``::

    gather chunk 0 (O3): 226 beats in 1205 cycles, 5.98 bytes a cycle
    gather chunk 2 (O5): 1126 beats in 2008 cycles, 17.93 bytes a cycle
    gather chunk 3 (C4): 234 beats in 1041 cycles, 7.18 bytes a cycle
    overlap: bank B loads 0.770 index beats a cycle
    FIGURE list_bytes_per_cycle 31.771

Cause. Per-cycle monitors of a traced build showed that the lanes and the merge delivered every
child word without an idle cycle. The search partition took a list view as soon as its index was
loaded, so pass 1 sent the offsets long before the chunk's data-done item, and pass 2 then waited.
In chunk 0 the offsets left at cycles 175 to 200, data done came at 1168 and child words began at
1180. The loader loop took 5 cycles against 4 credits, because a returned credit was spent one
cycle late.

Fix (commit ``3cd043b``). A list view with child output is taken only after its data-done item.
The ingress sends the data-done item ahead of the next chunk's loader items instead of stalling
the next header. Every returned credit is spent in the cycle it arrives, which brings the request
loop to 9 cycles, the item loop to 9 and the loader loop to 4.

.. list-table::
   :header-rows: 1

   * - Case
     - Before (B/cycle)
     - After (B/cycle)
   * - gather chunk 0 (O3)
     - 5.98
     - 31.88
   * - gather chunk 1 (O4)
     - 32.00
     - 32.00
   * - gather chunk 2 (O5)
     - 17.93
     - 31.98
   * - gather chunk 3 (C4)
     - 7.18
     - 31.93
   * - workload, list view
     - 31.771
     - 32.000
   * - workload, run-end
     - 32.000
     - 32.000
   * - bank B loading (beats a cycle)
     - 0.770
     - 0.992

Every gather chunk now leaves one beat a cycle. Chunks 0, 2 and 3 read below 32.00 only because
their offsets section ends in a partial word. The back-to-back figure, which has no target, fell
from 31.702 to 31.293, since list views now wait for their data between chunks.
