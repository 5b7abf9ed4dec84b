# Thirsk-WAU

Thirsk-WAU is the dilated window attention unit of a lidar detection accelerator, built in ASAP7 at 1.06 GHz
(943 ps). It scatters pillar tokens of one BEV tile into eight banks of key and value memory, expands every
query into a local or dilated 8 by 8 window, drops the empty positions with an occupancy bitmap, and scores the
occupied keys in four attention slices with a 16-lane INT8 dot product, a base-2 online softmax and a weighted
value sum. It is built as two levels: the partition `wau_partition` (two banks, one slice and its output buffer,
five 256x128 memories), hardened once and placed four times around the spine, and the top `wau_top`, whose own
logic is the spine (input stations, scatter, window generator, mask unit, bitmap memory, issuers, bank arbiters,
crossbar, result drain and the AXI4-Lite registers).

![The partition after detailed routing and its timing ECO (run 31)](runs/wau_partition_routed.png)
![The top after detailed routing and its timing ECO (run 32)](runs/wau_top_routed.png)

**Status: not yet signed off by one `make signoff`.** Partition run 31 and top run 32 each passed a whole
sign-off run, but on databases carried between runs and with an older flow. The design counts as signed off
only when one `make signoff` from a clean checkout gives SIGNOFF PASS at both levels and every own check
passes. A clean build of both levels (runs 40 and 41, `runs/clean_run.rst`) is under way: the partition's
own sign-off run on run 40 says SIGNOFF PASS, and the top was in its timing ECO when this README was written.
The figures below are still those of runs 31 and 32. `signoff/pending` holds the two cell-count rows, where
the design is larger than the first estimates.

## Targets

Figures come from the runs named in the last column (`runs/runs.md`), on the commit that holds this README.
Timing is sign-off's, on the extracted layout at SS (0.63 V, 100 C) for setup and FF for hold, with 5% derates
and the SDC's uncertainty. Figures that rest on the memories' typical-only or abstract models are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 943 ps, WNS >= 0 | partition +3.15 ps; top 0.0 ps where the entry lockup latches borrow, +0.9 ps elsewhere in the flow's extraction (FF +91.1 ps) | partition run 31, top run 32 sign-off |
| Hold at FF | >= 0 | partition +5.76 ps (SS +5.53 ps, TT +11.72 ps); top +3.19 ps (SS +17.0 ps, TT +8.3 ps); an estimate where a path meets a memory, whose view is typical-only | same |
| Shift mode | 10 ns, hold included | partition passes; top setup +4.36 ns, hold as in func | same |
| Flat timing at SS and FF | closes across both levels | passes: SS setup 0.0 ps at the borrowing entry lockups, hold +17.0 ps; FF setup +91.1 ps, hold +5.0 ps, +5.7 ps on the paths that cross the partition boundary | `scripts/flat_timing.sh` on runs 31 and 32, `runs/flat_timing_run32.txt` |
| Sustained rate | >= 75% of peak (3.0 keys per cycle at 16 lanes) | 3.115 keys per cycle, 77.9% (bench `+test=workload`) | sign-off bench |
| Read latency | <= 8 cycles, equal for near and far banks | 6 cycles; the latency assertions were evaluated on all 12,883 cycles after reset | `scripts/measure_latency.py` |
| Bank arbitration | one cycle, round robin | the arbiter assertions ran in all 8 arbiters, with 7,028 request-cycles waiting | `scripts/measure_latency.py` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (partition 98.9% and 99.1% before its bench took all 12 runs) | sign-off coverage, commit 061536b; in CI at both levels |
| Partition cells | about 26,000 (ceiling 78,000) | 35,089 at synthesis, 40,322 placed (LANES 16); open in `signoff/pending` after three attempts, best 34,420 at synthesis (`runs/size_attempts.rst`) | runs 18, 31 and 33 to 37 |
| Spine cells | about 17,000 (ceiling 51,000) | 28,054 at synthesis, 38,735 placed; open in `signoff/pending`, best 27,123 at synthesis (`runs/size_attempts.rst`) | runs 32, 38 and 39 |
| Partition utilization | 54% | 54.0% at the floorplan, 57.4% after routing | `scripts/measure_floorplan.sh`, run 18 |
| Channels between partitions | <= 12 um | 10.15 um, no cells in them | run 22, `scripts/measure_floorplan.sh` |
| SLVT share | <= 28% at each level | partition 0.57% (run 31), top 0.82% (run 32), final databases | `scripts/slvt_share.py` |
| Idle standard-cell power | <= 15% of full load | 8.2% (9.027 mW idle against 110.346 mW busy, typical corner, final netlists with parasitics, 100% of pins annotated; names holding the hierarchy divider are renamed in copies, `runs/idle_power_names.rst`) | `scripts/idle_power.py` on runs 31 and 32 |
| Static IR drop | <= 1% partition, 2% top | partition 0.37% (estimate, run 31); top 1.96% on VDD and 1.86% on VSS (estimate, run 32) | sign-off ir |
| Clock slew at TT | <= 60 ps | partition 44.9 ps (run 31); top 56.5 ps (run 32) | sign-off clocks |
| Skew at port registers | sign-off's limit, 47.15 ps for clk | partition 36.1 ps, top 45.0 ps, both at SS | sign-off clocks, runs 31 and 32 |
| Scan | 2 chains a partition, 8 at the top | shift simulation passes on every chain of both final databases (runs 31 and 32) | `scripts/scan_shift.sh` |

## Using the repository

You need the installed tools: the `signoff` command (the project's sign-off), OpenROAD, OpenROAD-flow-scripts at
`$FLOW_HOME` with its ASAP7 platform, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy. Make `build/` a link to a folder outside the checkout before long runs.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI: model self-test, unit benches, four-state reset check, the self-tests of the latency, SLVT share, flat timing, clock report and view-finishing scripts (the scan shift and idle power self-tests run by hand, since each builds a gate-level model), `signoff --only lock,design,bench,coverage,mutants` at the top and `lock,design,coverage` at the partition, the partition flow through placement, the floorplan check and `signoff --early` at both levels; ends with `N passed, N failed`; 11 of 11 steps passed in a fresh clone with an empty HOME in about 27 minutes (commit a9488ce) |
| `bash scripts/bench.sh` | the top-level testbench, every run |
| `bash tests/unit/run.sh` | the unit benches |
| `bash scripts/xcheck.sh` | the four-state Icarus run after reset |
| `python3 model/wau_model.py selftest`, `rate` | the reference model's checks and its rate run |
| `make`, `make LEVEL-STAGE` | the flow to GDS, or to a stage (`floorplan` to `detail_route`, `eco`, `finish`, `gds`), each stage saving a database under `build/LEVEL/` |
| `make check-floorplan` | holds the placed databases and the flow settings to the floorplan targets |
| `signoff run signoff/wau_partition.toml`, then `signoff/wau_top.toml` | sign-off of each level; only SIGNOFF PASS is signed off |
| `make signoff` | both sign-off runs, then the project's own checks, one summary line each |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC) under `build/handoff/LEVEL`, described in `doc/integration.rst` |

The documents are in `doc/`: the specification (`spec.rst`), the interface (`interface.rst`), integration notes
(`integration.rst`), how the layout is built and signed off (`implementation.rst`), the design review table
(`design_review.rst`) and the reference model (`model.rst`). The
runs and their records are in `runs/`.
