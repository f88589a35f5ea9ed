First full sign-off of the lane
===============================

``nrm_lane`` was taken to GDS at commit ``76f5f79`` with the flow of that commit (macros 2.16 um
apart, latency 285 ps) and the fillers of all three threshold voltages, then signed off in full
(``signoff run signoff/nrm_lane.toml -j 7``, 17 minutes). The verdict was SIGNOFF FAIL with 24
checks passed and four failed::

    FAIL  slack      hold/func/FF: -0.001734 ns, wr_data_q[199]$_DFF_P_/QN to
                     u_write_buffer.g_entry[1].data[199]$_DFF_P_/D; 11 of 12210 endpoints miss
    FAIL  crossings  99 crossings with no [[crossing]] entry
    FAIL  drc        rule/M5.W.3: 2 at (38.22, 0.00) and (38.22, 0.40)
    FAIL  record     (follows from the others)

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - Setup slack at SS, func
     - +16.5 ps
     - 0
   * - Hold slack at FF, func and shift
     - -1.7 ps
     - 0
   * - Static IR drop
     - 0.46% (3.2 mV), an estimate on the SRAMs' power
     - 0.6%
   * - Power, workload run
     - 30.1 mW, of which 20.0 mW in the SRAMs (estimate)
     -
   * - Clock latency, skew
     - 277 ps, 33 ps
     -
   * - Utilization after routing
     - 61.6%
     -
   * - Router violations
     - 0
     - 0

Causes and fixes. The clock pins were placed 48 nm wide on M5, twice the layer's minimum width,
which the deck forbids for an upright M5 shape. The hold misses are 11 scan and data endpoints at
FF that the route's extraction moved below zero. Both are mended by a new ECO stage on the routed
database (``flow/route_eco.tcl``): the clock pins grow to 72 nm about their centre, and hold is
repaired on extracted parasitics with every existing cell locked, after which only the touched
nets are routed again. The crossings are the counter handshake and the core's reset state, each
through a two-flop synchronizer, and the counter's select and snapshot, held under that
handshake. They are now listed in signoff/nrm_lane.toml.

After the ECO stage
-------------------

The ECO stage ran on the same routed database (commit ``17b9a42``): both clock pins widened, 148
hold buffers for the 215 endpoints under the 5 ps hold margin, and 295 nets routed again. Its
detailed route went from 324 markers to 0 in five iterations (24 minutes on 4 threads). The
stage's report line for the hold before the ECO was written in the wrong unit, which was corrected
afterwards without running the stage again. Fill, GDS and views followed, and the full sign-off
ran again:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO stage
     - After
   * - Setup slack at SS
     - +16.5 ps
     - +16.3 ps
   * - Hold slack at FF
     - -1.7 ps (11 endpoints)
     - +2.7 ps
   * - DRC markers beyond a stock block's
     - 2 (M5.W.3)
     - 0
   * - Crossings
     - 99 unlisted
     - 5 of 5 items passed
   * - Hold buffers, share of cell area
     - 7.55%
     - 7.78%
   * - Checks passed
     - 24 of 28
     - 27 of 28

The one failure left was ``record``: runs/signoff.csv had no row for the lane yet. A third run,
``signoff run signoff/nrm_lane.toml -j 8 --record``, on the same build, wrote that file and ended
with ``SIGNOFF PASS nrm_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
faults, record``. Its figures are the ones in runs/signoff.csv (setup +16.3 ps, hold +2.7 ps,
30.1 mW).

Rebuild with the changed ECO stage
----------------------------------

The ECO stage was changed at commit ``b280e87`` (constraints read again after the parasitics,
hold margin 10 ps, retry on ``DRT-1231``), and the lane was rebuilt with it: 1,431 hold buffers in
the ECO, no router violation, setup +14.7 ps and hold +7.2 ps at the stage's end. The full run
``signoff run signoff/nrm_lane.toml -j 6 --record`` on that build (commit ``faef896``) ended with
``SIGNOFF PASS nrm_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
faults, record``: setup +14.4 ps, hold +7.2 ps, 30.2 mW, cell area 4,454.9 um2 (runs/signoff.csv).

Rebuild with the current global-route and ECO stages
----------------------------------------------------

``make LEVEL=nrm_lane THREADS=4 final_views`` with the global route of commit ``41b8666`` (port
hold repaired on the routed parasitics) and the ECO stage of commit ``cfc8582`` (routing in
sessions of its own, ``DRT-1231`` retried in a fresh session with the blocked register's signal
nets freed). The first routing session ran under the rule's first form, whose shell stopped on
status 3; the later sessions were started by hand with the rule's commands. Global route: setup
+21.3 ps, hold +4.3 ps; detailed route 0 violations. ECO at 10 ps: 1,711 endpoints, 1,496 hold
buffers, 2,984 nets routed again.

.. list-table::
   :header-rows: 1

   * - Routing session
     - Violations after each pass
     - End
   * - 1
     - none reported
     - ``DRT-1231`` at ``u_gather_queue.g_entry[2].stored[181]$_DFF_P_/SE`` in the first pass
   * - 2 (that register's three signal nets freed)
     - 2,228, 488
     - ``DRT-1231`` at ``u_gather_queue.g_entry[6].stored[268]$_DFF_P_/SE``
   * - 3 (both registers' nets freed)
     - 2,229, 490, 443, 26, 4, 4, 0
     - routed, 1 h 16 min at 4 threads

Stage report of the ECO on the extracted route:

::

  setup at SS: WNS 12.7 ps, TNS 0.0 ps
  hold at FF: WNS 8.7 ps, TNS 0.0 ps
  hold before the ECO: -2.8 ps
  router violations: 0
  registers retried: 2
  cell area 4454.7 um2, utilization 62.5%
  hold buffers 9.71% of cell area
  cells 30378: LVT 31.8%, RVT 67.4%, SLVT 0.8%

Full run ``signoff run signoff/nrm_lane.toml -j 7 --record`` on this build (commit ``9d1e9de``
checkout, flow of ``cfc8582``): ``SIGNOFF PASS nrm_lane: 27 passed; not applicable: frozen,
antenna, rebuilt, levels, goals, faults, record``. Setup slack +13.2 ps, hold slack +8.7 ps,
power 30.2 mW (an estimate, SRAM power), cell area 4,454.7 um2 (runs/signoff.csv). This build's
views are the ones the top reads from its clock tree on.
