# Gehlenite-NRM

Gehlenite-NRM takes Apache Arrow column chunks in run-end or list-view encoding from a 256-bit
AXI4-Stream and streams out their dense forms: the values of a run-end slice, or the offsets and
child data of a list-view slice. It runs at 937.5 ps on ASAP7, one 32-byte beat a cycle, to match
one x32 LPDDR5X-8533 channel. The block is a top level (`nrm_top`) with four lane partitions
(`nrm_lane`) and one search partition (`nrm_search`), 22 SRAM macros in all.

![nrm_top after detailed placement: lanes 0 to 2 above the central channel, the search partition and lane 3 below it](runs/pictures/nrm_top_placed.png)

The design is **not signed off**. The RTL was repaired at commit `7403e00` (a list view ending in
empty lists, the core's release from reset on a stale `MODE`, and a counter read that meets a core
reset), and the partitions' output hold budgets were made to agree with their inputs' at commit
`0c0668d`. Every level was then laid out once from that RTL (runs/repairs.rst).

Both partitions were laid out with the commit `b002b35` flow and give SIGNOFF PASS in full runs:
the lane with setup +19.0 ps and hold +9.2 ps, the search partition with setup +4.7 ps and hold
+4.4 ps. Their ECO stage ran again with the commit `7aa28b5` script and gave the same databases
byte for byte, and both full runs were repeated with the bench of commit `f7dec19`, again SIGNOFF
PASS (figures in runs/signoff.csv).

The top was laid out to GDS and hand-off views with the commit `5378557` flow, from the same RTL
and partitions. That flow ends with a closing ECO after the fix stage, a sizing stage and a slew
stage (runs/top_close.rst, runs/top_slew.rst). The closing ECO routes the long nets of the setup
paths within 40 ps at SS again on M4 to M7, routes `clk` again from its port, takes out 300 hold
buffers with slack to spare, routes the signal nets beside the H-tree again beside blockages, adds
three supply straps where the static IR drop was worst, and swaps threshold voltages on its
extraction. The sizing stage sizes six cells whose SLVT drivers carry heavily loaded nets. The
slew stage gives the register groups of eleven slow clock leaves a buffer each at their registers,
chosen where the later clock fits inside their hold slack, and the far loads of one register's
net a buffer beside it; five threshold swaps then restore hold. Every route stage ends with a check
that every net's wire joins all its pins, which routes an open net once more and otherwise fails
the stage. The top's full sign-off run of that layout ends **SIGNOFF OPEN**: no check fails, and the
open ones are the rows of signoff/pending. lvs, parasitics and the routing opens pass, and slack
passes at every corner in both modes (setup at SS +9.924 ps, hold at FF +2.504 ps). It is not
signed off because of:

- routing: 14 metal-spacing markers on M6 beside the H-tree's wires, each at a patch that the
  router added beside a via (132 before the closing ECO);
- clocks: 365 clock pins over the 60 ps slew limit at TT, worst 177.6 ps on the receive rows'
  gated leaves, and port skew 0.6 to 7.2 ps over its bound at two registers;
- electrical: slews on one net at TT and FF (1 and 9 pins, worst 0.333 ns); none at SS;
- the top's size, and the IR check, whose row starts with `tool:`.

The flow now ends with a port stage after the slew stage (flow/close_port.tcl, runs/top_port.rst).
It takes padding buffers out of the clock paths of port registers more than 40 ps from the mean
arrival at SS, TT or FF, and splits data nets with a pin over 300 ps at SS or FF. It has not yet
run on the slew stage's database, so every figure of the top below is still that of the commit
`5378557` flow's layout. The partitions and the top up to the detailed route were rebuilt from an
empty build folder with the commit `8838704` flow and gave the same figures.

No ECO or metal-change script was retired with this layout. flow/trials/setup_repair.tcl, a
sizing trial outside the flow, runs at commit `f7dec19`. flow/trials/slew_measure.tcl and
flow/trials/slew_choose.py, which chose the slew stage's leaves (flow/slew_leaves.txt) from a trial
of that stage, and flow/trials/marker_patches.py, which traces sign-off's spacing markers to router
patches, run at commit `5378557`; none of them is part of the build or CI.

Sign-off's IR check puts each partition's current at the centre of each of its supply straps, so
its IR row at the top is a `tool:` row, and the project's own check (`make ir-report`, current
drawn along the straps) stands in for it (estimates, SRAM power).
RTL freeze was declared at commit `0413362`, and the RTL changed since only for the three faults
above (see below).

## Targets and results

Every row is of the layouts from the repaired RTL: the partitions' of the commit `b002b35` flow,
the top's of the commit `5378557` flow, whose full sign-off run is named "top sign-off" below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Run-end output rate | at least 32 B/cycle | 32.000 | bench `test=workload`, commit `540a95e` |
| List-view output rate | at least 32 B/cycle | 32.000 | bench `test=workload`, commit `540a95e` |
| Lookup over 1,024 run ends | at most 15 cycles | 10 | bench `test=latency` |
| Child gather, uncontended | exactly 12 cycles | 12 | bench `test=latency` |
| Bench, mutants | all pass | 12 of 12 bench runs pass (`tb/run_bench.sh`); mutants 96.7% (lane) and 90% (search) against 85% in the partitions' full sign-off runs with the bench of commit `f7dec19` (86.7% for search at commit `b002b35`); the top's mutants pass in the top sign-off; survivors in runs/mutants.rst | full sign-off at every level; CI at every level |
| Line and branch coverage | at least 90% | lines and branches: lane 100% and 100%, search 99.7% and 99.7%; top passes (RTL of commit `7403e00`) | full sign-off at every level |
| Setup and hold at SS and FF, `nrm_lane` routed | met | setup +19.0 ps, hold +9.2 ps; SIGNOFF PASS | runs/repairs.rst, commit `b002b35` build |
| Static IR drop, `nrm_lane` | at most 0.6% | 0.47% (estimate, SRAM power) | runs/repairs.rst |
| Setup and hold at SS and FF, `nrm_search` routed | met | setup +4.7 ps after the setup swap (-0.46 ps before), hold +4.4 ps; SIGNOFF PASS | runs/repairs.rst, commit `b002b35` build |
| Static IR drop, `nrm_search` | at most 0.6% | 0.45% (estimate, SRAM power) | runs/repairs.rst |
| Search partition outline | near square | 117.77 x 179.28 um, 1:1.52 (missed; two 84 um macros stand in each edge column) | specification, Floorplan |
| Placed setup WNS at SS, `nrm_top` | within about 47 ps | -29.8 ps after detailed placement (commit `b002b35` flow, repaired RTL) | runs/repairs.rst |
| Channels between partitions | at most 10 um | 9.91 to 9.96 um | `make check-metrics` on the placed top |
| Cells, all levels | about 110,000 as placed | 195,521 as placed: 24,823 a lane, 36,065 search, 60,164 top (missed) | each level's detailed placement, commit `b002b35` flow |
| Utilization of the partitions | 56% | floorplan 55.3% lane, 55.3% search; routed lane 62.5%, routed search 58.7% (missed) | `make check-metrics`, commit `b002b35` builds |
| Tap arrival spread at SS | at most 20 ps | 4.1 ps, flat, on the final databases (top and partitions extracted) | `make clock-report`, runs/top_slew.rst |
| Insertion delay, skew | at most 595 ps, 100 ps | 539.8 ps and 83.1 ps (met); sign-off's port skew misses at TT and FF (below) | `make clock-report`, top sign-off |
| Hold buffers | under 10% of cell area | 9.71% (lane), 2.28% (search), 10.70% (top: 14,595 buffers, 1,064.0 of 9,946.7 um2; missed); 8.92% of the whole design | `make check-metrics` on the final databases |
| SLVT share | at most 35% of cells | 0.78% (lane), 1.20% (search), 2.78% (top) | `make check-metrics` on the final databases |
| Flat timing, SS and FF, both modes | met | func at SS: setup +4.7 ps, hold +8.4 ps; func at FF: setup +252.5 ps, hold +3.1 ps; shift hold +16.4 ps at SS and +3.0 ps at FF; every net annotated | `make flat-timing`, runs/top_slew.rst |
| Detailed route, top | no violation | 0 after each stage's route (route repair, ECO, patch, balance, fix, closing ECO, sizing, slew); every route stage ends with the open-net check | runs/top_close.rst, runs/top_slew.rst |
| Routing rules, top | no violation, no open | 14 metal-spacing markers on M6 between signal wires and the H-tree's wires, each at a router patch beside a via (missed; 132 before the closing ECO); no open net | top sign-off, runs/top_slew.rst |
| Setup and hold at SS and FF, `nrm_top` routed | met | setup at SS +9.924 ps, hold at FF +2.504 ps; all 30 slack items pass | top sign-off, runs/top_slew.rst |
| Static IR drop, top | at most 1.4% | `make ir-report` (stands in for sign-off's `tool:` row) on the final database: 1.357% on VDD, 1.372% on VSS (met; estimates, SRAM power). Sign-off's check reads 7.306% and 7.120% with each partition's current at its straps' centres | `make ir-report`, top sign-off |
| DRC, top | no marker | passes (258 rules) | top sign-off |
| Slew at SS, top | Liberty's limits | none over 0.32 ns at SS; 1 pin at TT (0.321 ns) and 9 at FF (0.333 ns) on `net14033`, in both modes (missed) | top sign-off |
| Clock slew at TT, top | at most 60 ps | 365 of 12,528 clock pins over, worst 177.6 ps at `u_merge.g_lane[0].u_receive.g_row[3].stored[37]`; on the top's own tree (missed) | top sign-off |
| Clock arrival at ports, top | within 46.875 ps of the mean | 47.5 ps at TT and 54.1 ps at FF, at `u_merge.g_lane[0].u_receive.g_row[0].stored[294]` (2 of 1,131 port registers at each; missed) | top sign-off |

Figures resting on the SRAMs' timing or power are estimates, because the SRAMs have a typical view
only and carry a 10% derate.

## Using the repository

The project needs these installed tools: the `signoff` command (the project's sign-off; only
SIGNOFF PASS counts as signed off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and the OpenROAD flow's ASAP7 platform in `$FLOW_HOME`. Nothing from the kit is copied
into the repository.

| Command | What it does |
|---|---|
| `make test` | The CI suite (about 10 minutes on 15 cores): `signoff run --only lock,design,bench,coverage,mutants` at every level, the flow of `nrm_search` through global placement, `signoff run --early` at every level, the floorplan and scan target check, the four-state reset check, and each own check failing on its bad input (the flow's clock-pin check among them) |
| `tb/run_bench.sh [names]` | Builds the top-level bench with Verilator and runs it |
| `make place LEVEL=nrm_lane` | One level from synthesis through detailed placement and scan stitching |
| `make final_views LEVEL=nrm_lane` | A partition through clock tree, routing, the routed-database ECO, the setup swaps, fill, GDS and its LEF, Liberty (one corner a session), netlist and SPEF |
| `make signoff` | Every level from a clean build to GDS, `signoff run` at every level, then the own checks below (hours, outside CI) |
| `make scan-shift LEVEL=...` | Scan shift simulation in Icarus through every chain of a level; `scan-shift-bad` shows it failing on a broken chain |
| `make flat-timing` | Flat timing of the assembled design in sta at SS and FF in both modes, from every level's final netlist and SPEF; `flat-timing-bad` shows it failing |
| `make check-metrics [METRIC_ODBS=...]` | Hold-buffer share, SLVT share, partition utilization and channel widths, on the placed databases, or on those named (the figures above name each level's `6_final.odb`); `check-metrics-bad` shows each failing |
| `make check-route-opens-bad` | The route stages' open-net check failing on a routed lane with three nets cut, and on `ROUTE_OPENS_ODB` when one is named; it needs a routed lane, so it runs in `make signoff`, not in CI |
| `make clock-report` | Flat clock report at SS: tap spread, insertion delay and skew |
| `make bumps` | Regenerates signoff/nrm_top.bumps.toml, the top's bump feed points for the IR-drop check |
| `make ir-report` | Static IR drop at the top with each partition's current drawn along its M5 straps, from the sign-off runs' power figures (after `signoff run` at every level); it stands in for sign-off's IR check at the top, whose row in signoff/pending starts with `tool:`. `ir-report-bad` shows it failing on a grid fed from one bump a rail. Both run in `make signoff`, not in CI, since they need the routed top |
| `python3 tests/gen_cases.py` | Regenerates the bench's vectors in tests/cases/ from model/ |

`build/` holds every run's output and is not committed.

## Documents

- doc/spec.rst: the specification, from data flow to credit loops, resets and clocks.
- doc/interface.rst: ports, chunk and output formats, ring registers, and what happens where
  requests meet.
- doc/integration.rst: notes for the chip team.
- doc/design_review.rst: the review of the plan and the test or run that covers each finding.
- runs/: the run table and a record of each run that decided something.

## RTL freeze

RTL freeze was declared at commit `0413362`. The RTL changed since only at commit `7403e00`, for
three faults, each with a bench run that fails before the change and passes after it
(`test=tails`, `test=reset_mode`, `test=reset_read`; runs/repairs.rst). Coverage runs in CI from
the freeze on.

## Open items

Misses stand in signoff/pending with their figures. They are the top's size (45,759 cells at
synthesis against 18,000; the merge's receive and item buffers), the cell total as placed, the
partitions' utilization, the search partition's outline, slews on one net at the top at TT and FF,
clock slews and port skew on the top's own tree (the late port registers are the ends of a scan
chain behind a receive row's clock gate copy, fed over about 220 um of wire and three padding
buffers, whose delay is larger against the mean at FF than at SS), 14 metal-spacing markers beside the H-tree, and
hold buffers over 10% at the top (10.70%). The worst clock slews are on the receive rows' gated
leaves, whose buffers stand 60 to 80 um from their registers round a lane partition. A buffer at
the registers mends the slew but brings their clock later, by more than the hold slack at their
inputs on 53 of the 64 slow leaves, so those stay open. The spacing markers stand at patches that
the router adds beside vias, which the stages' own measurement of the drawn gaps does not read.
Sign-off's IR check puts a hardened partition's current at the centre of each of its supply
straps; this is a limit of the command, so the row starts with `tool:`, and `make ir-report`,
which draws the current along the straps, stands in. `make signoff` has not yet run from a clean
build to its end.
