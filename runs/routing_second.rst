Second routing of the partitions
================================

Both partitions were rebuilt from synthesis at commit ``d204b66`` with the macros on the M4 track
grid and a common clock latency of 285 ps, on 7 threads each.

Lane. The clock tree met setup (+56.3 ps) and hold (+4.9 ps) with one root pad buffer, a mean
latency of 293.5 ps at SS and hold buffers at 7.41% of cell area. Global routing had no overflow.
Detailed routing took 65 minutes and ended with two markers, where the previous run had 3,093::

    iteration 0:  9,753 violations
    iteration 1:  1,456
    ...         :     47
    last        :      2
    Metal Spacing  inst:u_bank.u_sram1.u_macro  net:u_bank.u_sram0.rdata[0]  M4 (17.776, 113.520)
    Metal Spacing  inst:u_bank.u_sram3.u_macro  net:u_bank.u_sram2.rdata[0]  M4 (60.608, 113.520)

The lowest pin of a fakeram (``rd_out[0]``) lies 48 nm above its bottom edge, and the two macros
of each column abutted, so the pin's wire always sits too close to the macro below. No routing
can clear it. Stacked macros now stand eight rows (2.16 um) apart, which keeps both on the track
grid.

Search. The clock tree met setup (+7.3 ps) and hold (+4.7 ps) with no padding, at 282.8 ps mean
latency. Global routing did not clear its overflow after three rounds of 50 extra iterations and
was stopped. A separate global route of the same database with ``-allow_congestion`` gave::

    Layer    Resource   Demand   Usage   Overflow
    M2         360983   145463   40.3%     21,446
    M3         481756   210464   43.7%        191
    M4         370762    91198   24.6%     10,123
    M5         354935    56469   15.9%         27

Usage is low overall, but 19,251 of the 22,218 overflowed gcells have no capacity at all, and all
of them lie over the centre macro column (x from 50 to 90 um). The macros block M1 to M4, so the
only horizontal layers, M2 and M4, are gone there, and every net between the west and east halves
must cross in the 14.4 um strip above the column, which also carries the pins. The overflow
amounts to about 250 tracks at each x, or about 7 um more strip. The core's aspect went from 1.0
to 1.2 (129.22 x 155.52 um, utilization 55.6%), which makes that strip 27 um high.

Search, second try. At aspect 1.2 the centre column still overflowed (17,687, of which 16,429 in
gcells with no capacity over the column), although the strip above it now had room: the router
would rather overflow than detour more than 100 um. Two floorplans were then taken through the
clock tree side by side, each judged by a global route with ``-allow_congestion`` and 30 extra
iterations:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Setup WNS after the tree (ps)
     - Global route overflow
   * - A: centre column split by a 13 um channel between bank B and bank A
     - +10.6
     - not cleared after 54 extra iterations (stopped)
   * - B: bank A and bank B's first two macros in columns on the west and east edges, bank B's
       other two back to back at the south end of the middle
     - -3.7
     - 0 after 23 extra iterations

Floorplan B is what the architecture asks for (macros in columns along the partition's edges), and
it is now the flow's. Its lookup loop runs from the edge columns to the logic between them, and
the tree's setup repair left it 3.7 ps short at SS, before routing.

Floorplan B in the flow. The search partition was then built with floorplan B (the trial's
databases through the clock tree, whose inputs are the flow's). Its global route stage ran its
23 extra iterations, but timing on global-route parasitics opened with a setup WNS of -414 ps and
a TNS of -81,281 ps (1,428 endpoints), the worst at ``u_banks.g_bank_a[1].u_sram.u_macro/addr_in[3]``,
where the tree's placement estimate had read -3.7 ps. The repair made no pass in 50 minutes and
the run was stopped. The likely cause is the lookup loop, which now runs from the edge columns to
the logic between them and back, on routes lengthened by the congestion iterations. That path and
the congestion map are the next things to read before another search run; neither was read here.
