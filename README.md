# Thirsk-WAU

Thirsk-WAU is the dilated window attention unit of a lidar detection accelerator, built in ASAP7 at 1.06 GHz
(943 ps). It scatters pillar tokens of one BEV tile into eight banks of key and value memory, expands every
query into a local or dilated 8 by 8 window, drops the empty positions with an occupancy bitmap, and scores the
occupied keys in four attention slices with a 16-lane INT8 dot product, a base-2 online softmax and a weighted
value sum. It is built as two levels: the partition `wau_partition` (two banks, one slice and its output buffer,
five 256x128 memories), hardened once and placed four times around the spine, and the top `wau_top`, whose own
logic is the spine (input stations, scatter, window generator, mask unit, bitmap memory, issuers, bank arbiters,
crossbar, result drain and the AXI4-Lite registers).

![The partition after detailed routing and its timing ECO (run 29)](runs/wau_partition_routed.png)
![The top after detailed routing and its timing ECO (run 30)](runs/wau_top_routed.png)

**Status: the partition is signed off; the top is not.** The partition (run 29: rebuilt from the committed flow,
with a timing ECO of 49 threshold-voltage swaps and 6 buffers) has a whole sign-off run that says SIGNOFF PASS
(`runs/partition_run29.rst`). The top (run 30, on run 29's views) is built to GDS with scan, its clock tree,
detailed routing with no markers and a timing ECO of 40 threshold-voltage swaps, and has a whole sign-off run
in both modes (`runs/top_run30.rst`): 25 checks pass, and setup, hold at SS and TT and IR drop (1.96%, an
estimate) are within their limits; slack and ir failed there only on run 28's stale pending rows, and with the
rows rewritten `--only` gives ir PASS. What stays open is hold at FF on one read-address pin of the bitmap memory (-19.3 ps), signal slew
on 10 pins at SS, clock slew on 6 pins at TT (99.2 ps) and port skew on 2 registers (86.8 ps at SS), each with
its figure and cause in `signoff/pending`. Flat timing across both levels passes at SS and misses at FF on the
same read-address path and by 0.4 ps on one partition output. The RTL is frozen at commit 8e141ea
(`runs/rtl_freeze.rst`).

## Targets

Figures come from the runs named in the last column (`runs/runs.md`), on the commit that holds this README.
Timing is sign-off's, on the extracted layout at SS (0.63 V, 100 C) for setup and FF for hold, with 5% derates
and the SDC's uncertainty. Figures that rest on the memories' typical-only or abstract models are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 943 ps, WNS >= 0 | partition +2.49 ps; top 0.0 ps where the entry lockup latches borrow up to 104 ps, +2.4 ps elsewhere in the flow's extraction (TT +44.5 ps, FF +127.6 ps) | partition run 29, top run 30 sign-off |
| Hold at FF | >= 0 | partition +5.24 ps (+4.82 ps at SS; an estimate where a path meets a memory); top -19.3 ps on 1 endpoint, the bitmap memory's read address (an estimate: typical-only view); SS +10.0 ps, TT +5.0 ps | same |
| Shift mode | 10 ns, hold included | partition passes; top setup +4.42 ns, hold on the same read-address path as in func (-19.3 ps at FF) | same |
| Flat timing at SS and FF | closes across both levels | SS passes (setup 0.0 ps at the borrowing entry lockups, hold +10.0 ps); FF setup +127.6 ps, FF hold -19.3 ps (the bitmap read address) and -0.4 ps on one partition output | `scripts/flat_timing.sh` on runs 29 and 30, `runs/flat_timing_run30.txt` |
| Sustained rate | >= 75% of peak (3.0 keys per cycle at 16 lanes) | 3.115 keys per cycle, 77.9% (bench `+test=workload`) | sign-off bench |
| Read latency | <= 8 cycles, equal for near and far banks | 6 cycles; the latency assertions were evaluated on all 12,883 cycles after reset | `scripts/measure_latency.py` |
| Bank arbitration | one cycle, round robin | the arbiter assertions ran in all 8 arbiters, with 7,028 request-cycles waiting | `scripts/measure_latency.py` |
| Coverage | 90% of lines and branches | top 100% and 100%, partition 98.9% and 99.1% | sign-off coverage, in CI |
| Partition cells | about 26,000 (ceiling 78,000) | 35,089 at synthesis, 40,320 placed (LANES 16) | runs 18 and 29 |
| Spine cells | about 17,000 (ceiling 51,000) | 28,054 at synthesis, 38,354 placed | run 30 |
| Partition utilization | 54% | 54.0% at the floorplan, 57.4% after routing | `scripts/measure_floorplan.sh`, run 18 |
| Channels between partitions | <= 12 um | 10.15 um, no cells in them | run 22, `scripts/measure_floorplan.sh` |
| SLVT share | <= 28% at each level | partition 0.57% (run 29), top 0.93% (run 30), final databases | `scripts/slvt_share.py` |
| Idle standard-cell power | <= 15% of full load | 8.3% (9.124 mW idle against 110.291 mW busy, typical corner, final netlists with parasitics, 100% of pins annotated; names holding the hierarchy divider are renamed in copies, `runs/idle_power_names.rst`) | `scripts/idle_power.py` on runs 29 and 30 |
| Static IR drop | <= 1% partition, 2% top | partition 0.37% (estimate, run 29); top 1.96% on VDD and 1.85% on VSS at the bitmap memory (estimate, run 30; run 28: 2.12%) | sign-off ir |
| Clock slew at TT | <= 60 ps | partition 44.9 ps (run 29); top 99.2 ps on 6 of 6,980 clock pins (run 30; run 28: 169.1 ps on 42) | sign-off clocks |
| Scan | 2 chains a partition, 8 at the top | shift simulation passes on every chain of both final databases (runs 29 and 30) | `scripts/scan_shift.sh` |

## Using the repository

You need the installed tools: the `signoff` command (the project's sign-off), OpenROAD, OpenROAD-flow-scripts at
`$FLOW_HOME` with its ASAP7 platform, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy. Make `build/` a link to a folder outside the checkout before long runs.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI: model self-test, unit benches, four-state reset check, the self-tests of the latency, SLVT share, flat timing, clock report and view-finishing scripts (the scan shift and idle power self-tests run by hand, since each builds a gate-level model), `signoff --only lock,design,bench,coverage,mutants` at the top and `lock,design,coverage` at the partition, the partition flow through placement, the floorplan check and `signoff --early` at both levels; ends with `N passed, N failed`; 11 of 11 steps passed in a fresh clone with an empty HOME in about 27 minutes on five cores (commit 5e6fbf0) |
| `bash scripts/bench.sh` | the top-level testbench, every run |
| `bash tests/unit/run.sh` | the unit benches |
| `bash scripts/xcheck.sh` | the four-state Icarus run after reset |
| `python3 model/wau_model.py selftest`, `rate` | the reference model's checks and its rate run |
| `make`, `make LEVEL-STAGE` | the flow to GDS, or to a stage (`floorplan` to `detail_route`, `eco`, `finish`, `gds`), each stage saving a database under `build/LEVEL/` |
| `make check-floorplan` | holds the placed databases and the flow settings to the floorplan targets |
| `signoff run signoff/wau_partition.toml`, then `signoff/wau_top.toml` | sign-off of each level; only SIGNOFF PASS is signed off |
| `make signoff` | both sign-off runs, then the project's own checks, one summary line each |

The documents are in `doc/`: the specification (`spec.rst`), the interface (`interface.rst`), integration notes
(`integration.rst`), how the layout is built and signed off (`implementation.rst`), the design review table
(`design_review.rst`) and the reference model (`model.rst`). The
runs and their records are in `runs/`.
