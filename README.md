# Thirsk-WAU

Thirsk-WAU is the dilated window attention unit of a lidar detection accelerator, built in ASAP7 at 1.06 GHz
(943 ps). It scatters pillar tokens of one BEV tile into eight banks of key and value memory, expands every
query into a local or dilated 8 by 8 window, drops the empty positions with an occupancy bitmap, and scores the
occupied keys in four attention slices with a 16-lane INT8 dot product, a base-2 online softmax and a weighted
value sum. It is built as two levels: the partition `wau_partition` (two banks, one slice and its output buffer,
five 256x128 memories), hardened once and placed four times around the spine, and the top `wau_top`, whose own
logic is the spine (input stations, scatter, window generator, mask unit, bitmap memory, issuers, bank arbiters,
crossbar, result drain and the AXI4-Lite registers).

![The top after detailed routing and its two ECOs (run 45)](runs/wau_top_routed.png)

**Status: both levels give SIGNOFF PASS with the lock compared** (partition run 42, top run 45), and every own
check passes. The cell counts stay above the first estimates, listed in `signoff/pending`. The RTL changed
at commit 6b2fe30: the ready and valid ports now drop from the third edge of a reset, and a clock gate that a
stream of transfers finds shut costs it one cycle at most. Both levels were laid out again from an empty build
folder (runs 42 and 44, `runs/reset_gate_repair.rst`). A late ECO stage then moved the one late scan chain head
of the top up its clock subtree and gave one clock gate's enable the setup that flat timing asks (run 45,
`runs/late_eco.rst`). Release 1.0 is not named.

## Targets

Figures come from runs 42 (partition) and 45 (top). Run 42 was built by `make` from an empty build folder on 12
threads, and run 45 is run 44, built the same way, with the late ECO stage added. Both were signed off by
`signoff run signoff/LEVEL.toml --record` (partition at commit 24d0c52, top at 14740bc, through `make signoff`),
with the own checks of `make signoff` on the same layouts (`runs/reset_gate_repair.rst`, `runs/late_eco.rst`).
Timing is sign-off's, on the extracted layout at SS (0.63 V, 100 C) for setup and FF for hold, with 5% derates
and the SDC's uncertainty. Figures that rest on the memories' typical-only or abstract models are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 943 ps, WNS >= 0 | partition +6.18 ps; top 0.0 ps where the entry lockup latches borrow, as in runs 32, 41 and 44 (flow +16.7 ps elsewhere) | runs 42 and 45, sign-off |
| Hold at FF | >= 0 | partition +6.23 ps (SS +7.15, TT +11.24); top +5.98 ps (SS +11.15, TT +12.49); an estimate where a path meets a memory | same |
| Shift mode | 10 ns, hold included | partition setup +4.64 ns; top setup +4.39 ns; hold as in func | same |
| Die area | partition <= 22,100 um2, top <= 123,600 um2 | 22,009 um2 and 123,486 um2 | same (goals) |
| Flat timing at SS and FF | closes across both levels | SS setup 0.0 ps where the entry lockups borrow (the query station's entry gate +10.4 ps, -6.0 ps in run 44), hold +11.1 ps; FF setup +124.2 ps, hold +6.0 ps; boundary paths hold +11.5 ps at FF | `scripts/flat_timing.sh`, runs 42 and 45 |
| Sustained rate | >= 75% of peak (3.0 keys per cycle at 16 lanes) | 3.124 keys per cycle, 78.1% (bench `+test=workload`); 1.890 at 8 lanes | sign-off bench, runs 42 and 45; `LANES=8 scripts/bench.sh` |
| Transfer rates | one token a cycle, one query a cycle to a free slice, one key a cycle a slice | 1,024 tokens in 1,024 cycles in raster, random and rotating order; a 64-key window 60 cycles after a one-key window; the eighth query of a burst after idle 8 edges after the first | bench `+test=gate_rates` |
| Read latency | <= 8 cycles, equal for near and far banks | 6 cycles at every bank, assertions held in all 12,719 cycles; one-cycle round-robin grants held in 101,752 arbiter cycles | `scripts/measure_latency.py` |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels | sign-off coverage, runs 42 and 45 |
| Mutants | 85% over all modules, 70% in control logic | top 28 of 30 and 20 of 20; partition 29 of 30 and 18 of 20; the five survivors are listed below | sign-off mutants, runs 42 and 45 |
| Partition cells | about 26,000 (ceiling 78,000) | 35,089 at synthesis (LANES 16); open in `signoff/pending` after three attempts, best 34,420 (`runs/size_attempts.rst`) | runs 18, 42 and 33 to 37 |
| Spine cells | about 17,000 (ceiling 51,000) | 27,910 at synthesis; open in `signoff/pending`, best 27,123 (`runs/size_attempts.rst`) | runs 44, 38 and 39 |
| Partition utilization | 54% | 54.0% at the floorplan, 57.4% placed; channels 10.15 um with no cells (at most 12 um) | `scripts/measure_floorplan.sh` |
| SLVT share | <= 28% at each level | partition 0.71%, top 1.09% (final databases of runs 42 and 45) | `scripts/slvt_share.py` |
| Idle standard-cell power | <= 15% of full load | 8.1%: 8.917 mW idle against 110.425 mW at full load, typical corner, 100% of pins annotated | `scripts/idle_power.py`, runs 42 and 45 |
| Static IR drop | <= 1% partition, 2% top | partition 0.36%; top 1.97% on VDD, 13.8 mV (estimates) | sign-off ir, runs 42 and 45 |
| Clock slew at TT | <= 60 ps | partition 39.4 ps; top 51.2 ps | sign-off clocks, runs 42 and 45 |
| Skew at port registers | sign-off's limit, 47.15 ps for clk | partition 34.4 ps; top 43.1 ps at SS, 29.7 ps at TT, 28.4 ps at FF (71.6 ps at SS in run 44) | same |
| Scan | 2 chains a partition, 8 at the top | the shift simulation passes on every chain of both final databases | `scripts/scan_shift.sh`, runs 42 and 45 |

## What is open

* The cell counts of both levels are above the first estimates (26,000 and 17,000), after three attempts each.
  `LANES` stays at 16, because 8 lanes would halve the peak rate for a partition still 13% over the estimate.
* Mutant survivors that no port shows. In the partition's draw: a bit of the slice's busy flag (27), the credit
  term of the slice gate's enable (95, also design review row C1) and the normalizer's `multiplying` flag in its
  reset branch (105). In the top's draw: the normalizer's `multiplying` flag in a busy term (2) and a result tag
  register bit (11). Each of the first four only keeps a clock gate open when it could shut, which idle power
  would show and the bench does not measure. The tag bit is wrong only in cycles in which `result_valid` is 0,
  because the slice's gate stays open from the tag read until the credit returns and every result comes an odd
  number of cycles after the read. These were traced in simulation of RTL copies with the same faults, not of
  the netlist mutants.
* Port skew at the top is 43.1 ps at SS against 47.15 ps, at `u_crossbar.slice_key[245]`, which the late ECO
  leaves since it acts only over 45 ps.
* The timing ECO reads the constraints before the extracted parasitics, so the register that the port budgets
  count from is chosen with estimated wires, and its slack on port paths can differ from sign-off's by some tens
  of ps (26 ps at one input in run 44). The late ECO reads them after, and sign-off passes, but the timing ECO was
  not run again with the order changed.
* ECO routing sessions stop on a pin without an access point, each time at a pin that the ECO did not touch, and
  each stop costs a session: run 44's timing ECO stopped four times (2 h 50 min over five sessions), run 45's
  late ECO once (58 min over two).
* The timing ECO's rule that swaps a clock gate for its enable's setup has not acted on a layout yet. The late
  ECO's swap of the same kind acted once, in run 45.
* In shift mode OpenSTA leaves the registers behind held clock gates untimed, so the flat view times shift only
  at the ports; the sign-off command times those registers itself.

## Using the repository

You need the installed tools: the `signoff` command (the project's sign-off), OpenROAD, OpenROAD-flow-scripts at
`$FLOW_HOME` with its ASAP7 platform, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy. Make `build/` a link to a folder outside the checkout before long runs. A stage runs again
only when the content of its inputs changes, so a build folder kept from an earlier checkout is reused.

| Command | What it does |
|---|---|
| `make NUM_CORES=12` | both levels to GDS, the partition first, each stage saving a database under `build/LEVEL/`; about 1 h 15 min for the partition and 5 h 40 min for the top on 12 threads (runs 42, 44 and 45, of which 2 h 50 min in the top's timing ECO routing sessions and 1 h in the late ECO on 8 threads) |
| `make LEVEL-STAGE` | one level up to a stage (`synth`, `floorplan` to `detail_route`, `eco`, `late_eco` at the top, `finish`, `gds`, `abstract`) |
| `make signoff` | the sign-off runs of the partition and then the top (with `--record`; `SIGNOFF_LEVELS=wau_top` keeps the partition's last run), then the project's own checks, one summary line each; only SIGNOFF PASS at both levels and every own check passing signs the design off |
| `make handoff` | the views of both levels and the flat view under `build/handoff`, described in `doc/integration.rst` |
| `make check-floorplan` | holds the placed databases and the flow settings to the floorplan and scan targets |
| `bash .ci/run` | the CI: model self-test, unit benches, four-state reset check, the testbench at 8 lanes, the self-tests of the own scripts that need no layout, `signoff --only lock,design,bench,coverage,mutants` at the top and `lock,design,coverage` at the partition, the partition flow through placement, the floorplan check and `signoff --early` at both levels; ends with `N passed, N failed`; 12 of 12 steps passed in a fresh clone with an empty HOME in 40 minutes on 3 cores beside other runs (commit a0e570b) |
| `bash scripts/bench.sh` | the top-level testbench, all 12 runs, at 16 lanes; `LANES=8 bash scripts/bench.sh` builds it from a copy of the package at 8 lanes |
| `make unit` | the unit benches of the partition, the spine and the slice |
| `bash scripts/xcheck.sh` | the four-state Icarus run after reset |
| `python3 model/wau_model.py selftest`, `rate` | the reference model's checks and its rate run |

The timing ECO and the late ECO are stages of the flow (`make LEVEL-eco`, `make wau_top-late_eco`) that plan and
apply their changes on whichever layout they are given, so no ECO script or metal patch is kept for an earlier
layout.

The documents are in `doc/`: the specification (`spec.rst`), the interface (`interface.rst`), integration notes
(`integration.rst`), how the layout is built and signed off (`implementation.rst`), the design review table
(`design_review.rst`) and the reference model (`model.rst`). The runs and their records are in `runs/`, with
the table of all runs in `runs/runs.md`.
