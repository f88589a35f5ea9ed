Integration notes
=================

Gehlenite-NRM is delivered as the hard block ``nrm_top``, with its four lane partitions and its
search partition placed inside it. The chip carries one instance per LPDDR5X channel. It takes
column chunks from the channel's column-fetch DMA on a 256-bit AXI4-Stream and sends the dense
output to its consumer on another. A register ring on its own clock sets modes and reads counters.
The ports and registers are defined in the interface document (Gehlenite-NRM interface), and this
page gives what the chip around the block must provide.

Pins
----

The ingress stream enters on the west edge and the egress stream leaves on the east edge. The
clocks, the resets, the ring ports and the scan ports sit at the middle of the south edge. Signals
use M1 to M7 inside the block, and M8 and M9 carry power only.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 52

   * - Port
     - Functional
     - Shift
     - Source
   * - ``clk``
     - 937.5 ps
     - 10 ns
     - The channel's core clock, from the chip's clock controller.
   * - ``ring_clk``
     - 5 ns
     - 10 ns
     - The chip's control clock, which must also clock the ring controller, because the ring
       ports are timed to it. Asynchronous to ``clk``.

Either clock may stop outside a reset, and may run slower than these periods, in any ratio to the
other. Bounds given in cycles count only cycles in which that clock runs, and hold at these periods.

In shift mode the chip's clock controller drives the 100 MHz shift clock into both clock pins, so
the block has no clock mux of its own. The two shift clocks may come from separate outputs with no
fixed phase between them, and the block treats them as asynchronous. Inside the block the clock
insertion delay is at most 595 ps. The port budgets below count from the mean clock arrival at
the stream port registers, so the chip must match the clocks of the DMA and the consumer to that
arrival, which the block's Liberty view gives.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring. Both are active low, asynchronous at the
pin, and synchronized inside the block. Both clocks must run while a reset is low, and each reset
must stay low for at least the length given in the interface, section "Resets". Each reset can be
used alone.

``rst_n`` is also the ARESETn of both streams. The DMA and the consumer must be reset with the
core, because a core reset abandons the chunk in flight at both ends and the next ingress beat is
taken as a header. ``MODE`` survives a core reset, and a ring reset returns it to its reset value.
The block holds ``s_axis_tready`` and ``m_axis_tvalid`` low while its core is in reset, and
``s_axis_tready`` rising marks the end of the core's reset.

Control ring
------------

The ring controller sends one frame at a time and waits for it to return before it sends the
next, because a node that holds a counter read drops frames that reach it meanwhile. The frame
format, the registers and the bound on a frame's return are in the interface, section "Control
ring". The controller's time-out can be set just above that bound, since a frame that does not
return in time was lost to a ring reset.

Streams
-------

Both streams follow AXI4-Stream on ``clk``. On the ingress every beat is taken as a full 32-byte
word, and ``s_axis_tkeep`` and ``s_axis_tlast`` are ignored, because the header gives the section
sizes. The DMA must therefore send exactly the beats that each header announces. On the egress the
output of one chunk is one packet closed by ``m_axis_tlast``, and a chunk with no output bytes
sends no beat. ``m_axis_tuser`` tells the sections apart. ``m_axis_tready`` may be held low for any
number of cycles, and ``m_axis_tvalid`` and the data stay put while a beat waits.

Clearing ``MODE.ingress_enable`` stops the ingress at the next header, after it has taken up to
two beats of that chunk. The chunk then continues from those beats when the bit is set again.

Port timing
-----------

The budgets below are the specification's. Outside delays are measured from the mean clock arrival
at the block's registers, so the block is timed with propagated clocks. Every input is taken as
driven by a ``BUFx2_ASAP7_75t_R`` and every output as loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Ports
     - Clock
     - Outside delay, functional mode
   * - ``s_axis_*`` (inputs and ``s_axis_tready``)
     - ``clk``
     - 420 ps in both directions
   * - ``m_axis_*`` (outputs and ``m_axis_tready``)
     - ``clk``
     - 375 ps in both directions
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2.5 ns
   * - ``scan_in``, ``scan_out`` of the ``clk`` chains
     - ``clk``
     - 100 ps (the pins are used only in shift mode)
   * - ``scan_in``, ``scan_out`` of the ``ring_clk`` chains
     - ``ring_clk``
     - 2.5 ns
   * - ``scan_en``
     - none
     - At most 9.375 ns to every register, no hold check
   * - ``rst_n``, ``ring_rst_n``
     - none
     - At most 937.5 ps to the synchronizer, no hold check

Minimum delays are 0 ps throughout. In shift mode every data port has 5 ns of outside delay, half
the shift period. Because ``scan_en`` is bounded at 9.375 ns, the test controller must change it
at least that long before the next clock edge that it matters for.

Scan
----

The block has full scan. ``scan_en`` selects shift, and it also drives the test enable of every
clock gate. Chains are stitched by placement inside each level, hold one clock domain each and at
most 1,000 flops. Each level's highest-numbered chain is its ``ring_clk`` chain, and the others are
``clk`` chains.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - ``scan_in`` and ``scan_out`` bits
     - Level
     - ``ring_clk`` chain
   * - 15:0
     - ``nrm_top``
     - 15
   * - 23:16
     - ``u_search``
     - 23
   * - ``10k+33`` to ``10k+24``
     - ``u_lane0`` to ``u_lane3`` (lane ``k``)
     - ``10k+33``

Views
-----

The Makefile builds the hand-off views of every level from a clean checkout: the GDS, the LEF,
Liberty models at the slow and fast corners, the netlist, the SPEF, and the SDC for the functional
and shift modes. None of these is kept in the repository, and each is only as good as the run
that made it (see runs/).

The SRAMs (``fakeram_256x64`` and ``fakeram_256x128``) have a typical view only. Every timing and
power figure that rests on them, including the block's Liberty models, is an estimate and carries
a 10% derate. Their power is taken as 2.0 mW for each 256x64 and 3.2 mW for each 256x128 macro.

Power
-----

The block has one supply (``VDD`` and ``VSS``). Its top level carries a mesh on M8 and M9 that
joins the partitions' M5 supply pins through via stacks, and its supply pins are the M9 straps.
The flow draws M5 straps of 0.216 um at 5.4 um at the top, the mesh at 10 um, and stacks from M5 to
M8 with four rows of cuts (merge commit ``619f436``). On the final database of that build, the
project's own check (``make ir-report``, which draws each partition's current along its M5 straps,
as the partition's cells do) reads 1.423% on ``VDD`` and 1.576% on ``VSS`` with the bump array
below (estimate, SRAM power; runs/top_route.rst), worst at the ingress broadcast's large inverters
at the west strip's edge, so the top misses its 1.4% share by up to 0.18 points. The commit
``698feaa`` build, with the earlier grid (0.12 um straps at 10.8 um, a 20 um mesh, two-row stacks),
read 5.47% and 7.85%. Sign-off's own IR check feeds each partition strap at its centre only, and
its row is open as a ``tool:`` row.
The chip connects bumps of 16 um, with each rail on a 50 um pitch, straight onto these straps. The
bump array that the IR figures assume has 12 columns, ``VDD`` and ``VSS`` in turn 25 um apart from
x = 10.22 um, and 7 rows 50 um apart from y = 30.63 um, centred on the die: 42 bumps a rail, each
over the nearest M9 strap of its rail (signoff/nrm_top.bumps.toml, written by ``make bumps``).
Static IR drop is budgeted at 2% of the supply per rail from the bumps to the cells, shared as
0.6% inside a partition and 1.4% at the top.
