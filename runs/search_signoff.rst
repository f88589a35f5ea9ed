Search partition, first sign-off
================================

The search partition was routed with floorplan C (runs/search_floorplan.rst) and taken through the
ECO stage, fill, GDS and its final views on the commit ``c863646`` flow. Its first full run,
``signoff run signoff/nrm_search.toml -j 6 --record``, took 23 minutes and passed every check but
one::

    SIGNOFF FAIL nrm_search (not signed off): 26 passed; failed: slack
    fail hold/func/SS: -0.004817 ns, load_data[136] to u_loader.in_data[136]$_DFFE_PP_/D; 2 of 9576 endpoints miss
    fail hold/func/TT: -0.008331 ns, scan_in[4] to u_issue.req_rot[5]$_DFFE_PP_/SI; 7 of 9576 endpoints miss
    fail hold/func/FF: -0.009604 ns, scan_in[4] to u_issue.req_rot[5]$_DFFE_PP_/SI; 18 of 9576 endpoints miss

The shift mode missed on the same endpoints. Setup passed with +11.8 ps, and DRC, LVS, IR drop,
crossings, equivalence, gate-level simulation and mutants all passed (figures in
runs/signoff.csv). The crossings are the lane's three entries (counter handshake, core reset
state, counter select and snapshot), and no further crossing was reported.

Every miss is on a path from an input port. The port budgets count from the register nearest the
mean clock arrival, which the constraints pick when they are read. The ECO stage read them before
the extracted parasitics, so it picked ``u_loader.in_data[209]``, which arrives at 153.4 ps at
FF, while sign-off, with the parasitics in, picked ``u_walker.window[1][66]`` at 133.8 ps. The
flow therefore saw the worst path with +10.0 ps of hold slack, and sign-off with -9.6 ps. An ECO
at a 20 ps margin with the old reference needed more than the 5% of buffers that the stage allows
(1,903 inserted, then RSZ-0060) and was dropped.

Fix. The ECO stage now reads the constraints again after each SPEF, and repairs hold to 10 ps at
every level (5 ps in the earlier stages). With the true reference the search partition's ECO
found 507 hold endpoints and inserted 336 buffers, and the lane's found 1,637 and inserted 1,431,
against 215 and 148 before, mostly on the lane's wide input ports. The search partition's ECO
route then stopped on ``DRT-1231`` (pin ``u_loader.g_entry[0].data[117]$_DFF_P_/SI`` without an
access point). The stage now takes the wires of every net on such a cell off and routes again, up
to six times.

Scan shift passed on the routed search partition before this ECO: 8 of 8 chains (``make
scan-shift LEVEL=nrm_search``, 90 s).

Lane rebuilt with the changed ECO stage (commit ``b280e87`` flow, 8 threads, about 45 minutes):
1,431 hold buffers, router violations 0, then at the stage's end on extracted parasitics::

    setup at SS: WNS 14.7 ps, TNS 0.0 ps
    hold at FF: WNS 7.2 ps, TNS 0.0 ps
    hold buffers 9.72% of cell area

``make check-metrics`` on it reads hold buffers 9.72% (under 10%), SLVT 0.76% and utilization
62.54% (missed). ``make scan-shift`` passes all 10 chains. An earlier run of the same rebuild
stopped at its very end, because the stage's script was edited while the run read it.

Its full sign-off run (``signoff run signoff/nrm_lane.toml -j 10 --record``) was still running when
this record landed. By then lock, placement, size, structure, grid, design, macros, equiv,
crossings, electrical, parasitics, corners, slack (36 of 36 items, both modes, every corner),
coverage, LVS, rtl, bench, power and routing had passed; DRC, IR drop, gate-level simulation,
mutants and record had not reported.

ECO stage rerun with hold margin 10 ps
--------------------------------------

``make LEVEL=nrm_search THREADS=8 final_views`` with the ECO stage of commit ``b280e87``: the
hold repair inserted 336 buffers, and the incremental detailed route stopped on ``DRT-1231`` at
``u_loader.g_entry[0].data[117]$_DFF_P_/SI``. The retry that frees the wires of that cell's nets
ended with 224 violations (``the ECO's detailed route left 224 violations``). A trial of the stage
that instead took every signal wire off (35,405 nets) and routed the block again on the kept
guides ended with the same 224 violations, so it was not kept. The violations lie between x 30
and 50 um and y 130 and 170 um, where a query of the failed database found up to 217 hold buffers
in one 10 x 10 um bin, in front of the loader's input pins. The search partition's database,
GDS and views are still those of the first ECO stage, whose full sign-off failed only on hold at
18 input ports (above).

Global route repairs port hold against the routed clock
-------------------------------------------------------

The global-route stage now reads the constraints again on the routed parasitics before its
setup and hold repair, so that the input ports' hold is repaired against a register near the
mean of the clock as routed. On the database of the failed 10 ps ECO above, a probe (constraints
read after the SPEF) found the detailed route at -10.0 ps of hold at FF, with 17 loader input
registers (``load_data`` to ``u_loader.in_data``) between -7.4 and -0.5 ps, where the global-route
stage had reported +4.9 ps.

``make LEVEL=nrm_search THREADS=8 final_views`` with that change: global route setup +9.6 ps,
hold +4.9 ps, overflow 0; detailed route 0 violations. The detailed-route report reads setup
-15.9 ps, on ``load_valid`` to ``u_loader.in_data[200]``, because that stage still reads the
constraints before the parasitics: its reference register ``u_loader.in_data[209]`` arrives at
313 ps, the capturing register at 248 ps. The ECO stage reads them after the SPEF.

ECO at 10 ps on this route: 417 endpoints under the margin (worst -1.3 ps, against -10.0 ps
before), 156 hold buffers. Its route went from 601 to 137 violations and then stopped on
``DRT-1231`` at ``u_loader.g_entry[2].data[120]$_DFF_P_/SI``. A second run, with one free site
kept on either side of every new cell, stopped at the same pin. A replay of the stage up to its
legal placement found no new cell in that register's row or the rows beside it within 1.5 um, so
no new buffer took the pin's access. The kept wires around it are the likely cause; this was not
checked. The retry that frees
the wires of the cell's five nets went to 5,706 and then 7,656 violations in its first pass and
was stopped. Neither run was kept.

The search partition's ECO now repairs to 5 ps (the lane's stays at 10 ps): its first sign-off,
after an ECO at 5 ps, missed hold only at input ports, whose budgets the global route now
repairs. At 5 ps the ECO found 56 endpoints and inserted 59 buffers; its route went from 80 to
41 violations and stopped on ``DRT-1231`` at the same pin, with the same loader register.

The retry after ``DRT-1231`` now takes every signal wire off and routes the whole block again on
its guides, once (the lane's ECO had gone the same way: ``DRT-1231`` at
``u_gather_queue.g_entry[2].stored[181]$_DFF_P_/SE``, then 3,340 violations in the cell-only
retry). On the search partition the full route went 10,245, 1,580, 1,145, 136, 60 and then
stayed at 41 violations for the remaining iterations, so ``make LEVEL=nrm_search final_views``
still stops in the ECO stage (``the ECO's detailed route left 41 violations``). Of the 41, 33 are
metal spacing, 4 shorts, 3 rect-only and 1 cut spacing; 31 lie on M2, and 36 involve a clock
net (``clknet_0_u_loader.g_entry[*].u_gate.gclk``, ``clknet_*_clk_regs``), often against a supply
rail, between x 33 and 96 um and y 60 and 179 um. The stage's own detailed route (6_3) of the same
placement had ended at 0. A detailed route of the failed database in a session of its own went
from 41 to 33 violations and stayed there for two passes, and was stopped, so the session's
earlier route is not the cause. The lane's rebuild with the same stage (``make LEVEL=nrm_lane
THREADS=4 final_views``, 1,496 hold buffers at 10 ps) also stopped on ``DRT-1231``, at
``u_gather_queue.g_entry[2].stored[181]$_DFF_P_/SE``; its full re-route went 11,772, 2,848,
2,410, 1,459, 1,409 and then stayed at 1,405 for more than 50 passes, and was stopped. The lane's
sign-off PASS therefore stands on the ``faef896`` build only. Not yet tried: the 6_3 stage's
router settings in the ECO's full route, routing the clock nets first, and keeping the global
route's guides of the untouched nets.

ECO route in sessions of its own
--------------------------------

The ECO stage is now two scripts. ``flow/eco_repair.tcl`` widens the clock pins, repairs hold,
takes the wires off the touched nets and writes ``6_4_eco.unrouted.odb``; ``flow/route_eco.tcl``
routes it. When the router stops on ``DRT-1231``, the script writes the register's name to
``6_4_eco.blocked`` and exits with status 3, and the make rule runs it again in a fresh session
with that register's signal nets freed too (up to four sessions). Retried in the session that
had stopped, the same step had gone to thousands of violations.

``make LEVEL=nrm_search THREADS=8 final_views`` (commit ``cfc8582``; the first routing session
ran under the rule's first form, whose shell stopped on status 3, and the second was started by
hand with the same command): the repair found 56 endpoints under 5 ps and inserted 59 buffers,
120 nets were routed again. The first session went 80, 41 and stopped on ``DRT-1231`` at
``u_loader.g_entry[2].data[120]$_DFF_P_/SI``. The second, with that register's four signal nets
freed, went 96, 41, 40, 2, 2, 0 in 23 minutes. Stage report on the extracted route:

::

  setup at SS: WNS 9.1 ps, TNS 0.0 ps
  hold at FF: WNS 5.0 ps, TNS 0.0 ps
  hold before the ECO: -1.3 ps
  router violations: 0
  registers retried: 1
  hold buffers 2.43% of cell area
  cells 35533: LVT 27.6%, RVT 71.4%, SLVT 1.0%

The finishing stage's report reads setup -15.8 ps (TNS -259.2 ps): like the detailed-route stage,
it reads the constraints before the parasitics, so its port reference register is the one of the
placement. Sign-off reads setup +9.5 ps on the same database (below).

Full sign-off, ``signoff run signoff/nrm_search.toml -j 8 --record`` on this build: every check
passed but ``slack``, and ``slack`` failed only because the pending row for the port hold
misses found nothing left to fail ("nothing fails under the pending row nrm_search:slack: remove
the row"). Figures: setup slack +9.5 ps, hold slack +4.85 ps, power 45.9 mW, 24,919 timed
endpoints. The row is removed, and the run is repeated (run table).

Repeated with the row removed (``signoff run signoff/nrm_search.toml -j 3 --record``, same
build): **SIGNOFF PASS nrm_search**, 27 checks passed, none failed (not applicable: frozen,
antenna, rebuilt, levels, goals, faults, record). Setup slack +9.5 ps at SS, hold slack +4.85 ps,
power 45.9 mW (an estimate: the SRAMs have a typical view only). The figures are in
runs/signoff.csv.
