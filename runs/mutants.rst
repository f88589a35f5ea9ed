Mutant survivors
================

``signoff run --only lock,design,bench,coverage,mutants`` on each level (commit ``3cd043b``, one
draw each) met both bars and passed coverage, but left these survivors. Each got a bench check
that fails with it, or a reason why it cannot change an output. Every mutant was applied by hand
to a copy of the RTL and run through the bench.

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
