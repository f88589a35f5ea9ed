# Gehlenite-NRM

Gehlenite-NRM takes Apache Arrow column chunks in run-end or list-view encoding from a 256-bit
AXI4-Stream and streams out their dense forms: the values of a run-end slice, or the offsets and
child data of a list-view slice. It runs at 937.5 ps on ASAP7, one 32-byte beat a cycle, to match
one x32 LPDDR5X-8533 channel. The block is a top level (`nrm_top`) with four lane partitions
(`nrm_lane`) and one search partition (`nrm_search`), 22 SRAM macros in all.

![nrm_top after detailed placement: lanes 0 to 2 above the central channel, the search partition and lane 3 below it](runs/pictures/nrm_top_placed.png)

The design is **not signed off**. Every level is placed on its designed floorplan. Clock trees
and routing are being brought up, and no level has had a full sign-off run yet.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Run-end output rate | at least 32 B/cycle | 32.000 | bench `test=workload`, commit `540a95e` |
| List-view output rate | at least 32 B/cycle | 32.000 | bench `test=workload`, commit `540a95e` |
| Lookup over 1,024 run ends | at most 15 cycles | 10 | bench `test=latency` |
| Child gather, uncontended | exactly 12 cycles | 12 | bench `test=latency` |
| Bench, coverage, mutants | all pass, 90% lines and branches | pass at every level | `signoff --only ...,coverage,mutants`, commit `3cd043b` |
| Placed setup WNS at SS, `nrm_lane` | within about 47 ps | +63.1 ps (commit `5b6127d`) | runs/placement.rst |
| Placed setup WNS at SS, `nrm_search` | within about 47 ps | +3.4 ps (commit `5b6127d`) | runs/placement.rst |
| Placed setup WNS at SS, `nrm_top` | within about 47 ps | +0.6 ps after detailed placement (-115.1 ps at global placement) | runs/top_timing.rst |
| Cells, all levels | about 110,000 | about 165,000 (missed) | runs/trial_synthesis.rst |
| Utilization of the partitions at floorplan | 56% | 55.3% lane, 55.4% search | runs/placement.rst |
| Tap arrival spread at SS | at most 20 ps | 4.9 ps, first H-tree on a placed copy | runs/htree.rst |
| Insertion delay, skew | at most 595 ps, 100 ps | 664.7 ps and 136.1 ps (missed) | runs/htree.rst |
| Hold buffers | under 10% of cell area | 7.5% (lane, global route) | runs/placement.rst |
| SLVT share | at most 35% of cells | 0.8% (lane) | runs/placement.rst |
| Static IR drop | 0.6% partition, 1.4% top | not measured yet | |

Figures resting on the SRAMs' timing are estimates, because the SRAMs have a typical view only
and carry a 10% derate.

## Using the repository

The project needs these installed tools: the `signoff` command (the project's sign-off; only
SIGNOFF PASS counts as signed off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and the OpenROAD flow's ASAP7 platform in `$FLOW_HOME`. Nothing from the kit is copied
into the repository.

| Command | What it does |
|---|---|
| `make test` | The CI suite (about 8 minutes on 15 cores): `signoff run --only lock,design,bench,mutants` at every level, the flow of `nrm_search` through global placement, `signoff run --early` at every level, the floorplan and scan target check, the four-state reset check, and each own check failing on its bad input |
| `tb/run_bench.sh [names]` | Builds the top-level bench with Verilator and runs it |
| `make place LEVEL=nrm_lane` | One level from synthesis through detailed placement and scan stitching |
| `make route LEVEL=nrm_lane` | Clock tree, global and detailed routing of a partition |
| `python3 tests/gen_cases.py` | Regenerates the bench's vectors in tests/cases/ from model/ |

`build/` holds every run's output and is not committed.

## Documents

- doc/spec.rst: the specification, from data flow to credit loops, resets and clocks.
- doc/interface.rst: ports, chunk and output formats, ring registers, and what happens where
  requests meet.
- doc/integration.rst: notes for the chip team.
- doc/design_review.rst: the review of the plan and the test or run that covers each finding.
- runs/: the run table and a record of each run that decided something.

## Open items

Misses stand in signoff/pending with their figures. The main ones are the top level's size
(the merge's receive and item buffers), the top's placed timing in the merge's send-and-clear
loop, and everything after placement at the top: the H-tree, routing, views, full sign-off at
every level in both modes, flat timing and the tap-spread report. RTL freeze has not been
declared.
