# Thirsk-WAU

Thirsk-WAU is the dilated window attention unit of a lidar detection accelerator, built in ASAP7 at 1.06 GHz
(943 ps). It scatters pillar tokens of one BEV tile into eight banks of key and value memory, expands every
query into a local or dilated 8 by 8 window, drops the empty positions with an occupancy bitmap, and scores the
occupied keys in four attention slices with a 16-lane INT8 dot product, a base-2 online softmax and a weighted
value sum. It is built as two levels: the partition `wau_partition` (two banks, one slice and its output buffer,
five 256x128 memories), hardened once and placed four times around the spine, and the top `wau_top`, whose own
logic is the spine (input stations, scatter, window generator, mask unit, bitmap memory, issuers, bank arbiters,
crossbar, result drain and the AXI4-Lite registers).

![The top after detailed routing and its timing ECO (run 44)](runs/wau_top_routed.png)

**Status: not signed off.** The RTL changed at commit 6b2fe30: the ready and valid ports now drop from the third
edge of a reset, and a clock gate that a stream of transfers finds shut costs it one cycle at most. Both levels
were laid out again from an empty build folder (runs 42 and 44, `runs/reset_gate_repair.rst`). The partition
gives SIGNOFF PASS with the lock compared. The top gives SIGNOFF OPEN (28 checks pass, lock compared): its one
miss is port skew at a single scan chain head (71.6 ps at SS against 47.15 ps), which stands in
`signoff/pending`. Flat timing misses setup at SS by 6.0 ps at one
clock gate's enable. Release 1.0 is not named.

## Targets

Figures come from runs 42 (partition) and 44 (top), built by `make` from an empty build folder on 12 threads
and signed off by `signoff run signoff/LEVEL.toml --record` (partition at commit f333530, top at a4e6b1b), with
the own checks of `make signoff` run one by one on the same layouts (`runs/reset_gate_repair.rst`). Timing is
sign-off's, on the extracted layout at SS (0.63 V, 100 C) for setup and FF for hold, with 5% derates and the
SDC's uncertainty. Figures that rest on the memories' typical-only or abstract models are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 943 ps, WNS >= 0 | partition +6.18 ps; top 0.0 ps where the entry lockup latches borrow, as in runs 32 and 41 (flow +16.5 ps elsewhere) | runs 42 and 44, sign-off |
| Hold at FF | >= 0 | partition +6.23 ps (SS +7.15, TT +11.24); top +6.05 ps (SS +11.52, TT +12.79); an estimate where a path meets a memory | same |
| Shift mode | 10 ns, hold included | partition setup +4.64 ns; top setup +4.39 ns; hold as in func | same |
| Die area | partition <= 22,100 um2, top <= 123,600 um2 | 22,009 um2 and 123,486 um2 | same (goals) |
| Flat timing at SS and FF | closes across both levels | fails at SS: setup **-6.0 ps** at the enable of one clock gate, from `query_valid`, hold +11.5 ps; FF setup +124.4 ps, hold +6.0 ps; boundary paths hold +11.4 ps at FF | `scripts/flat_timing.sh`, runs 42 and 44 |
| Sustained rate | >= 75% of peak (3.0 keys per cycle at 16 lanes) | 3.124 keys per cycle, 78.1% (bench `+test=workload`) | sign-off bench, runs 42 and 44 |
| Transfer rates | one token a cycle, one query a cycle to a free slice, one key a cycle a slice | 1,024 tokens in 1,024 cycles in raster, random and rotating order; a 64-key window 60 cycles after a one-key window; the eighth query of a burst after idle 8 edges after the first | bench `+test=gate_rates` |
| Read latency | <= 8 cycles, equal for near and far banks | 6 cycles at every bank, assertions held in all 12,719 cycles; one-cycle round-robin grants held in 101,752 arbiter cycles | `scripts/measure_latency.py` |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels | sign-off coverage, runs 42 and 44 |
| Mutants | 85% over all modules, 70% in control logic | top 28 of 30 and 20 of 20 (survivors 2 and 11, which no port shows); partition 29 of 30 and 17 of 20 | sign-off mutants |
| Partition cells | about 26,000 (ceiling 78,000) | 35,089 at synthesis (LANES 16); open in `signoff/pending` after three attempts, best 34,420 (`runs/size_attempts.rst`) | runs 18, 42 and 33 to 37 |
| Spine cells | about 17,000 (ceiling 51,000) | 27,910 at synthesis; open in `signoff/pending`, best 27,123 (`runs/size_attempts.rst`) | runs 44, 38 and 39 |
| Partition utilization | 54% | 54.0% at the floorplan, 57.4% placed; channels 10.15 um with no cells (at most 12 um) | `scripts/measure_floorplan.sh` |
| SLVT share | <= 28% at each level | partition 0.71%, top 1.09% (final databases) | `scripts/slvt_share.py` |
| Idle standard-cell power | <= 15% of full load | 8.1%: 8.917 mW idle against 110.424 mW at full load, typical corner, 100% of pins annotated | `scripts/idle_power.py`, runs 42 and 44 |
| Static IR drop | <= 1% partition, 2% top | partition 0.36%; top 1.97% on VDD, 13.8 mV (estimates) | sign-off ir, runs 42 and 44 |
| Clock slew at TT | <= 60 ps | partition 39.4 ps; top 51.2 ps | sign-off clocks, runs 42 and 44 |
| Skew at port registers | sign-off's limit, 47.15 ps for clk | partition 34.4 ps; top **71.6 ps** at SS and 51.7 ps at TT on one scan chain head, open in `signoff/pending`; FF 40.2 ps | same |
| Scan | 2 chains a partition, 8 at the top | the shift simulation passes on every chain of both final databases | `scripts/scan_shift.sh` |

## What is open

* Port skew at the top: `g_issuer[0].u_issuer.queue_bits[3][8]`, the head of scan chain 7, is clocked 72 ps after
  the port registers' mean at SS (`signoff/pending`). The tree's late-gate step moves gated groups of port
  registers up the tree, and it moved one group in run 44 but left this register as it was. Run 41 missed the
  same check at another issuer register.
* Flat timing at SS: the enable of the query station's entry gate `clone_1__44844_` reads 6.0 ps short of setup
  across both levels, while the top alone passes it, so the ECO, which plans from the top alone, did not swap
  the gate. Why the two readings differ has not been traced.
* The cell counts of both levels are above the first estimates (26,000 and 17,000), after three attempts each.
  `LANES` stays at 16, because 8 lanes would halve the peak rate for a partition still 13% over the estimate.
* The bench runs at 16 lanes only, since `LANES` is a constant of the package. With a copy of the package at 8
  lanes, `+test=gate_rates` and the workload pass, and the idle run fails its window start interval check
  (22 cycles between two results of one slice, where it expects 19), on the RTL before and after the reset and
  gate repairs alike. Whether the bench or the issuer is wrong at 8 lanes is not settled.
* Mutant survivors: in the top draw the normalizer's `multiplying` flag, which only feeds a busy term that the
  spine's slice enable already covers, and a tag register bit that flips on every idle edge and is right
  whenever `result_valid` is 1, neither of which any port shows. In run 42's partition draw a bit of the slice's
  busy flag, the credit term of the slice gate's enable, the normalizer's `multiplying` flag in its reset branch
  and the queue's `tail_valid` in its push decision survive, and have not been analysed. The credit term is also
  a row of the design review with no test (C1).
* The timing ECO's routing sessions stop on a pin without an access point, each time at a new scan flop pin, and
  each stop costs a session: run 44's ECO stopped on four such pins and took 2 h 50 min over five sessions.
  Taking in the nets of the stuck cell's column did not prevent the next stop.
* The ECO rule that swaps a clock gate for its enable's setup has not acted on a layout yet: the top alone
  showed no such miss in run 44.
* In shift mode OpenSTA leaves the registers behind held clock gates untimed, so the flat view times shift
  only at the ports; the sign-off command times those registers itself.

## Using the repository

You need the installed tools: the `signoff` command (the project's sign-off), OpenROAD, OpenROAD-flow-scripts at
`$FLOW_HOME` with its ASAP7 platform, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy. Make `build/` a link to a folder outside the checkout before long runs. A stage runs again
only when the content of its inputs changes, so a build folder kept from an earlier checkout is reused.

| Command | What it does |
|---|---|
| `make NUM_CORES=12` | both levels to GDS, the partition first, each stage saving a database under `build/LEVEL/`; about 1 h 15 min for the partition and 4 h 40 min for the top on 12 threads (runs 42 and 44, of which 2 h 50 min in the top's ECO routing sessions) |
| `make LEVEL-STAGE` | one level up to a stage (`synth`, `floorplan` to `detail_route`, `eco`, `finish`, `gds`, `abstract`) |
| `make signoff` | the sign-off runs of the partition and then the top (with `--record`; `SIGNOFF_LEVELS=wau_top` keeps the partition's last run), then the project's own checks, one summary line each; only SIGNOFF PASS at both levels and every own check passing signs the design off |
| `make handoff` | the views of both levels and the flat view under `build/handoff`, described in `doc/integration.rst` |
| `make check-floorplan` | holds the placed databases and the flow settings to the floorplan and scan targets |
| `bash .ci/run` | the CI: model self-test, unit benches, four-state reset check, the self-tests of the own scripts that need no layout, `signoff --only lock,design,bench,coverage,mutants` at the top and `lock,design,coverage` at the partition, the partition flow through placement, the floorplan check and `signoff --early` at both levels; ends with `N passed, N failed`; 11 of 11 steps passed in a fresh clone with an empty HOME in 45 minutes on 3 cores beside a layout run (commit f86eeee) |
| `bash scripts/bench.sh` | the top-level testbench, all 12 runs, at 16 lanes |
| `make unit` | the unit benches of the partition, the spine and the slice |
| `bash scripts/xcheck.sh` | the four-state Icarus run after reset |
| `python3 model/wau_model.py selftest`, `rate` | the reference model's checks and its rate run |

The timing ECO is a stage of the flow (`make LEVEL-eco`) that plans and applies its changes on whichever layout it
is given, so no ECO script or metal patch is kept for an earlier layout.

The documents are in `doc/`: the specification (`spec.rst`), the interface (`interface.rst`), integration notes
(`integration.rst`), how the layout is built and signed off (`implementation.rst`), the design review table
(`design_review.rst`) and the reference model (`model.rst`). The runs and their records are in `runs/`, with
the table of all runs in `runs/runs.md`.
