Mutant survivors
================

The full sign-off runs of the lane and the search partition at commit ``b002b35`` (one draw each)
met both mutant bars, but left the survivors in the last four rows, beside three that were already
listed (the walker's refill bound, the lane 1 walk select and bit 19 of the pieces-sent counter).
The other rows come from an earlier draw at commit ``3cd043b``. Each survivor got a bench check that
fails with it, or a reason why the ports cannot show it, except bit 19 of the counter. Every mutant
was applied by hand to a copy of the RTL and run through the bench.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Verdict
   * - ``counter_port``, snapshot retaken while the request is high
     - Caught. The ring run reads moving counters while a 1,536-beat chunk streams and bounds how
       late the counted events may be.
   * - ``ring_node``, ``hold_started`` inverted
     - Caught. Counter reads of an idle core must take the same number of ring cycles at every
       node (16, the mutant gives 18).
   * - ``search_control``, ``scanning`` stuck at 1
     - Caught. The latency run sends a child-only list view twice and checks the top's
       ``LATENCY`` of 12 both times (16 with the mutant).
   * - ``search_less``, walker entry 2, bit 25
     - Caught. Runs either side of 2^24, 2^25 and 2^31 pass through every window entry.
   * - ``search_offsets``, prefix bit 14 stuck at 0
     - Caught. A list view whose offsets pass 16,384.
   * - ``search_lookup``, read enable stuck at 1; ``nrm_search``, bank read enable stuck at 1
     - No output can change. They add reads of an idle bank that no unit takes, and writes keep
       priority on the macro address.
   * - ``search_lookup``, bit 2 of the step count inverted
     - No output can change. The lookup always takes eight steps, and eight steps of the mutated
       count end on the same value, 9. The latency run now checks the search ``LATENCY`` is
       exactly 10.
   * - ``search_offsets``, ``row1`` without reset
     - No output can change. ``row1`` follows a read enable that is 0 from the first reset cycle.
   * - ``search_walker``, refill loop bound
     - No output can change. The extra entry is overwritten by the refill before the walker steps.
   * - ``search_copy``, ``arrive`` stuck at 1 in ``row_empty``
     - No output can change. ``row_empty[0]`` is read only while its row is valid, and every row
       that becomes valid loads the same value.
   * - ``search_issue``, lane 1 walk select stuck at 0 for ``req_rot``
     - No output can change. Walker and copy requests never meet in one cycle, and replicate pieces
       ignore ``req_rot``.
   * - ``clock_gate``, reset dropped from the enable (a gather-queue entry)
     - No output can change. The entries hold payload only, and an entry is read only after it
       has been written since the reset.
   * - ``nrm_lane``, bit 19 of the pieces-sent counter
     - Still a survivor. Reaching bit 19 takes 524,288 pieces, over 5 s of simulation, which the
       bench's budget does not allow. The bars allow for long counters.
   * - ``search_banks``, ``holds_high`` of macro B1 stuck at 1
     - No output can change. B1 is also read when the late select picks a high row that bank A or B0
       holds, and no unit takes that data, because each takes a row only in the cycle after its own
       read and from the macro that holds it. A write keeps its enable and address on B1.
   * - ``search_banks``, ``write_b`` term of B1's ``enable_low`` stuck at 1
     - No output can change. B1 then reads its low row in every cycle without the high select, and
       for the same reason that data is never taken. The write term of the address mux is
       unchanged, so writes go where they should.
   * - ``search_less``, step compare of B1, bit 2 of ``a`` read as 0 in the generate term
     - Caught. The overlap run, after its own chunks, sends run-end chunks whose slice offset lies 0 to 7 above the last run
       end of a row, both in one group of eight, each once alone into bank A and once behind a
       chunk that holds bank A, so into bank B. When the last run end of an odd row of bank B lies 1
       to 3 below the offset, in an aligned group of four with bit 2 set, the mutant stops the
       lookup one row short and the first output word is wrong.
   * - ``counter_port``, ``request_seen`` inverted in the copy condition (search partition, lane)
     - No port behaviour can tell it apart. The snapshot and its reset bit are copied in every cycle
       until the synchronized request rises, so they hold the values of one ``clk`` cycle earlier,
       still after the request was raised. The interface bounds the copy only by the frame's
       arrival and return in ``ring_clk`` cycles, so no check written from it can see one ``clk``
       cycle.
   * - ``mode_capture``, ``copied`` set without a copy (top)
     - No port behaviour can tell it apart. ``copied`` differs only when the synchronized request
       is still low in the core's first cycle out of reset. A core reset of the minimum length
       gives node 0 the time to raise the request, so the core copies in that cycle with or
       without the mutant. The reset_mode run now checks that a list view sent 0 to 5 cycles
       after ``s_axis_tready`` rises follows the ``MODE`` that a core reset alone kept, and it
       passes with the mutant.

Each netlist mutant acts at one instance, so the RTL copy took it at that instance alone: the step
compare of source 2 in the lookup, the select logic of macro B1, and the counter port of the search
partition or of lane 0. The search partition's ports were also traced cycle by cycle through every
bench run with each ``search_banks`` mutant, and they matched the unmutated RTL.

The counter port mutant copies the reset bit from the same edge as the value, so the pair stays
whole. A core reset that starts between the two edges then returns the snapshot from before the
reset where the unmutated RTL returns a fault, and the interface allows either (Gehlenite-NRM
interface, section "Counter reads and resets"). At the end of a reset there is no difference in the partitions, because a node
starts a counter read only once it sees the core out of reset, which is ``ring_clk`` cycles after
the counters left it.

With the mutant in the search partition's lookup, the overlap run fails in its lookup chunks
(they follow the overlap chunks in the same run, since sign-off's bench takes at most 12 runs):

.. code-block:: text

   +test=overlap   FAIL    0.19 s  BENCH FAIL output mismatch in chunk 56 beat 0 (test overlap,
   case lookup, cycle 23367, 21918715)

It passes on the unmutated RTL in 0.25 s (30,066 cycles). The other runs pass with the mutant, as
they did before.

The top's mutation draw left the ``copied`` survivor in the mode capture. We traced the request
into the mode capture through all 12 bench runs on the unmutated RTL. In each of the 647 core
resets that ended with node 0's stale flag clear, the synchronized request had been high for at
least 14.07 ns when the mode capture left reset, so the core took node 0's value in its first
cycle and the mutant follows the same states. The worst case agrees. Node 0 raises the request on
the fourth ``ring_clk`` edge after the core-in-reset status rises, which with the synchronizers
is about 25 ns after ``rst_n`` falls, and the mode capture leaves reset no earlier than 38 ns after
it (Gehlenite-NRM specification, section "Resets").

Only a core reset shorter than the interface's minimum shows the mutant. In a copy of the bench
whose new check holds ``rst_n`` low for 14 ``clk`` cycles, reset_mode fails with it:

.. code-block:: text

   +test=reset_mode +seed=8   BENCH FAIL output mismatch in chunk 0 beat 0 (test reset_mode,
   case reset_mode, cycle 265, 249039)

With 15 cycles it passes, and the unmutated RTL passes the same copy with 10 cycles. The interface
gives no behaviour below the minimum of 40 ``clk`` cycles (Gehlenite-NRM interface, section
"Resets"), so the bench keeps its resets at that length. With the new check reset_mode takes
0.24 s for 20,370 cycles, against 0.22 s for 19,624 cycles before, and the other runs are unchanged.
