Repairs to the RTL and the partition budgets, and the layout after them
=======================================================================

Three faults of the RTL were found by reading the units against the interface. Each now has a
run of the top-level bench that fails on the RTL before the mend (commit ``f78e050``) and passes
after it (commit ``7403e00``):

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mend
     - After
   * - ``+test=tails``: a list view whose slice ends in empty lists, followed at once by further
       chunks, and a 2,048-pair slice of mostly empty lists with the next header 4 to 8 cycles after
       its last output beat
     - ``BENCH FAIL timeout in three chunks back to back``
     - pass, 26,532 cycles
   * - ``+test=reset_mode +seed=8``: ``MODE`` written during a core reset, with the header 0 to 38
       cycles after ``s_axis_tready`` rises, and overlapping core and ring resets
     - ``BENCH FAIL MODE 5 written during a core reset, header 0 cycles after s_axis_tready: list
       view matched output classes 100, expected 010``
     - pass, 19,624 cycles
   * - ``+test=reset_read +seed=9``: 360 counter reads with ``rst_n`` falling 40 to 69.75 clk cycles
       after the read is sampled
     - ``BENCH FAIL core reset 55.00 clk cycles after a read of node 5 LATENCY is sampled, phase 0:
       read 00000000 without a fault, expected the snapshot 00000002`` (11 of 360 reads)
     - pass, 109,267 cycles

The list-view fault: the second pass took the slice's remaining lists one a cycle after the end
item had left with the last offsets word. Empty lists need no bytes, so the merge completed the
chunk once its child words had left, the ingress freed the bank and loaded the next chunk, and
the pass read the new chunk's rows as pairs, or the loader took a descriptor while both queue
entries were valid and overwrote the waiting one. The pass now ends once it has taken every byte
of the child section, and the loader asserts that a queue entry is free when a descriptor comes.
The run-end walker and the first pass read nothing after their last request or word.

The MODE fault: the core was released on the first copy after its reset, which node 0 had
loaded when it saw the reset, before a later write or a ring reset. Node 0 now keeps a stale flag,
and the core leaves reset only with a copy, the flag clear and ``ring_rst_n`` high. With ``MODE``
written during a core reset the bench reads up to 55 clk cycles from ``rst_n`` rising to
``s_axis_tready``, inside the interface's bound of 12 ``ring_clk`` cycles plus 25 ``clk`` cycles
for that case; without a write it reads 8, as before.

The counter fault: the counters clear about five clk edges into a core reset, and the node sees
the reset 8 to 14 ns later. The snapshot now carries whether the counters were in reset, and the
node answers such a read with a fault.

The partitions' outputs were held for hold only to the 8 ps uncertainty, while the inputs on the
other side of each boundary were repaired as if data came 30 ps after the edge. The outputs now
have an output delay of -22 ps, which asks 30 ps at the pin.

Partitions
----------

Both partitions were laid out again from the repaired RTL and the new budgets with the commit
``b002b35`` flow (lane at 4 threads, search partition at 8). Stage figures, from each stage's
report (setup at SS, hold at FF, ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane setup / hold
     - Search setup / hold
   * - Detailed placement
     - +67.0 / -1.7
     - +0.2 / +15.1
   * - Clock tree
     - +55.9 / +4.9
     - +10.1 / +5.0
   * - Global route (no overflow)
     - +38.5 / +4.8
     - +9.3 / +5.0
   * - Detailed route (0 violations)
     - +14.0 / -4.2
     - -15.0 / -0.2
   * - ECO stage
     - +20.8 / +9.2
     - -0.5 / +4.4
   * - Setup swaps
     - +20.8 / +9.2 (no swap)
     - +4.7 / +4.4 (one swap)

The search partition's first full sign-off run (``signoff run signoff/nrm_search.toml -j 6``)
failed on two checks::

    FAIL  slack        fail setup/func/SS: -0.000463 ns (at least 0), u_loader.read_pointer[0]$_SDFFE_PN0P_/QN
                       to u_banks.g_bank_a[0].u_sram.u_macro/wd_in[18]; 1 of 14197 endpoints miss
    FAIL  crossings    fail unlisted/func: 33 crossings with no [[crossing]] entry:
                       u_counter_port.cnt_fault (clk) to u_ring_node.out_data[9] (ring_clk)

The write buffer's read pointer fans out through four placement buffers to every bank A write-data
pin, and the ECO's hold buffers and route left that path 0.46 ps short. A stage after the ECO
(``6_5_setup``, flow/setup_swap.tcl) now lets the resizer find threshold-voltage swaps on the ECO's
extraction, to a 3 ps margin, and makes them in a second session on the database as read. Made
by the resizer in the same session, the swap took the wires off the swapped cell's two nets, and
the stage's own check stopped it (``net net6918 lost its wire``). It swapped one buffer
(``place6918`` to SLVT). The snapshot's reset bit now stands in the crossing entry of the
snapshot that it crosses with. The lane's ECO left setup at +20.8 ps, and the stage swapped
nothing.

Full sign-off runs of both builds, ``-j 5`` and ``-j 4`` side by side (about 15 minutes each):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nrm_lane``
     - ``nrm_search``
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
   * - Setup at SS, hold at FF
     - +18.992 ps, +9.209 ps
     - +4.662 ps, +4.404 ps
   * - Synthesized cells (limit 28,500 and 33,000)
     - 22,266
     - 31,402
   * - Cells as placed, as routed
     - 24,823, 30,460
     - 36,065, 36,181
   * - Utilization, routed (make check-metrics)
     - 62.52%
     - 58.74%
   * - Hold buffers, SLVT (make check-metrics)
     - 9.71%, 0.78%
     - 2.28%, 1.20%
   * - Static IR drop, VDD and VSS (estimates, SRAM power)
     - 0.460%, 0.468%
     - 0.449%, 0.428%
   * - Power, workload run (estimates)
     - 30.14 mW
     - 48.33 mW
   * - Line and branch coverage
     - 100%, 100%
     - 99.7%, 99.7%
   * - Mutants caught, all and control (bars 85% and 70%)
     - 96.7%, 95%
     - 86.7%, 90% (90%, 90% in the later run with the bench of commit ``f7dec19``)

The mutation runs' survivors are in runs/mutants.rst.

Top
---

The top's run with the same flow started from its synthesis (45,759 cells) once both partitions'
views were written (``make final_views LEVEL=nrm_top THREADS=6``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
   * - Detailed placement
     - -29.8 (TNS -81.3)
     - -9.4
     - 60,164
   * - Tree stage (H-tree of 16 buffers, tap spread 3.6 ps, 257 pads)
     - +4.7
     - +4.2
     - 60,825
   * - Global route, no overflow
     - -14.8 (TNS -29.8)
     - -23.5 (TNS -2,273.2)
     - 63,895
   * - Global route, second hold round (commit ``6a5e129``)
     - -14.8 (TNS -29.8)
     - +2.5
     - 64,244

The tree stage made the H-tree's rule with a spacing of 0.072 um on M6 and M7, the LEF table's
value at its 0.096 um width::

    H-tree rule: widths M6 0.096 M7 0.096, spacings M6 0.072 M7 0.072 (um)

The detailed route refused the first global route (``global route timing too far off to route:
setup -14.8 ps, hold -23.5 ps``). Its worst hold paths ran between registers of the merge's
receive rows, with the capture clock 105 ps after the launch at FF and five hold buffers already
on the path. The stage's hold repair had reported +0.4 ps::

    [INFO RSZ-0046] Found 2591 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -41.333 | -14170.509 | ...
        final |       0 |      17 |            0 |    +0.3% |   0.418 |   0.000 | ...

The stage repairs before it starts the incremental route, so the router is not told of the new
buffers' nets, and the figure read after the incremental route differs from the repair's. A
second step at the top (flow/global_route_hold.tcl) now repairs hold between
``global_route -start_incremental`` and ``-end_incremental``, as the ECO stage does. It was run
first by hand on the first step's database at 8 threads, and the global-route stage's input hash
was then written by make with the new step in it, so that make took that result and went on to
the detailed route (12 threads). The partitions' global-route stage is unchanged.

Sign-off's size check on the top's synthesis reads 42,574 cells, buffers and ties aside, against
18,000. Its crossings check needs the final database, so it was run on the placed database
through a copy of the top's configuration outside the tree, with only ``files.odb`` changed. It
named the two new crossings of the core's release, ``ring_rst_n`` into its synchronizer on
``clk`` and node 0's stale flag into its synchronizer, which now stand in the top's
configuration; the check then passed 9 of 9 items on the placed database.

Detailed route at 12 threads (about 65 minutes, peak 25 GB): 24,152, 5,167, 4,060, 737, 304,
146, 133, 129, 127, 89 violations after the first ten iterations, a knot of shorts and
end-of-line markers at the search partition's ``ofs_*`` pins near (129, 192) that cleared slowly,
and 4 after the 60th::

    violation type: Rect Only
        srcs: net:clk
        bbox = (146.7360, 0.2760) - (146.7680, 0.3400) on Layer M7

All four stand on ``clk`` at its port, where the rule's 0.096 um wire laps over the 0.064 um pin,
which the repair stage mends by widening the pin. Its first run stopped on DRT-1231 at
``u_merge.u_items.g_row[7].stored[39]/SE``, a register that it did not touch. The repair now frees
the nets whose wires end on their own pin at a grid line first, as the later stages' routes do
(commit ``8ca9324``), and freed 43.

The route kept the H-tree's spacing. On the routed database (the one written with the four
markers), the fix stage's own search for signal wires nearer an H-tree wire than the rule's
0.072 um found 14 nets, and a measure of each found every one of them diagonal to the H-tree wire,
corner to corner, at 77.7 to 93.4 nm; every parallel gap was 0.128 um or more. The build before,
with the rule at 0.064 um, had 80 such nets, nearly all parallel at 0.064 um.

The repair's route ended with no violation. Extracted timing on the repaired route (stage
report)::

    setup at SS: WNS -110.0 ps, TNS -46379.8 ps
    hold at FF: WNS -38.3 ps, TNS -3850.1 ps
    router violations: 0
    ports widened: 1
    cells 64244: LVT 37.2%, RVT 61.5%, SLVT 1.4%

The build before read -67.6 ps and -41.2 ps at the same point, which its ECO stage closed. This
build's ECO stage balanced the top's tree (21 swaps), repaired setup by threshold-voltage swaps
and hold with 2,951 buffers, and then stopped in legalization::

    [INFO RSZ-0051] Resized 830 instances: 2 up, 0 up match, 0 down, 828 VT
    [WARNING DPL-0005] Overlap check failed (1).
     place14054 (BUFx10_ASAP7_75t_SL) overlaps place14033 (BUFx6f_ASAP7_75t_SL)
    [ERROR DPL-0033] detailed placement checks failed.

The stage locks every placed cell before its repairs so that only new buffers move, but the
resizer's threshold-voltage sequence also sized two cells up (``place14033`` from BUFx5 to
BUFx6f), and a locked, wider cell then overlaps its neighbour. The stage must let a cell whose
footprint changed move, or undo such a step; that change and the rest of the top's run (ECO,
patch, balance, fix, finish, views and sign-off) were not made in this session.

The ECO stage now lets a locked cell whose width changed in the repairs move in legalization
(commit ``7aa28b5``). Its first session, run by hand on a copy of the routed database at
12 threads, freed the two grown cells, legalized and wrote the unrouted database for the ECO
route::

    [INFO RSZ-0051] Resized 830 instances: 2 up, 0 up match, 0 down, 828 VT
    locked cells that changed width, free to move: 2
    nets routed again: 7268

The ECO route and the stages after it were not run. The partitions' ECO stage reads the same
script, so its input hash changes and it runs again at their next build; no partition cell
changes width there, since their ECO only adds hold buffers.

The partitions' ECO stage then ran again with that script (commit ``f7dec19``; lane at 4 threads,
search partition at 8). Neither freed a cell (``locked cells that changed width, free to move:
0``), the stage figures equal the earlier ones (lane setup +20.8 ps and hold +9.2 ps, search
partition +4.7 ps and +4.4 ps after its one setup swap), and each setup-swap database came out
byte for byte as before, since the finish stage's input hash, which reads its content, did not
change. Both partitions' full sign-off ran again on these layouts with the bench of commit
``f7dec19`` (``-j 4`` each): SIGNOFF PASS at both, with the same slack as above; the search
partition's mutants now read 90% and 90% (27 of 30 and 18 of 20), since the lookup chunks inside
the overlap run catch the ``search_less`` compare.

The top's stages after the route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make final_views LEVEL=nrm_top THREADS=8`` then ran the ECO stage (12 threads) and the patch,
balance and fix stages (8 threads). Each stage's report, on its own extraction unless marked:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Router violations after each iteration
   * - ECO: 21 balance swaps, setup swaps (830 cells), 2,951 hold buffers, 7,268 nets routed
       again
     - -59.8 (TNS -1,250.5)
     - +1.7
     - 8,650, 1,206, 903, 106, 29, 26, 2, 2, 0
   * - Patch: 260 drivers stepped up, 12 register outputs buffered, hold and 3 boundary buffers,
       699 nets
     - -59.5 (TNS -1,789.5)
     - +6.3
     - 7,035, 608, 297, 31, 23, 23, 0
   * - Balance: no clock swap needed (458.5 to 538.8 ps, inside the window), 216 setup swaps, 714
       nets routed again
     - -31.0 (resizer's estimate; -56.2 on the extraction that the fix stage read)
     - +6.3
     - 2,410, 125, 108, 7, 1, 1, 0
   * - Fix: 40 step-ups, 2 buffers, 80 nets beside the H-tree freed
     - -75.4 (TNS -1,209.6)
     - +6.3
     - 3,865, 248, 130, 5, 3, 3, 0

Every failing path runs from ``read_pointer[0]`` of lane 0's or lane 1's receive row through the
read select tree into ``window_data``: 919 ps of data path, every cell on it already SLVT, with
long wires (86 ps from ``place14995`` to its 27 loads, 84.5 ps between two place buffers). The
ECO stage's swaps had claimed -0.4 ps; the resizer times a swapped cell's nets on global-route
estimates, which read better than the extraction here, so the swaps stopped short. The first
trial of a repair with sizing and buffering stopped on RSZ-0074 (a net's global route reaching 2
of its 35 pins); a second, without buffering, reached +28.6 ps on its estimate and was killed by
the kernel for memory during its route, which ran beside the balance stage's (25 GB each, of 47).

A third trial on a copy of the ECO database, without buffering or cloning, read the extraction
again after each round of the repair, since sizing and pin swaps keep every net's pins: -3.8,
-1.0, -0.2 and 0.0 ps after its four rounds (from -59.8 ps). The same repair was then run once after the
fix stage, on the build's own database (flow/trials/setup_repair.tcl, outside the flow; it aims
5 ps above zero and stops once the extraction read again reaches zero). Its first round sized 17
cells up, swapped 33 to SLVT and swapped pins on 4, and read +2.3 ps on the fix stage's extraction
read again (+5.1 ps on the estimate); 33 hold buffers followed. Legalization moved 44 cells by at
most 2.7 um, and 94 nets were routed again (1,037, 112, 51, 13, 12 and 0 violations). On the new
extraction setup at SS read -104.0 ps (TNS -659.1 ps), hold at FF +6.4 ps. The worst path now
starts at lane 0's ``read_pointer[0]``, and its two long nets grew: 130.3 to 129.4 ps into
``place14030`` (unchanged), but 72.6 to 175.5 ps, slew 218.6 to 526.8 ps, from ``place12559``
into ``place12558``, a 46 fF single-load net whose load was sized up from BUFx6f to BUFx12f and
which was routed again. The trial was therefore not taken into the flow: a repair that moves a
pin of such a net must keep its wire, or buffer it. The top's finish stage starts from the fix
stage's database, as before.

Finish, views and the top's full sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The finish stage and the hand-off views then ran from the fix stage's database (commit
``f7dec19`` flow). The finish stage's report reads setup at SS -75.4 ps (TNS -1,209.6 ps), hold at
FF +6.3 ps, 67,970 cells, 9,966.6 um2 of cell area. The own checks on the final databases:

::

  make clock-report:   tap spread at SS 7.8 ps, insertion delay 540.0 ps, skew 81.4 ps (all PASS)
  make check-metrics:  top hold buffers 14,895, 10.89% (FAIL, under 10%); SLVT 2.85%; channels
                       9.91 to 9.95 um; whole design 8.98% hold buffers
  make flat-timing:    func SS setup -75.4 ps (TNS -1,246.5 ps), hold +9.6 ps; func FF setup
                       +157.9 ps, hold +4.3 ps; shift SS hold +16.4 ps, shift FF hold +4.3 ps;
                       every run: FAIL 1 nets without parasitics (clk, partly unannotated)
  make ir-report:      VDD 1.471% at (36.80, 194.67) um, VSS 1.578% at (9.23, 187.38) um (FAIL,
                       at most 1.4%; estimates, SRAM power)

The top's full sign-off run (``signoff run signoff/nrm_top.toml -j 10 --record``), its failing
checks as printed:

::

  OPEN  size         fail cells: 42574 cells (at most 18000), buffers and ties aside
  FAIL  parasitics   1 of 69434 loaded nets have no or partial parasitics (unrouted or open?): clk
  OPEN  electrical   slew/func/SS: 18 pins over; worst place14032/A 0.4192 ns (at most 0.32)
  FAIL  slack        setup/func/SS: -0.07538 ns (at least 0), ...read_pointer[0]... to
                     u_merge.window_data[871]; 141 of 39914 endpoints miss, by 1.21 ns in all
  FAIL  clocks       port_skew/func/TT/clk: 0.046916 ns (at most 0.046875); FF 0.053503 ns;
                     slew/func/TT: 279.84 ps (at most 60); 495 of 12528 pins over
  FAIL  lvs          opens: clk (port clk on M7 at 146.768 0.200 um does not reach htree_root/A)
  OPEN  ir           drop/VDD: 7.3057 % (at most 1.4), 51.1 mV at u_search; drop/VSS: 7.126 %
  FAIL  routing      opens: clk; rules/Metal_Spacing/M6: 126; rules/Metal_Spacing/M7: 6

The verdict::

  SIGNOFF FAIL nrm_top (not signed off): 21 passed; failed: routing, lvs, parasitics, slack,
  clocks; open: size, ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Lock, bench, design, coverage, mutants (survivors in runs/mutants.rst), gatesim, equiv, rtl,
structure, crossings, placement, macros, grid, power (199.72 mW, an estimate), drc (222 of the
die's 1,110 windows), corners, sdc, constrained, exceptions, levels and goals passed,
and the other 29 slack items, hold among them (+6.345 ps at FF). The run took about 55 minutes at
``-j 10``, 53 of them in DRC.

The open on ``clk`` is the gravest finding. The net's wire joins the H-tree's first two buffers
(``htree_root`` and ``htree_top_feed``) but does not reach the port. Each stage's database written
as DEF shows where it broke: after the route repair the M7 wire ran from the widened pin up to
y = 6.608 um; after the ECO stage's route it stops at y = 0.528 um, with a jog down to M5 beside
the pin, and the rest of the M7 run is gone. The router counted no violation in that session, and
no stage checks that every pin of a net is reached, so the later stages kept the cut wire, and the
extraction warned only from the patch stage on (RCX-0114, the wire does not start from a
terminal). Static timing joins the port to the buffers by the netlist, so the slack figures do not
show it. The stage scripts need such a check, and the net must be routed again.

The metal-spacing markers stand between signal wires and the H-tree's wires (126 on M6, 6 on M7),
although the tree stage gives the rule the LEF table's 0.072 um; the fix stage's own search
found 80 signal nets nearer than that to an H-tree wire and routed them again, and no search ran
after its route; the pending row's name did not match the check's item
names (``rules/Metal_Spacing/M6``), which the check reported, and is corrected. All 18 slew pins at
SS lie on two nets, 17 on ``net14033`` (a BUFx24 with 35 loads) and 1 on ``net13716``, the two
that the fix stage counted over the limit and could not mend.

