Gehlenite-NRM specification
===========================

Gehlenite-NRM takes Apache Arrow column chunks in run-end or list-view encoding and streams out
their dense forms. The analytics offload chip carries eight of them, one for each x32
LPDDR5X-8533 channel, and each must keep up with its channel's 34.1 GB/s. With a 32-byte datapath
that needs 34.1 GB/s / 32 B = 1.0667 GHz, so the core clock period is 937.5 ps.

The block is a top level (``nrm_top``) with five hardened partitions: four lanes (``nrm_lane``,
instances ``u_lane0`` to ``u_lane3``) and one search partition (``nrm_search``, ``u_search``).
It holds 22 SRAM macros. The ports, chunk format, output format and ring registers are in the
interface document (Gehlenite-NRM interface). This document explains how the block works inside,
and gives the numbers that verification and the physical design need.

Data flow
---------

A chunk enters on the ingress stream. The top's ingress decodes its header, picks an index bank
in the search partition and a half of every lane bank, and sends the index section to the search
partition and the data section to the lanes. Data word ``d`` goes to lane ``d mod 4``, row
``base + d / 4``, where ``base`` is 0 or 128 for the half the chunk was given.

The search partition then works out, for every output word, which bytes of which data words form
it. It sends gather requests to the lanes, and each lane reads one 32-byte row, rotates or
replicates it, and sends the resulting piece to the merge in the top. The merge puts the pieces
of each output word together and sends the word out on the egress stream. Offsets of a list view
are computed in the search partition and sent to the merge directly.

The next chunk loads while the current one is emitted, into the index bank and lane half that the
current chunk does not use. Both are freed when a chunk's last output beat has left. At most two
chunks are in the block at once.

Storage
-------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Memory
     - Macros
     - Use
   * - Lane bank
     - 4 x 256x64 in each lane, one 256-bit row at each address
     - Values or child data. Two halves of 128 rows. A chunk with at most 512 data words takes a
       free half; a larger one waits for the whole bank.
   * - Index bank A
     - 2 x 256x64 side by side, one 128-bit row (four run ends) at each address
     - Run ends only. Row ``r`` holds run ends ``4r`` to ``4r + 3``; macro A0 has the first two,
       A1 the last two.
   * - Index bank B
     - 4 x 256x128
     - Pairs: row ``r`` holds pairs ``8r`` to ``8r + 7``, two in each macro (B0 to B3 in order).
       Run ends: row ``r`` (run ends ``4r`` to ``4r + 3``) is in macro ``B(r mod 2)`` at address
       ``r / 2``.

A list view always goes to bank B. A run-end chunk goes to bank A when it is free, and otherwise
to bank B. One index beat holds eight run ends, two rows. Bank B writes both rows in one cycle,
into its two macros, but bank A needs two cycles for them. The loader's credits therefore slow the
ingress to half rate while it loads bank A, and to full rate for bank B. One beat of pairs is half
a row of bank B and is written in one cycle.

The macros are single-port. The index bank that a chunk loads into is never the one that the
search engine reads, so the search partition's write buffers only smooth bank A's half rate. In a
lane, the gather reads of the current chunk and the data writes of the next one share the macros.
Reads go first, and writes wait in a four-row write buffer. A lane returns a write credit only once
the row is in the SRAM. The ingress sends the loader a "data done" item for a chunk once all of its
data writes have returned their credits, and the search partition sends no gather request for a
chunk before that item.

Ingress
-------

The ingress has an input register slice, a header decoder, the section router, the lane write
distributor and the search loader. It keeps two resource flags for the index banks and two for
the lane halves, and a queue of the resources held by each chunk in the block, oldest first. It
holds a header (``s_axis_tready`` low) until ``MODE.ingress_enable`` is set and the chunk's bank
and half are free. It then copies ``MODE`` into the chunk's descriptor.

The descriptor is the header with these fields added in its reserved bits, and it goes to the
search partition as loader item 1:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 144
     - ``bank``
     - 0 bank A, 1 bank B.
   * - 146:145
     - ``half``
     - 0 rows 0 to 127, 1 rows 128 to 255, 2 the whole lane bank.
   * - 161:160
     - ``list_format``
     - Copy of ``MODE.list_format``.

Index beats follow as loader items 0, and the data beats go to the lanes. Each lane takes one write
in every fourth data beat, and has four write credits, which cover its round trip of about five
cycles. Once the last data beat's credit is back from every lane, the ingress sends loader item 2
(data done), and only then decodes the next header. The merge tells the ingress when a chunk's
last output beat has left, and the ingress frees that chunk's bank and half.

Search engine
-------------

A run-end lookup finds the first run of the slice: the smallest ``i`` with
``run_end[i] > offset``. The engine takes a chunk once its index section is written and the
previous chunk has issued its last request. It then searches by successive approximation over the
rows, one bit of the row number in each of eight steps, and reads the row it found once more.

Each step is one cycle. It starts at the macro's clock pin, goes through the macro read of one
row, four 32-bit compares against ``offset`` and the next-address select, and ends at the macro's
``addr_in``. There is no register between the select and the macro, because one would make each
step two cycles. At step ``b`` (7 down to 0) the row read is ``r + 2^b - 1``, where ``r`` is the
number of rows already known to end at or below ``offset``. If that row's last run end is at most
``offset``, ``r`` becomes ``r + 2^b``. Both next addresses are formed ahead of the compare, so the
compare only selects. Rows at or beyond ``ceil(index_count / 4)``, and entries beyond
``index_count``, count as larger than any offset and are not read. After the eight steps, the final
read of row ``r`` and its four compares give ``i``.

The lookup takes 10 cycles from taking the chunk to knowing ``i``: one to start, eight steps and
the final read. The limit is 15 cycles. The search node's ``LATENCY`` register reports the last
lookup's count, and an assertion in the search engine checks it.

Run walker
----------

The walker turns the runs of the slice into requests, one output word at a time. Output word
``k`` covers the logical indices from ``offset + k*E`` to ``offset + k*E + E - 1`` with ``E = 32 /
w``, clipped to the slice. The walker keeps a window of the next eight run ends, refilled by
reading one row a cycle, and a current position inside the word.

In each cycle it looks at the next four run ends. Those that fall inside the rest of the word are
boundaries, and the word's bytes between them take the values of consecutive runs ``v0`` to
``v0 + 4`` at most. If four boundaries fall inside, the step stops at the fourth, and the word
takes another step. With runs of at least 8 bytes no word holds more than four boundaries, so
every word takes exactly one step, and output runs at 32 bytes a cycle. The window then moves on by
the number of runs that ended.

The values of one step lie in at most two consecutive data words, because they span at most 40
bytes that start on a multiple of ``w``. Consecutive data words are in different lanes, so a step
sends at most one request to each of two lanes, in one cycle, with the same boundaries. The lane
holding the earlier data word gets ``req_second = 0``, the other ``req_second = 1``.

List scanner
------------

A list view is scanned twice, because the offsets must leave before the child data, while the
requests for child data fill the lanes' queues. One pass would deadlock once the queues are full
and the merge still waits for offsets.

The first pass reads one row (eight pairs) a cycle from the slice's first list, and forms the
running prefix sum of the sizes. It sends the offsets eight to a word to the merge, as items of
kind 0 with their ``keep`` and ``last`` bits. The last offset is the child section's length, so
the scanner knows it, and whether the child section is empty, when it forms the last offsets word.

The second pass reads the pairs again and recomputes the same prefix sum, which gives each list's
destination byte ``O_j * w`` in the child section. For each list it issues the requests for the
data words that the list touches, at most two a cycle and at most one to each lane. For a list
with source byte ``s``, destination byte ``d`` and data word ``W``, the request has ``rot = (d -
s) mod 32``, the list's bytes of that word as ``src_lo`` and ``src_hi``, and ``tag`` the output word
of byte ``32W + d - s``, floored. One data word then feeds at most two output words, and a lane
sends it as one piece. Lists of at least 32 bytes touch at most two data words for each 32 bytes
after the first, so the scanner issues one list a cycle or better.

The second pass starts while the first is finishing, so that child data follows the last offsets
word without a gap. The merge holds up to 16 offsets words, so the first pass can run ahead of the
egress, and the second pass starts once the first has read its last row. With an offsets section
of at least 16 words and the egress ready, there is no idle cycle between the sections.

Output items
------------

The search partition sends the merge one ordered stream of items on ``ofs_*``. Every output word
of every chunk has a number, counted from 0 after reset over all chunks, and lane pieces carry it
modulo 512 as their tag. Both the search partition and the merge count it the same way.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Kind
     - Item
     - Content
   * - 0
     - Offsets word
     - ``ofs_data``, ``ofs_keep``, ``ofs_last``. The merge sends it as the next output word, with
       ``tuser = 1``.
   * - 1
     - Lane section
     - ``ofs_data[35:0]`` is the section's byte count ``B`` (not 0), ``ofs_data[41:40]`` its
       ``tuser`` (0 values, 2 child data). The next ``ceil(B / 32)`` output words come from the
       lanes. The last one has ``tkeep`` for ``B mod 32`` bytes and carries ``tlast``.
   * - 2
     - End of chunk
     - The merge reports the chunk complete to the ingress once every earlier word has left.

A run-end chunk gives a lane section (if ``length > 0``) and an end item. A list view gives its
offsets words, then a lane section for the child data if it is not empty and the mode asks for it,
then an end item.

Lane
----

A lane has its bank of four macros, the replicator and aligner, the gather queue of
``GATHER_DEPTH`` (16) entries, its ring node and its write buffer. The queue sits after the aligner
and is bypassed when empty. A lane returns a request credit each time a piece leaves it, and the
search partition never has more requests outstanding at a lane than the lane has queue entries,
so the lane never stalls a read.

Child gather pipeline
---------------------

A child gather takes exactly 12 cycles from request to merged word when nothing contends. The
request is in the search partition's request register in cycle 1, and the word is in the egress
register in cycle 12. The top's ``LATENCY`` register reports this count for the last chunk.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Cycle
     - Where
     - Stage
   * - 1
     - search
     - Request register (``req_*`` output).
   * - 2
     - lane
     - Lane input register.
   * - 3
     - lane
     - Macro address. The read wins over a waiting write, and ``addr_in`` is driven.
   * - 4
     - lane
     - Macro read.
   * - 5
     - lane
     - Read register. The byte selects, formed in cycles 2 to 4, are registered beside it.
   * - 6
     - lane
     - First alignment stage.
   * - 7
     - lane
     - Second alignment stage.
   * - 8
     - lane
     - Gather queue and lane output register (``word_*``).
   * - 9
     - top
     - Merge input register.
   * - 10
     - top
     - Byte combine into the open output word.
   * - 11
     - top
     - Merge output register.
   * - 12
     - top
     - Egress register (``m_axis_*``).

Merge
-----

The merge has a receive buffer of six pieces for each lane, an item buffer of 16 items, a window
of four open output words and the egress register slice.

Each cycle, the piece at the head of each lane's receive buffer is written into the window, if
every output word that it has bytes for is open. An open word is one of the four starting at the
next word to leave. A piece's bytes with ``p >= rot`` go to word ``tag`` and the others to word
``tag + 1``. Pieces never overlap, so the window simply ORs them in, and all four lanes can write in
one cycle. A word leaves once every byte that its ``tkeep`` needs has arrived. It is then cleared,
and the window moves on by one word.

Every lane delivers its pieces in order of their tags, because the search partition issues requests
in order. The oldest open word therefore always gets its pieces, and the window cannot deadlock.
Tags are 9 bits wide. The newest issued word is at most about 110 words ahead of the oldest open
one (four lanes of 22 pieces in flight, 16 offsets words and the window), well within 512.

Credit loops
------------

Flow control across a partition edge is by credits, never by a combinational ready. Every loop is
sized for its round trip, so that one piece, row or item can move every cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - Loop
     - Round trip
     - Credits
     - Note
   * - Ingress to lane writes (``wr_*``, ``credit_wr``)
     - about 5 cycles
     - 4 a lane
     - A lane takes one row in four beats. Credit returns after the SRAM write.
   * - Ingress to loader (``load_*``, ``credit_load``)
     - about 4 cycles
     - 4
     - Slowed to half rate by bank A's two writes a beat.
   * - Search to lane (``req_*``, ``credit_req``)
     - about 10 cycles
     - ``GATHER_DEPTH``
     - Covers the lane pipeline (7 cycles) and the return.
   * - Lane to merge (``word_*``, ``credit_word``)
     - about 4 cycles
     - 6 a lane
     - One lane can deliver a piece every cycle.
   * - Search to merge (``ofs_*``, ``credit_ofs``)
     - about 4 cycles
     - 16
     - Deep enough to let the first list pass run ahead of the egress.

Control ring and modes
----------------------

The ring runs on ``ring_clk``. Each node registers the frame, serves it if the frame names the
node, and passes it on. The top re-registers the frame before ``ring_out``.

``MODE`` lives in node 0 in the ring domain. The node keeps a shadow copy that changes only when no
transfer is in progress, and passes it to the core with a four-phase request and acknowledge: the
request is synchronized into ``clk``, the core copies the shadow and raises the acknowledge, which
is synchronized back, and the node lowers the request. The core copies only while the shadow is
stable, so it never sees a half-changed field. A ring reset sets the shadow to the reset values and
starts a transfer. A core reset, seen through a synchronizer, also starts one, so the core gets the
current value back after its own reset. The core stays in reset until that transfer is complete.

Counters live in the core. A counter read raises a request to the core, which copies the counter
into a snapshot and raises the acknowledge. The node returns the snapshot and lowers the request,
and the core lowers the acknowledge. The snapshot and acknowledge are held by the request, not by
the core reset, so a reset cannot tear a value that the ring is taking. While the node sees the core
in reset it answers a counter read at once with ``fault = 1``.

Resets
------

ASAP7's scan flops have no reset pin, so every register is reset synchronously. Each reset is
synchronized in its own domain in the top by two flops, and sent to the partitions as a registered
synchronous reset, replicated so that each partition gets its own copy, and registered once more at
each partition's input. The clock-gate wrapper ORs its domain's reset into the enable, so gated
registers see clock edges during reset.

A core reset must be seen by the core and by node 0, which samples it through a two-flop
synchronizer on ``ring_clk``. The core needs 2 cycles of synchronizer, 2 of reset pipeline and one
cycle of reset at the registers, so 5 cycles. Node 0 needs 2 ``ring_clk`` cycles of synchronizer
and one to start the mode transfer, and a margin of 2 for the asynchronous edges, so 5 ``ring_clk``
cycles. Registers reset in one cycle, so neither the 12-cycle gather pipeline nor a handshake needs
cycles of its own. We give ``rst_n`` a minimum of 40 ``clk`` cycles and 5 ``ring_clk`` cycles, the
second of which binds at the plan's clocks (25 ns against 37.5 ns). ``ring_rst_n`` needs 2 cycles of
synchronizer, 2 of reset pipeline and one of reset, so 5 ``ring_clk`` cycles.

After ``rst_n`` rises the core waits for the mode transfer, which is already requested, so it takes
2 synchronizer cycles and 2 more to copy and release. With the reset pipeline that is about 10
``clk`` cycles. The interface gives 24.

Clocks and test
---------------

``clk`` and ``ring_clk`` are asynchronous. Every crossing between them is a two-flop synchronizer
or is qualified by one: the mode shadow, the counter snapshots and the core-reset status. The chip's
clock controller drives the shift clock into both clock pins in shift mode, so the block has no
clock mux. Scan chains hold one clock domain each and at most 1,000 flops.

Clock gates are ``ICGx*_ASAP7_75t_R`` cells behind the ``clock_gate`` wrapper, with ``scan_en`` on
their test enable. They gate the storage of the receive buffers, the item buffer, the gather queue
and the write buffers, which load at most one entry a cycle.

Sustained output
----------------

Output rate is measured for one chunk as its bytes divided by the cycles from its first to its last
output beat, inclusive, with ``m_axis_tready`` held high. It is 32 bytes a cycle for a run-end chunk
whose runs each cover at least 8 bytes of output, and for a list-view chunk whose lists each hold at
least 32 bytes and whose offsets section has at least 16 words, as long as the chunk's sections end
on whole words. A section that ends in a partial word lowers the figure by that word's empty bytes.
Between chunks there are idle cycles, because the next chunk's lookup starts only after the current
chunk has issued its last request.
