Slew stage of the top
=====================

The top of the commit ``547aa44`` flow passed sign-off's lvs, routing opens, parasitics and slack,
but two figures stayed worse than on the last top built from the RTL before the repairs: clock
pins over 60 ps at TT (470, worst 258.96 ps, against 445 and 180.68 ps) and slew pins over 0.32 ns
at SS (3 against 2). This record covers the slew stage that now follows the sizing stage
(``6_10_slew``, flow/close_slew.tcl and flow/close_slew_hold.tcl). The RTL, the partitions and
every earlier stage are unchanged; the stage starts from the sizing stage's database and
extraction of that build.

The slow leaves
---------------

A session on the final database with sign-off's typical libraries and TT extraction grouped the
register clock pins over 60 ps by their leaf net. The worst leaves hang on the receive rows' clock
gate copies of lane 0 (``row_clk_copy7``). The tree stage put each copy at the centre of its
registers, and where that centre fell inside lane 1 the copy and its four leaf buffers were
legalized into the channel east of lane 1, at x = 178 to 181 um, while their registers stand in
the channel west of lane 1 (x = 95.6 um), in the strip below it (y = 198 to 200 um) and east of
it. The leaf net of the worst register, ``clknet_2_0_0_...g_row[2].row_clk_copy7``, runs from
(178.6, 214.9) um round the partition to 13 registers between x = 95.6 and 122.2 um. Other slow
leaves run 60 to 115 um along one channel (the top channel's leaves, ring_clk's leaves). Signoff's
clock check reads the registers' clock pins only, and slews at SS read about 10% above TT there.

Trials
------

Each trial ran the stage's first session at 12 threads from the sizing stage's database.

.. list-table::
   :header-rows: 1

   * - Trial
     - Leaves mended
     - Register clock pins over 60 ps at SS after the route
     - Setup at SS, hold at SS and FF (ps)
   * - Sizing stage (before)
     - 
     - 523, worst 263.7 ps
     - +11.9, +8.5, +1.5
   * - 1: a buffer at the centre of each far register group of all 64 slow leaves, and the four
       ICGx1 clock gate clones stepped up to ICGx2
     - 64
     - 9, worst 69.5 ps
     - -4.9, -32.7, -51.0

Trial 1 fixed the clock slews but broke hold at 316 endpoints, the receive rows' ``stored``
registers' D and SI inputs. Against the sizing stage, every register's clock arrival at FF moved
by up to +74 ps, and the change came from two causes:

- The clock gate clones take their clock from ``clknet_3_0__leaf_htree_top_channel_net``, a net
  of the top channel's tree with eight loads. Sizing the clones changed its pins, so it lost its
  wire and was routed again, and its loads came 39 to 51 ps later. The stage no longer sizes a
  clock cell.
- The added buffer is one more stage between a leaf's driver and its registers. Measured from the
  change at the leaf driver's input, so that the first cause does not count, the registers of a
  mended leaf moved +1 to +38 ps at FF and up to +68 ps at SS.

The hold slack at those registers' data inputs before the stage was 10 to 13 ps at FF on most
receive rows. Dry runs of the stage, timed on placement estimates before and after the change,
read the buffers' shift at SS within 8 ps of the routed figures (standard deviation) on the
leaves outside lane 0's rows, and up to 35 ps too high on the leaves that run round lane 1. On
those estimates, moving each leaf's driver to its registers shifted them more than the buffer
(+27.8 ps against +26.6 ps at SS on average, up to +171 ps, since the driver's own feed then
carries the long wire), and taking out the padding buffer above a leaf, where one fed it alone,
applied to 17 of the 64 leaves and to none of the six worst. So the choice rests on the routed
trial.

flow/trials/slew_measure.tcl wrote, on the sizing stage's database and on trial 1's routed
database, at FF and at SS, each register's clock arrival, its leaf and the leaf driver's input,
and the hold slack at its data inputs and the setup slack at its outputs.
flow/trials/slew_choose.py took a leaf where its shift at both corners stays 3 ps inside that hold
slack and inside the setup slack, and wrote flow/slew_leaves.txt: ten leaves, and the worst leaf
added by name, whose shift at FF (15.1 ps) was 5.0 ps over its registers' hold slack (10.1 ps).
The 53 leaves left needed up to 27.8 ps more than their hold slack.

.. list-table::
   :header-rows: 1

   * - Leaf
     - Shift at FF, SS (ps)
     - Hold slack at FF, SS (ps)
   * - ``clknet_2_0_0_...g_lane[0]...g_row[2].row_clk_copy7`` (added)
     - 15.1, 42.4
     - 10.1, 57.9
   * - ``clknet_2_0_0_...g_lane[1]...g_row[0].row_clk``
     - 17.6, 33.1
     - 26.5, 67.4
   * - ``clknet_2_0_0_...g_lane[1]...g_row[3].row_clk``
     - 12.2, 27.6
     - 20.7, 90.7
   * - ``clknet_4_5__leaf_ring_clk_regs``
     - 8.9, 25.9
     - 16.9, 46.0
   * - ``clknet_4_8__leaf_ring_clk_regs``
     - 1.1, 14.7
     - 5.8, 36.3
   * - ``clknet_5_13__leaf_htree_top_west_upper_net_regs``
     - 9.9, 25.5
     - 19.1, 60.0
   * - ``clknet_6_47__leaf_htree_top_east_upper_net_regs``
     - 10.6, 25.6
     - 13.6, 40.6
   * - ``clknet_7_16__leaf_htree_top_channel_net_regs``
     - 6.6, 22.9
     - 10.0, 36.2
   * - ``clknet_7_17__leaf_htree_top_channel_net_regs``
     - 9.5, 26.0
     - 13.6, 37.1
   * - ``clknet_7_21__leaf_htree_top_channel_net_regs``
     - 2.7, 16.3
     - 13.0, 43.1
   * - ``clknet_7_28__leaf_htree_top_channel_net_regs``
     - 6.1, 26.2
     - 18.6, 49.4

The trial was made with an earlier form of the stage (it also sized the clock gate clones and
stepped up lane 1's ``in_data[23]`` register); flow/close_slew.tcl with ``SLEW_LEAF_MODE=chain``
mends every slow leaf in the same way without those changes.

The stage
---------

The first session mends the eleven leaves of flow/slew_leaves.txt: 12 buffers (BUFx4 for a group
of up to 8 registers, else BUFx8) at the most central register of each far group. For the slews
at SS it gives the two far loads of lane 1's ``in_data[23]`` register, 53 um down the central
channel, a BUFx4f beside the register, which keeps its own pins' nets; ``net14033`` (a BUFx24
with 35 loads) is left, since its far loads have under 25 ps of setup slack at SS. 27 nets were
routed again; the route took 243 violations after its first pass and none after its last::

  slew stage route: 69147 nets checked, 0 open
  slew stage: signal nets closer to the H-tree than the spacing table after the route: 0 ()
  after the route: setup at SS 9.9 ps; hold at SS 8.4 ps, at FF -5.8 ps; register clock pins
  over 60 ps at SS 411, worst 182.2 ps

(That line's "slew misses" count, 975, is against the 304 ps design-wide target that the
session's data-net search sets; the second session reads 9 against the constraints' limits.)
The second session swapped five cells one threshold voltage slower on the paths within 3 ps::

  before the swaps: setup at SS 9.9 ps; hold at SS 8.4 ps, at FF -5.8 ps
  hold round 1: 6 paths within 3 ps, 5 cells slower: setup at SS 9.9 ps; hold at SS 8.4 ps, at FF 1.6 ps
  hold round 2: 1 paths within 3 ps, 0 cells slower

Its stage report: cell area 9,946.7 um2, hold buffers 10.70% of cell area, 67,683 cells.

Finish, views and the own checks
--------------------------------

The finish stage and the hand-off views then ran from the slew stage's database (commit
``5378557`` flow, ``make final_views LEVEL=nrm_top THREADS=8``). The project's own checks on the
final databases:

::

  make check-metrics (METRIC_ODBS = the three levels' 6_final.odb):
                       top hold buffers 14,595, 1,064.0 of 9,946.7 um2, 10.70% (FAIL, under 10%);
                       SLVT 2.78%; channels 9.91 to 9.95 um; whole design 8.92% hold buffers
  make clock-report:   tap spread at SS 4.1 ps, insertion delay 539.8 ps, skew 83.1 ps (all PASS)
  make flat-timing:    func SS setup +4.7 ps, hold +8.4 ps; func FF setup +252.5 ps, hold +3.1 ps;
                       shift SS hold +16.4 ps, shift FF hold +3.0 ps; 0 nets without parasitics
                       (all PASS)
  make ir-report:      VDD 1.357% at a partition strap piece at (133.00, 355.09) um, VSS 1.372% at
                       (25.06, 200.88) um (both PASS, at most 1.4%; estimates, SRAM power)
  make scan-shift LEVEL=nrm_top:
                       SCAN SHIFT PASS nrm_top: 64 of 64 chains pass, 1753 shift cycles

The top's full sign-off
-----------------------

``signoff run signoff/nrm_top.toml -j 12 --record`` (signoff 1.6d) on the final database, beside
the own checks, took 61 minutes and ends::

  SIGNOFF OPEN nrm_top (not signed off): 24 passed; open: size, routing, ir, clocks, electrical;
  not applicable: frozen, antenna, rebuilt, faults, record

No check fails. Slack passes all 30 items: setup at SS +9.924 ps (lane 0's ``read_pointer[1]``
to ``window_arrived[79]``), hold at FF +2.504 ps and at SS +8.380 ps. lvs, parasitics, routing
opens and drc (258 rules) pass. The open checks:

- clocks: 365 of 12,528 clock pins over 60 ps at TT, worst 177.6 ps at lane 0's
  ``g_row[3].stored[37]``; port skew 47.5 ps at TT and 54.1 ps at FF at ``g_row[0].stored[294]``;
- electrical: no pin over 0.32 ns at SS; 1 pin at TT and 9 at FF on ``net14033``, in both modes;
- routing: the 14 metal-spacing markers on M6 beside the H-tree, at the same places;
- ir: 7.3059% and 7.1197% with each partition fed at its straps' centres (a ``tool:`` row; the
  IR check was also run alone with signoff 1.6d on the sizing stage's final database before the
  stage, and read 7.3056% and 7.1196%, as in the earlier full run);
- size.

The spacing markers
-------------------

flow/trials/marker_patches.py reads sign-off's routing markers and its DEF of the routed nets and
names the signal net's patches (RECT in the DEF) within 0.15 um of each marker. All 14 markers of
this run, and all 14 of the commit ``547aa44`` flow's run, stand at an M6 patch of the signal net
beside a via. beat_data[160]'s patch runs from (133.447, 199.552) to (133.477, 199.584) um, on the
first track above ``htree_centre_net``, and ends 0.071 um from the corner of the H-tree's 0.096 um
wide jog, where the LEF table asks 0.072 um. The stages' measurement of the drawn gaps
(flow/htree_spacing.tcl) reads wire paths and via pads; the Tcl interface of the database gives a
patch's place but not its rectangle, so the measurement reads none of these. A blockage on the
first track would lie within the spacing of the H-tree wire as the router sees it, which the
router reports against the H-tree, so the markers stay open.

Figures against the layout before the RTL repairs
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the RTL repairs
     - Commit ``547aa44`` flow
     - Commit ``5378557`` flow
   * - Setup at SS (sign-off)
     - +0.284 ps
     - +11.897 ps
     - +9.924 ps
   * - Slew over 0.32 ns at SS
     - 2 pins, worst 0.366 ns
     - 3 pins, worst 0.336 ns
     - none
   * - Clock pins over 60 ps at TT
     - 445, worst 180.7 ps
     - 470, worst 259.0 ps
     - 365, worst 177.6 ps
   * - Hold buffers, top
     - 10.75%
     - 10.70%
     - 10.70%
   * - Static IR drop by ``make ir-report``, VDD and VSS
     - 1.410% and 1.571%
     - 1.357% and 1.372%
     - 1.357% and 1.372%
   * - Metal-spacing markers beside the H-tree
     - 127
     - 14
     - 14
   * - Flat hold at FF
     - -1.2 ps
     - +1.2 ps
     - +3.1 ps
