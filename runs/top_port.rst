Port registers' clock arrival and the port stage
================================================

The top of the commit ``5378557`` flow misses sign-off's port skew at two registers, 47.5 ps from
the mean arrival at TT and 54.1 ps at FF against 46.875 ps (5% of the period), at
``u_merge.g_lane[0].u_receive.g_row[0].stored[294]``. Its slews on ``net14033`` at FF (9 pins,
worst 0.333 ns) are also worse than on the last top built from the RTL before the repairs (1 pin,
0.3216 ns). This record covers the rebuild from an empty build folder, the cause of the late
port registers, and the port stage that now follows the slew stage. The port stage has not yet
run on the slew stage's database, so no sign-off figure here comes from it.

Rebuild from the committed files
--------------------------------

The build folder was empty at the start, so every level was built again with the commit
``8838704`` flow: ``make LEVEL=nrm_lane THREADS=4 final_views`` and ``make LEVEL=nrm_search
THREADS=8 final_views`` side by side, then ``make LEVEL=nrm_top THREADS=8`` towards the slew
stage. Every figure read so far matches the earlier runs.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - This rebuild
     - Earlier record
   * - Search partition, full sign-off (``-j 3``)
     - SIGNOFF PASS, setup +4.662 ps, hold +4.404 ps, 48.334 mW
     - the same (runs/signoff.csv)
   * - Lane, full sign-off (``-j 3``)
     - SIGNOFF PASS, setup +18.992 ps, hold +9.209 ps, 30.144 mW
     - the same (runs/signoff.csv)
   * - Top, detailed placement
     - setup -29.8 ps, hold -9.4 ps
     - the same (runs/repairs.rst)
   * - Top, tree stage
     - tap spread 3.6 ps, stream port registers -7.6 to 13.7 ps off the mean (SS, estimates)
     - tap spread 3.6 ps (runs/repairs.rst)
   * - Top, global route
     - setup -14.8 ps, hold -23.5 ps before its hold session and +2.5 ps after, overflow 0
     - the same (runs/repairs.rst)
   * - Top, detailed route and route repair
     - setup -110.0 ps (TNS -46,379.8 ps), hold -38.3 ps; 65,708 nets checked, 0 open
     - the same (runs/repairs.rst)

The later stages (ECO, patch, balance, fix, closing ECO, sizing, slew) were still running when
this record was written.

The late port registers
-----------------------

The port registers are those that a port of ``clk`` reaches through logic alone. Leaving out the
clock ports, the ring ports and each level's ring-clock scan chain (timed against ``ring_clk``),
and the scan enable and resets (bounded by delays that ignore clock latency), a search of the
netlist finds 1,131 registers, the count that sign-off's clocks check reports. Besides the stream
registers, they include the first and last register of each scan chain, through ``scan_in`` and
``scan_out``. ``g_row[0].stored[294]`` and ``stored[292]`` of lane 0's receive buffer are the two
ends of chain 5.

``flow/port_arrivals.tcl`` measured every port register's arrival with the constraints' own
helper (midway between early and late arrival, against the mean over the 12,383 registers of
``clk``), one corner a session, on the detailed route's database extracted by the same rules as
the flow. The worst registers::

  SS: 1131 port registers, mean 505.4 ps, worst +60.5 ps at g_row[0].stored[294], 3 over 46.875 ps
  TT: mean 382.2 ps, worst +60.4 ps, 2 over
  FF: mean 312.5 ps, worst +60.5 ps, 2 over

Their clock path at FF, from the register up (arrival at each driver's output)::

  clone_1_..g_row[0].u_gate.u_icg_copy2    371.8 ps   (220.8, 56.0) um, 9 registers
  htree_pad_8017115                        344.2 ps
  htree_pad_7917114                        329.0 ps
  htree_pad_22017255                       313.0 ps
  clkbuf_3_1__f_htree_top_channel_net      201.8 ps   (130.5, 186.7) um

The clock gate copy stands with its nine registers in the south-east of the core, and its feed
runs about 220 um from a leaf buffer of the top channel's tree to three padding buffers beside
the copy. That wire and the first pad take 111 ps at FF and 138 ps at SS, while each pad takes
15 to 16 ps at FF and 26 to 27 ps at SS. The tree stage padded the subtree to the mean at SS on
placement estimates. A long wire's delay changes little from corner to corner, while the mean is
made mostly of cell delay, so the pads that balance it at SS leave it late at FF. On the slew
stage's layout of the earlier build, sign-off read 39.9 ps at SS, 47.5 ps at TT and 54.1 ps at FF,
in the same order.

The port stage
--------------

``flow/close_port.tcl`` runs after the slew stage, on its database and extraction. It reads the
port registers' arrivals at SS, TT and FF (``flow/port_arrivals.tcl``, one corner a session) and,
for each register more than 40 ps from the mean at some corner, takes out padding buffers on its
clock path, the nearest to the register first, until it is within 40 ps at every corner. Each
pad's saving is its own delay at each corner, and every other port register behind a removed pad
must also stay within 40 ps, otherwise the stage fails. A pad is taken out by joining its output
net's loads to its input net, so only short nets beside the clock gate copy are routed again. A
data net with a standard cell's pin over 300 ps at SS or FF gets a BUFx8 at the most central of
its far loads, which covers ``net14033``. The changed nets are routed as in the slew stage, with
the open-net check, and the slew stage's swap session (``flow/close_slew_hold.tcl`` with
``SWAP_STAGE=6_11_port``) then restores setup and hold on the new extraction.

A dry run of the stage's choice on the detailed route's database named five port registers over
40 ps and took out five pads (``htree_pad_8017115``, ``htree_pad_7917114``, ``htree_pad_3317068``,
``htree_pad_11217147`` and ``htree_pad_19317228``). That database is not the one the stage reads,
and its 261 data nets over 300 ps are mended by the later stages, so the dry run tested the choice
only.

A trial of the whole stage then ran on the ECO stage's database, at 6 threads, with the data
threshold at 400 ps so that its route had many nets to carry. There the two ends of chain 5 read
35.3, 45.0 and 51.7 ps at SS, TT and FF, and the stage took out one pad (``htree_pad_8017115``).
The trial first stopped in the legalization, because the removed pad's database handle, still in
the list of held cells, named the first new buffer, and it split single-load nets, where a buffer
at the load only moves the slow slew to its input. Both were mended at commit ``eb9808d``. The
second trial reached its detailed route (399 nets changed, 4,960 violations at 30% of the first
pass) and was killed by the kernel for memory at 24 GB, beside the flow's own patch-stage route of
the same size. Only one route of the top fits in memory at a time.

Not yet run
-----------

- The port stage on the slew stage's database, its route, its swap session and the top's full
  sign-off after it.
- Whether the buffer on ``net14033`` keeps setup at its far loads, which had under 25 ps of slack
  at SS in the slew stage.
- The project's own checks (``make scan-shift``, ``clock-report``, ``check-metrics``,
  ``flat-timing``, ``ir-report``) on the new final database.
