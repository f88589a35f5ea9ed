Design review
=============

The plan was reviewed before any design work by working concrete cases through it: chunk streams
against the data flow, resets and mode changes against the control plan, and areas and timing
against the floorplan and budgets. Four further cases were found later by reading the plan the
same way. Every fault found is listed below with the case that shows it.

.. list-table::
   :header-rows: 1
   :widths: 14 30 9 27 20

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1. Load and emit shared one set of memories
     - Run-end chunks of 1,024 runs of 8 bytes load in 257 beats and emit 256 words. Loading
       after emitting makes each header wait about 514 cycles, so output averages 15.9 bytes a
       cycle.
     - serious
     - The next chunk loads into the other lane half and the other index bank while the current
       one emits.
     - ``test=overlap`` (runs, Gather rates)
   * - O2. Run ends loaded at half rate
     - Bank A takes 128 bits a cycle, so 128 index beats take 256 cycles and the chunk takes 385
       cycles to load.
     - serious
     - Bank B loads a beat a cycle and takes a run-end chunk whenever bank A is busy. Bank A keeps
       its half rate, as the specification states.
     - ``test=overlap``
   * - O3. One output word could need two rows of one lane macro
     - 200 lists of 32 bytes at child offsets 4 + 160j put the tail of list j and the head of
       list j + 1 in one macro, one row apart. Output falls to 16 bytes a cycle.
     - serious
     - The gather is driven by source word. A lane reads each source word once and tags its
       piece with the output word, and the merge closes a word when all its bytes have arrived.
     - ``test=gather`` (runs, Gather rates)
   * - O4. Merge credit loop too short
     - With 1-byte values in 8-byte runs, eight words in a row come from one lane. One receive
       register and a four-cycle round trip give 8 bytes a cycle.
     - serious
     - Every credit loop is sized for its round trip, and the gather queue sits after the
       aligner.
     - ``test=gather``
   * - O5. One pass over the pairs deadlocks
     - 1,000 lists of 32 bytes need 126 offsets words first, while copy requests fill the lane
       queues after about 68 child words. The scanner stops near list 70 and the merge waits
       forever. Offsets also had no credit.
     - serious
     - Two passes over the pairs, the second starting before the first ends, and a credit loop on
       ``ofs_*``.
     - ``test=gather``
   * - M1. A core reset alone misread the stream
     - A reset at beat 700 of a 1,537-beat chunk leaves the DMA sending beat 703, which is
       decoded as a header. The egress drops ``m_axis_tvalid`` mid-packet.
     - serious
     - ``rst_n`` is the ARESETn of both streams, so both ends abandon the chunk, and the first
       beat after reset is a header.
     - ``test=resets``
   * - M2. Mode fields sampled half-changed
     - A field written from 01 to 10 through per-bit synchronizers reads 11 for one cycle, and a
       header taken then keeps 11. Partitions that meet one chunk 1,500 cycles apart can also
       see different values.
     - serious
     - A shadow copy crossed with one synchronized request, defaults crossed the same way, and
       one snapshot per chunk taken at the header.
     - ``test=ring``
   * - M3. A counter read met a core reset
     - With ``rst_n`` low for 10 us the read never gets its acknowledge. A reset in the cycle of
       the acknowledge clears the snapshot before the ring takes it.
     - serious
     - The snapshot and acknowledge follow the request alone, and a node answers a read of a
       core in reset with a fault reply.
     - ``test=steps``
   * - M4. Gated registers missed the reset
     - A counter gated by its enable and starting from all ones sees no edge during reset while
       idle, and reads 0xFFFFFFFF (X in four-state simulation).
     - serious
     - The clock-gate wrapper ORs its domain's reset into the enable.
     - ``test=resets``
   * - B1. Cell area figure too small for the lane
     - At 0.13 um2 a cell the lane planned 69 x 137 um. About 6,000 scan flops of 0.3645 um2 and
       13,000 other cells need about 3,300 um2, which is 65% of that outline.
     - serious
     - Areas are sized from flop counts (0.3645 um2 a scan flop, 0.085 um2 any other cell), and
       the outlines are redrawn from the first synthesis.
     - Synthesis and floorplan runs (runs, Trial synthesis and queue sizing)
   * - B2. Search step ended at a flop setup
     - The macros register their own address with 50 ps of setup. A register between the select
       and the macro makes each step two cycles and the lookup 16 cycles or more.
     - minor
     - The step ends at the macro's ``addr_in``, which leaves 515 to 570 ps for the compares and
       the select.
     - Lookup step timing at placement (runs, Search partition timing), and ``test=latency``
   * - C1. A gather could read a lane row before its data was written
     - A write still waiting behind reads in a lane's write buffer has returned its credit, so
       the data-done item goes out and the first request reads the previous chunk's row.
     - serious
     - Write credits return only after the SRAM write, and the data-done item holds a chunk's
       first request.
     - ``test=overlap``
   * - C2. A core reset alone lost the modes or never ended
     - After ``MODE`` is written, a core reset with the ring idle either reloads the reset value
       or waits forever for a mode transfer that the ring never starts.
     - serious
     - The ring node sends its value again on a core reset, and the core leaves reset only after
       taking it.
     - ``test=resets``, ``test=steps``
   * - C3. Stream ports behind the clock tree
     - A port register at the end of a 530 ps tree launches at 530 ps. About 100 ps to the pin
       and 375 ps of outside delay give about 1,005 ps against 937.5 ps.
     - serious
     - The port budgets count from the mean clock arrival at the port registers and are timed
       with propagated clocks. The chip matches its stream clocks to that arrival, which the
       block's Liberty view gives.
     - Sign-off timing after clock tree synthesis, not yet run
   * - C4. Lists held in one lane ran at half rate
     - Lists of 32 bytes whose source words all lie in one lane, with a destination that is not
       word aligned, split every source word over two output words. Two pieces a word halve the
       lane's rate.
     - serious
     - A rotated source word travels as one piece with its split point, and the merge writes
       both output words in one cycle.
     - ``test=gather``

The other bench runs cover no single finding. ``test=workload`` measures the sustained rates,
``test=latency`` checks the lookup (at most 15 cycles) and the child gather (exactly 12 cycles),
and ``test=stalls`` holds the egress back at random.
