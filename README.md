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

The top was laid out to GDS and hand-off views with the commit `f7dec19` flow. Its full sign-off
run of that layout ends **SIGNOFF FAIL**: 21 checks pass, DRC among them (runs/repairs.rst). It
fails on:

- lvs, routing and parasitics: `clk` is open between its port and the H-tree's first two
  buffers. The ECO stage's route cut its M7 wire above the pin without counting a violation, and
  no stage checks that every pin of a net is reached;
- slack: setup at SS in functional mode misses by 75.4 ps at 141 endpoints, every one on a path
  from a merge receive row's `read_pointer[0]` through its read select tree into `window_data`;
  hold passes in both modes at every corner;
- clocks: clock slews on the top's own tree, and port skew 0.04 to 6.6 ps over its bound at one
  or two registers;
- routing also reads 132 metal-spacing markers beside the H-tree's wires; the top's size, slews on
  two long nets and the IR check stand in signoff/pending.

A setup repair by sizing after the fix stage (flow/trials/setup_repair.tcl, outside the flow)
reached +2.3 ps on the fix stage's extraction, but its route of the changed nets gave -104.0 ps,
so it was not taken into the flow. No ECO or metal-change script of the earlier builds was
retired with this layout: each still runs in the flow, and the patch stage's H-tree widening
found nothing to widen here.

Sign-off's IR check puts each partition's current at the centre of each of its supply straps, so
its IR row at the top is a `tool:` row, and the project's own check (`make ir-report`, current
drawn along the straps) stands in for it (estimates, SRAM power).
RTL freeze was declared at commit `0413362`, and the RTL changed since only for the three faults
above (see below).

## Targets and results

Every row is of the layouts from the repaired RTL: the partitions' of the commit `b002b35` flow,
the top's of the commit `f7dec19` flow, whose full sign-off run is named "top sign-off" below.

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
| Tap arrival spread at SS | at most 20 ps | 7.8 ps, flat, on the final databases (top and partitions extracted) | `make clock-report`, runs/repairs.rst |
| Insertion delay, skew | at most 595 ps, 100 ps | 540.0 ps and 81.4 ps (met); sign-off's port skew misses at TT and FF (below) | `make clock-report`, top sign-off |
| Hold buffers | under 10% of cell area | 9.71% (lane), 2.28% (search), 10.89% (top: 14,895 buffers, 1,085.8 of 9,966.6 um2; missed); 8.98% of the whole design | `make check-metrics` on the final databases |
| SLVT share | at most 35% of cells | 0.78% (lane), 1.20% (search), 2.85% (top) | `make check-metrics` on the final databases |
| Flat timing, SS and FF, both modes | met | func at SS: setup -75.4 ps (TNS -1,246.5 ps; missed), hold +9.6 ps; func at FF: setup +157.9 ps, hold +4.3 ps; shift hold +16.4 ps at SS and +4.3 ps at FF. Every run also fails on `clk`, whose wire is partly unannotated | `make flat-timing`, runs/repairs.rst |
| Detailed route, top | no violation | 0 after each stage's route (route repair, ECO, patch, balance, fix) | runs/repairs.rst |
| Routing rules, top | no violation, no open | 132 metal-spacing markers between signal wires and the H-tree's wires (126 on M6, 6 on M7), and `clk` open from its port (failed) | top sign-off, runs/repairs.rst |
| Setup and hold at SS and FF, `nrm_top` routed | met | setup at SS in functional mode -75.4 ps at 141 of 39,914 endpoints, 1.21 ns in all (missed); the other 29 slack items pass, hold among them (the stage report reads hold at FF +6.3 ps) | top sign-off, runs/repairs.rst |
| Static IR drop, top | at most 1.4% | `make ir-report` (stands in for sign-off's `tool:` row) on the final database: 1.471% on VDD, 1.578% on VSS, worst near the west edge (missed; estimates, SRAM power). Sign-off's check reads 7.306% and 7.126% with each partition's current at its straps' centres | `make ir-report`, top sign-off |
| DRC, top | no marker | passes (222 of the die's 1,110 windows) | top sign-off |
| Slew at SS, top | Liberty's limits | 18 pins over 0.32 ns at SS, worst `place14032/A` 0.419 ns; 18 at TT and 19 at FF, worst 0.431 and 0.452 ns, in both modes (missed) | top sign-off |
| Clock slew at TT, top | at most 60 ps | 495 of 12,528 clock pins over, worst 279.8 ps at `u_control.u_node.mode_value[25]`; on the top's own tree (missed) | top sign-off |
| Clock arrival at ports, top | within 46.875 ps of the mean | 46.9 ps at TT and 53.5 ps at FF, at `u_merge.g_lane[0].u_receive.g_row[0].stored[294]` (1 and 2 of 1,131 port registers; missed) | top sign-off |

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
| `make check-metrics` | Hold-buffer share, SLVT share, partition utilization and channel widths; `check-metrics-bad` shows each failing |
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

Misses stand in signoff/pending with their figures. In the top's layout from the repaired RTL, `clk`
is open between its port and the H-tree, cut by the ECO stage's route; the stage scripts need a
check that every pin of a net is reached, and the net must be routed again. The top also misses
setup at SS by 75.4 ps on the merge's receive-row reads. A repair that sizes cells on those paths
must keep the long nets' wires or buffer them (flow/trials/setup_repair.tcl shows the route of a
sized net's load losing 103 ps). The others are the top's size (45,759 cells at synthesis against
18,000; the merge's receive and item buffers), the cell total as placed, the partitions'
utilization, the search partition's outline, slews at the ends of long nets, clock slews and port
skew on the top's own tree, hold buffers over 10% at the top (10.89%), metal-spacing markers beside
the H-tree's wires, and the IR drop at the top. The tree builder's long groups in the narrow
channels give the clock slews, and bounding the groups broke hold between neighbouring rows, so that
fix is still open. Sign-off's IR check puts a hardened partition's current at the centre of each of
its supply straps; this is a limit of the command, so the row starts with `tool:`, and `make
ir-report`, which draws the current along the straps, stands in. `make signoff` has not yet run from
a clean build to its end.
