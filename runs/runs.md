# Runs

Slacks are at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the SDC's uncertainty. Runs 1 to 13 stop
after placement, with estimated wires and ideal clocks, so their hold misses (at the memory pins) are expected.
From run 14 the figures are the flow's own at the last stage reached, with propagated clocks after the tree;
hold is the worst over the slow and fast corners that the flow loads. Overflow is the global router's total,
and DRC is the detailed router's marker count. Area is the design area that
OpenROAD reports (for the top, the partitions as macros included). Cells are the placed standard cells without
taps, except where marked.

| Run | Level | Cells at synthesis | Stage reached | WNS (ps) | TNS (ps) | Hold (ps) | Overflow | DRC | Area (um2) | Cells placed | Record |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | wau_partition | 38,107 | detail_place | -14.8 | -24.0 | -17.6 | not routed | not routed | 12,029 | 44,408 with taps | |
| 2 | wau_top | 27,812 | global_place, stopped | | | | not routed | not routed | | | top_unconstrained_endpoints.rst |
| 3 | wau_partition | 38,107 | detail_place | -15.7 | -32.1 | -18.7 | not routed | not routed | 12,060 | 44,801 with taps | |
| 4 | wau_top | 27,812 | detail_place, stopped | -34.2 at global_place | -34.2 at global_place | -16.1 | not routed | not routed | 91,246 | | top_channel_rows.rst |
| 5 | wau_partition | 40,909 | detail_place | +0.4 | 0.0 | -13.9 | not routed | not routed | 13,018 | 47,887 | slvt_share.rst |
| 6 | wau_top | 28,379 | detail_place | +0.7 | 0.0 | -15.7 | not routed | not routed | 97,895 | 30,885 | |
| 7 | wau_partition | 40,906 | detail_place | +2.9 | 0.0 | -13.8 | not routed | not routed | 13,078 | 48,448 | slvt_share.rst |
| 8 | wau_top | 28,007 | detail_place | +0.1 | 0.0 | -15.6 | not routed | not routed | 97,956 | 30,541 | |
| 9 | wau_partition | 41,196 | global_place, stopped: 8 unconstrained endpoints (`u_slice/u_accumulator/weight[*]`) behind a clock gate whose enable was tied high | | | | not routed | not routed | | | clock_gate_constant_enable.rst |
| 10 | wau_partition | 35,513 | detail_place | +17.3 | 0.0 | -16.7 | not routed | not routed | 11,781 | 36,503 | clock_gate_constant_enable.rst |
| 11 | wau_top | 27,959 | detail_place | +2.1 (-52.4 at global_place) | 0.0 | -15.5 | not routed | not routed | 90,667 | 30,291 | long_paths.rst |
| 12 | wau_partition | 35,094 | detail_place (as `make ci-flow`, then detailed placement) | +17.2 | 0.0 | -17.0 | not routed | not routed | 11,736 | 35,944 | |
| 13 | wau_top | 28,059 | detail_place, on the partition of run 12 | +1.6 (-23.8 at global_place) | 0.0 | -15.2 | not routed | not routed | 90,441 | 30,257 | long_paths.rst |
| 14 | wau_partition | 35,094 | global_place, stopped: the scan enable buffered as one chain of 164 buffers | -1,438.6 | -1,975,541 | -8.7 | | | | | scan_enable_tree.rst |
| 15 | wau_partition | 35,094 | cts, stopped: hold repair reached its buffer limit (8,171) | -10.4 at global_place | -14.2 at global_place | -13.6 at global_place | | | | | clock_tree.rst |
| 16 | wau_partition | 35,094 | GDS, whole sign-off | +72.3 routed | 0.0 | -45.6 routed | 0 | 2 | 12,409 | 40,093 | memory_stack_gap.rst, clock_tree.rst |
| 17 | wau_partition | 35,094 | detail_route, stopped for run 18 | | | | | | | | memory_stack_gap.rst |
| 18 | wau_partition | 35,094 | GDS, whole sign-off | +68.5 routed | 0.0 | -43.0 routed | 0 | 0 | 12,442 | 40,314 | stage table below |
| 19 | wau_top | 28,059 | cts, trial on run 15's views, stopped: cfg_clk 500 ps behind clk | -448.7 at cts | -3,544.8 | -5.0 | | | | | clock_tree.rst |
| 20 | wau_top | 28,059 | global_route, stopped: overflow not cleared after 17 extra iterations (60 um spine) | -46.1 at cts | -105.0 | +6.7 | not cleared | | | | top_spine_width.rst |
| 21 | wau_top | 28,059 | global_route, trial with an 80 um spine on run 16's views | -3.7 | -6.4 | -8.4 | 0 | | | | top_spine_width.rst |
| 22 | wau_top | 28,054 | detail_route, stopped in its fourth iteration (2,276 markers after the third); continued as run 24 | -10.8 at global_route | -82.8 | -12.9 | 0 | | 94,082 with the partitions | 39,417 | stage table below |
| 23 | wau_partition | 35,094 | timing ECO on run 18's routed database, GDS, whole sign-off: SIGNOFF PASS | +2.8 (sign-off +2.84) | 0.0 | +7.0 (sign-off +6.97) | 0 | 0 | 12,442 | 40,314 | timing_eco.rst, signoff_wau_partition_run23.txt |
| 24 | wau_top | 28,054 | run 22's global route, detailed route again (0 markers after 1 h 36 min on 8 threads), threshold-voltage ECO (243 swaps), GDS, whole sign-off: every item of 21 checks passes (most failed only on stale pending rows), structure and crossings pass after new configuration entries, slack, clocks, electrical, ir, rtl, equiv and macros open | +3.3 (sign-off -165.8) | 0.0 | -39.2 (sign-off -21.5) | 0 | 0 | 94,082 with the partitions | 39,417 | top_first_signoff.rst, signoff_wau_top_run24.txt, flat_timing_run24.txt |
| 25 | wau_top | 28,054 | run 24's swaps plus a buffer phase (1,789 hold and clock buffers), stopped in the third detailed-route iteration by DRT-1231 (no access point for a scan input beside a new buffer) | | | | | 910 after the second iteration | | | top_first_signoff.rst |
| 26 | wau_top | 28,054 | as run 25, with the nets of the cells beside each new buffer routed again; started in a scratch folder and stopped unfinished to land this state, so it has no figure | | | | | | | | top_first_signoff.rst |
| 27 | wau_top | 28,054 (run 24's netlist) | global_route, stopped: OpenROAD crashed (signal 11) in the incremental global route after the repair, with 1,001 GRT-0304 warnings on new buffers' nets; from floorplan on run 23's partition views, with lockups placed at their loads, a buffer at each partition clock pin, clock gates balanced to the mean, clusters of 12 within 30 um, 25 ps hold margin and a 30% slew margin | -42.5 at global_route before repair (+4.9 at cts) | -1,430.8 | -80.8 (-72.5 at cts, partition outputs into the drain) | 0 before repair | | | | clock_tree.rst |
| 28 | wau_top | 28,054 (run 24's netlist) | run 27's detailed placement, tree again with clusters of 20 within 40 um and 10 ps hold margin, global route with the 30% slew margin, detailed route to 0 markers and 0 antenna violations in 2 h 12 min on 8 threads, threshold-voltage ECO (144 swaps), GDS, whole sign-off: 24 checks pass, setup closes, hold, signal and clock slew, port skew and IR drop open | +2.55 (sign-off +2.55) | 0.0 | -20.8 (sign-off -14.1) | 0 | 0 | 94,097 with the partitions | 39,202 | top_run28.rst, signoff_wau_top_run28.txt, flat_timing_run28.txt |
| 29 | wau_partition | 35,094 | GDS, whole sign-off: SIGNOFF PASS. Rebuilt from the committed flow on 8 threads after the build folder was lost: placement and tree equal run 18's, detailed routing differs (0 markers); the ECO's swaps (49) left 8 normalizer clock pins at 67.1 ps at typical (a sign-off run on that state failed clocks only), and its buffer phase (1 clock buffer, 5 hold buffers) routed clean | +2.5 (sign-off +2.49) | 0.0 | +1.5 (sign-off +4.82) | 0 | 0 | 12,442 | 40,320 | partition_run29.rst, signoff_wau_partition_run29.txt |
| 30 | wau_top | 28,059 | GDS, whole sign-off, on run 29's views: from the floorplan on 10 threads with the partitions balanced on their registers' mean latency, entry lockups clocked from the partition pins, far leaves split, 30 ps more hold aimed at the link inputs and denser straps over the bitmap memory; detailed route to 0 markers in 1 h 11 min, swaps-only ECO (40); the ECO's buffer phase stopped on DRT-1231 in a trial and is off. Sign-off: 25 checks pass, hold at FF on one endpoint, signal slew, clock slew and port skew open | +2.4 (sign-off 0.0 where the entry lockups borrow) | 0.0 | -19.3 (sign-off -19.3) | 0 | 0 | 94,047 with the partitions | 38,354 | top_run30.rst, signoff_wau_top_run30.txt, flat_timing_run30.txt |
| 31 | wau_partition | 35,094 | run 29's routed database, timing ECO again with the buffer phase that finds its cells by a placement snapshot and buffers slew (49 swaps, 1 clock, 2 slew and 5 hold buffers, 766 nets routed again to 0 markers), GDS, views with the fast clock-to-output arcs lowered and input slew limits, whole sign-off: SIGNOFF PASS | +3.2 (sign-off +3.15) | 0.0 | +2.2 (sign-off +5.53) | 0 | 0 | 12,442 | 40,322 | partition_run31.rst, signoff_wau_partition_run31.txt, signoff_wau_partition.txt |
| 32 | wau_top | 28,054 | GDS, whole sign-off: SIGNOFF PASS. From the floorplan on 10 threads on run 31's finished views (fast clock-to-output arcs lowered, input slew limits); detailed route to 0 markers in 1 h 10 min, ECO of 98 swaps and a buffer phase (2 clock, 3 slew buffers) routed again to 0 markers | +0.9 (sign-off 0.0 where the entry lockups borrow) | 0.0 | +5.0 (sign-off +3.19 at FF) | 0 | 0 | 94,079 with the partitions | 38,735 | top_run32.rst, signoff_wau_top_run32.txt, signoff_wau_top.txt, flat_timing_run32.txt |
| 33 | wau_partition | 43,392 | detail_place, size trial: the platform's area script in ABC | +27.3 | 0.0 | | not routed | not routed | | 44,673 | size_attempts.rst |
| 34 | wau_partition | 34,420 | detail_place, size trial: flattened hierarchy | -0.03 | -0.0 | | not routed | not routed | | 36,818 | size_attempts.rst |
| 35 | wau_partition | 34,963 | detail_place, size trial: area script and flattened hierarchy | +32.3 | 0.0 | | not routed | not routed | | 36,072 | size_attempts.rst |
| 36 | wau_partition | 34,779 | detail_place, size trial: one rescale shifter per accumulator channel (trial RTL, not committed) | +0.13 | 0.0 | | not routed | not routed | | 36,909 | size_attempts.rst |
| 37 | wau_partition | 29,365 | synthesis only, size trial: LANES 8 | | | | | | | | size_attempts.rst |
| 38 | wau_top | 27,123 | synthesis only, size trial: the platform's area script in ABC | | | | | | | | size_attempts.rst |
| 39 | wau_top | 29,447 | synthesis only, hierarchy kept to count the spine's units | | | | | | | | size_attempts.rst |
| 40 | wau_partition | 35,089 | GDS from a fresh clone by one `make` on 12 threads (commits 61689bc to 055bc24, resumed twice at the ECO); ECO of 32 swaps and 5 buffers routed to 0 markers in a second routing session; `make signoff` at 127814f: SIGNOFF PASS (28 checks, lock compared) | +7.1 (sign-off +7.05) | 0.0 | +6.0 (sign-off +6.16) | 0 | 0 | 22,009 die | | clean_run.rst, signoff_wau_partition_run40.txt |
| 41 | wau_top | 28,054 | from the floorplan on run 40's views in the same `make`: global route +2.2 ps after two repairs, detailed route to 0 markers in 62 min, ECO of 23 swaps and 9 buffers routed to 0 markers in the third of three sessions; `make signoff` at 127814f: SIGNOFF FAIL on slack (hold -2.9 ps at FF), clocks (slew 80.0 ps, port skew 78.5 ps) and levels (partition run not finished, the Makefile's fault) | +8.8 (sign-off 0.0 at the borrowing lockups) | 0.0 | -2.9 (sign-off -2.90) | 0 | 0 | 123,490 die | | clean_run.rst, signoff_wau_top_run41.txt |
| 42 | wau_partition | 35,089 | GDS from an empty build folder on 12 threads, on the RTL with the reset and gate repairs (commit 6b2fe30; the partition's own files are unchanged); ECO of 39 swaps and 6 buffers routed to 0 markers in the second of two sessions; sign-off at f333530: SIGNOFF PASS (28 checks, lock compared) | +6.2 (sign-off +6.18) | 0.0 | +6.2 (sign-off +6.23) | 0 | 0 | 22,009 die | | reset_gate_repair.rst, signoff_wau_partition_run42.txt |
| 43 | wau_top | 27,910 | clock tree, stopped in global routing: moving all 77 late gated groups up the tree put the gates' enables 562 ps short of setup before repair (-9.2 ps after) and left hold at -50.3 ps on scan paths | -9.2 at the clock tree | -12.8 | -50.3 | | | | | reset_gate_repair.rst |
| 44 | wau_top | 27,910 | from the floorplan on run 42's views, late-gate step on port-path groups only (one gate moved); global route -7.1 ps with no overflow, detailed route to 0 markers in 78 min, +16.3 ps and -23.4 ps extracted; ECO of 92 swaps and 15 buffers routed to 0 markers in the fifth of five sessions (four DRT-1231 stops); sign-off at a4e6b1b: SIGNOFF FAIL on the pending rows of run 41's hold and slew misses, which now pass, and on port skew (71.6 ps at SS at one scan chain head); again at a3bf53e with those rows removed: SIGNOFF OPEN, 28 checks pass, port skew open; flat timing -6.0 ps at SS | +16.5 (sign-off 0.0 at the borrowing lockups) | 0.0 | +6.0 (sign-off +6.05) | 0 | 0 | 123,486 die | | reset_gate_repair.rst, signoff_wau_top_run44.txt |
| 45 | wau_top | 27,910 | run 44 with the late ECO stage (8 threads): the head of scan chain 7 moved to its clock gate's output with three delay buffers on the next scan input, the query station's entry gate swapped to the L flavour for the flat view's port reference; routed to 0 markers in the second of two sessions (one DRT-1231 stop), 58 min; `make signoff SIGNOFF_LEVELS=wau_top` at 14740bc: SIGNOFF PASS (29 checks, lock compared), port skew 43.1 ps at SS; flat timing passes at SS and FF; partition run 42 signed again at 24d0c52 with the new bench: SIGNOFF PASS | +16.7 (sign-off 0.0 at the borrowing lockups) | 0.0 | +6.0 (sign-off +5.98) | 0 | 0 | 123,486 die | 38,557 | late_eco.rst, signoff_wau_top_run45.txt, signoff_wau_partition_run42_bench.txt |

The routed figures of runs 16 and 18 come from the flow's own extraction, which then took every via as ideal
(``runs/timing_eco.rst``); from run 23 it uses the platform's via resistance and equals sign-off's. Their hold figure is a scan input
port path that the flow times against a clock arrival measured before extraction; sign-off, which measures
after extraction, reads the partition's hold at FF as -4.1 ps (run 18, 3 memory write-data pins). The
sign-off figures of each run are in ``runs/signoff.csv`` and in the README.

Stage table of run 32 (``scripts/stage_table.py wau_top``), on partition run 31's views, is in ``runs/top_run32.rst``.

The layouts of runs 31 and 32 were signed off once more, whole, with the bench of commit 061536b, which added
clamped-score windows and the queue run (``runs/mutants.rst``): both SIGNOFF PASS (``runs/signoff_wau_partition.txt``,
``runs/signoff_wau_top.txt``; the first sign-offs are in ``signoff_wau_partition_run31.txt`` and
``signoff_wau_top_run32.txt``). No layout changed, so these runs have no row of their own.

Stage table of run 30 (``scripts/stage_table.py wau_top``), on partition run 29's views.

| Stage | WNS (ps) | TNS (ps) | Hold WNS (ps) | Overflow | Router violations | Cell area (um2) |
|---|---|---|---|---|---|---|
| global placement | -59.9 | -1312.8 | -48.7 | - | - | 93224 (77%) |
| detailed placement | 1.4 | 0.0 | -48.8 | - | - | 93224 (77%) |
| clock tree | 5.5 | 0.0 | -20.4 | - | - | 94006 (78%) |
| global route | -0.1 | -0.1 | -34.9 | 0 | - | 94047 (78%) |
| detailed route | -4.2 | -4.7 | -30.5 | - | 0 | 94047 (78%) |
| timing ECO | 2.4 | 0.0 | -19.3 | - | - | 94047 (78%) |

Stage table of run 29 (``scripts/stage_table.py wau_partition``): the partition rebuilt from the committed
flow, with the timing ECO's buffer phase.

| Stage | WNS (ps) | TNS (ps) | Hold WNS (ps) | Overflow | Router violations | Cell area (um2) |
|---|---|---|---|---|---|---|
| global placement | -58.3 | -246.8 | -9.2 | - | - | 12063 (56%) |
| detailed placement | 1.5 | 0.0 | -8.8 | - | - | 12063 (56%) |
| clock tree | 12.5 | 0.0 | 9.1 | - | - | 12433 (57%) |
| global route | -0.4 | -0.4 | 7.4 | 0 | - | 12441 (57%) |
| detailed route | -2.1 | -2.1 | -4.2 | - | 0 | 12441 (57%) |
| timing ECO | 2.5 | 0.0 | 1.5 | - | - | 12442 (57%) |

Stage table of run 23 (``scripts/stage_table.py wau_partition``): run 18's stages, then the ECO. The
detailed-route row of run 18 read the layout with ideal vias.

| Stage | WNS (ps) | TNS (ps) | Hold WNS (ps) | Overflow | Router violations | Cell area (um2) |
|---|---|---|---|---|---|---|
| global placement | -58.3 | -246.8 | -9.2 | - | - | 12063 (56%) |
| detailed placement | 1.5 | 0.0 | -8.8 | - | - | 12063 (56%) |
| clock tree | 12.5 | 0.0 | 9.1 | - | - | 12433 (57%) |
| global route | -0.5 | -0.5 | 7.5 | 0 | - | 12442 (57%) |
| detailed route | 68.5 | 0.0 | -43.0 | - | 0 | 12442 (57%) |
| timing ECO | 2.8 | 0.0 | 7.0 | - | - | 12442 (57%) |

Stage table of run 18 (``scripts/stage_table.py wau_partition``):

| Stage | WNS (ps) | TNS (ps) | Hold WNS (ps) | Overflow | Router violations | Cell area (um2) |
|---|---|---|---|---|---|---|
| global placement | -58.3 | -246.8 | -9.2 | - | - | 12063 (56%) |
| detailed placement | 1.5 | 0.0 | -8.8 | - | - | 12063 (56%) |
| clock tree | 12.5 | 0.0 | 9.1 | - | - | 12433 (57%) |
| global route | -0.5 | -0.5 | 7.5 | 0 | - | 12442 (57%) |
| detailed route | 68.5 | 0.0 | -43.0 | - | 0 | 12442 (57%) |

Stage table of run 24 (``scripts/stage_table.py wau_top``). Its detailed-route row comes from the
extraction with ideal vias and the constraints read again after it (the detailed-route script of that time);
the ECO row uses the platform's via resistance, which sign-off's setup and hold match.

| Stage | WNS (ps) | TNS (ps) | Hold WNS (ps) | Overflow | Router violations | Cell area (um2) |
|---|---|---|---|---|---|---|
| global placement | -53.8 | -58.3 | -36.4 | - | - | 93206 (77%) |
| detailed placement | 2.5 | 0.0 | -36.5 | - | - | 93206 (77%) |
| clock tree | 6.4 | 0.0 | 7.6 | - | - | 94017 (78%) |
| global route | -10.8 | -82.8 | -12.9 | 0 | - | 94082 (78%) |
| detailed route | 93.9 | 0.0 | -88.1 | - | 0 | 94082 (78%) |
| timing ECO | 3.3 | 0.0 | -39.2 | - | - | 94082 (78%) |

Stage table of run 22 (``scripts/stage_table.py wau_top``), on the partition views of run 18 with an 80 um
spine. The tree brings the spine's registers to the partitions' insertion (clk registers at 679 ps mean at SS,
``cfg_clk`` delayed by 24 buffers to 675 ps). The global-route figures are before detailed routing, which had
not finished when this table was written, so the top has no final database and no layout sign-off yet.

| Stage | WNS (ps) | TNS (ps) | Hold WNS (ps) | Overflow | Router violations | Cell area (um2) |
|---|---|---|---|---|---|---|
| global placement | -53.8 | -58.3 | -36.4 | - | - | 93206 (77%) |
| detailed placement | 2.5 | 0.0 | -36.5 | - | - | 93206 (77%) |
| clock tree | 6.4 | 0.0 | 7.6 | - | - | 94017 (78%) |
| global route | -10.8 | -82.8 | -12.9 | 0 | - | 94082 (78%) |
