Top-level timing at global placement
====================================

Global placement of ``nrm_top`` with the partitions as hard macros (ideal clocks, SS, 5% OCV)
missed by 137 ps on commit ``8005317``::

    setup at SS: WNS -136.9 ps, TNS -125304.7 ps
    hold at FF: WNS -7.8 ps, TNS -247.2 ps

Cause. Three paths of the merge. The item buffer's read pointer selected the oldest item through
its row mux into the send decision, which enabled 256 output flops. The window's 9-bit head was
subtracted from each piece's tag to decide whether the piece could be taken, and that decision
fanned out to about 1,024 byte-enabled flops a lane. One local reset flop drove the synchronous
reset of all 1,152 window flops.

Fix (commit ``540a95e``). The head became a two-bit slot with registered open-word numbers, and
every receive entry carries whether its words are open, so the take decision and the byte enables
start from flops. The oldest item's kind, last and keep sit in a head register loaded a cycle
ahead. The window's reset is folded into the slot clear.

.. list-table::
   :header-rows: 1

   * - Build
     - Setup WNS at SS
     - Setup TNS
     - Hold WNS at FF
   * - Before, commit ``8005317``
     - -136.9 ps
     - -125,305 ps
     - -7.8 ps
   * - After, commit ``540a95e``
     - -82.7 ps
     - -5,300 ps
     - not repaired yet

What is still open. 256 endpoints fail, all on the send-and-clear loop of the window: ``head``,
the head word's completeness, ``send``, and the clear of the 288 flops of the sent word. Working
the completeness out a cycle ahead would cut it, since the 12-cycle gather leaves no room for a
pipeline stage there. The same netlist read between -102 ps and -137 ps with different partition
views, so wire estimates at this stage move the figure by about 40 ps.

Detailed placement of the top
-----------------------------

With sixteen chains of its own (commit ``5b6127d``), the top was taken through detailed placement
and scan stitching on the rebuilt partitions, on 8 threads. Setup repair in detailed placement
closed the rest of the gap::

    4_global_place: setup at SS: WNS -115.1 ps, TNS -18840.5 ps
    5_detail_place: setup at SS: WNS 0.6 ps, TNS 0.0 ps
                    hold at FF: WNS -12.0 ps, TNS -793.2 ps   (ideal clocks, before hold repair)

The core is 295.87 x 337.50 um, with the partitions' macros taking 78.5% of it. The top's 13,200
flops form fifteen chains of 825 flops on ``clk`` and one on ``ring_clk``. The target check
passed 43 items and failed three channels at 10.00 to 10.01 um, because ``place_macro`` rounds
each partition onto the routing tracks. A rerun with the channels asked for at 9.9 um failed
detailed placement (DPL-0036), so they stay at 10 um, and the three channels stand as a listed
miss until the partitions are placed on a grid that keeps them within 10 um.
