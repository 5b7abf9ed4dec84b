Reset entry and gate wake-up: runs 42 to 44
===========================================

Runs 42 (partition) and 44 (top) are both levels built by ``make`` on 12 threads from the RTL that holds the
ready and valid ports low from the third edge of a reset and that lets the clock gates open without slowing a
stream of transfers. Run 43 was a first try of the top that was stopped at global route. The build folder
started empty, so nothing was carried over from runs 40 and 41.

The RTL change
--------------

Every register of the core takes the reset from the two-flop synchronizer, so the registers behind
``token_ready``, ``query_ready`` and ``result_valid`` were cleared by the third edge of a reset itself, and that
edge still sampled them at 1. The configuration slave had the same fault on ``axi_awready``, ``axi_wready``,
``axi_arready``, ``axi_bvalid`` and ``axi_rvalid``. Each of these outputs is now gated with its synchronized
reset, which is itself a register, so ready stays a function of registers.

The clock gates cost a stream two cycles at every gate that it found shut. A bank grant waited for the enable
register to have been 1 for two cycles, although the partition needs it only from the grant's cycle. A bank
gate opened only for the partition of the head token and closed 8 cycles after its last grant, so a stream that
visits the four partitions in turn, such as tokens in raster order or the rows of a window, met a shut gate on
most visits. The dispatcher woke only the slice that it chose and chose an idle slice with a shut gate over a
running one. A grant or dispatch now comes in the first cycle in which the enable register is 1, the bank gates
of all partitions open together while any bank is in use, and every slice that could take the waiting query is
held awake.

The bench found each fault before the change and none after it (``+test=reset``, ``+test=registers`` and
``+test=gate_rates``, 16 lanes):

=======================================  =============================  =====================
Case                                     RTL of 55351ac                 Repaired RTL
=======================================  =============================  =====================
ready or valid at 1 at the third edge    fails                          passes (27 resets)
AXI4-Lite handshake at the third edge    fails                          passes (21 resets)
1,024 tokens in raster order             2,045 cycles                   1,024 cycles
1,024 tokens in random order             1,423 cycles                   1,024 cycles
1,024 tokens, next partition each time   3,067 cycles                   1,024 cycles
one-key window, isolated                 51 cycles                      49 cycles
64-key window, isolated                  173 cycles                     109 cycles
eighth query of a burst after idle       edge 15 after the first        edge 8
workload rate                            3.115 keys per cycle           3.124 keys per cycle
=======================================  =============================  =====================

At 8 lanes (a copy of the package with ``LANES`` at 8, outside the repository) ``+test=gate_rates`` passes with
51 cycles for one key and 174 for 64, against 53 and 207 before, and the workload runs at 1.890 keys per cycle.
The idle run fails there, before and after the change alike: its window start interval check expects 19 cycles
between two results of one slice and sees 22. The bench runs only at 16 lanes in CI and sign-off.

The sign-off's mutant draw on the repaired RTL left survivors 24 (the bank gates never shut once the hold count
is 0) and 29 (a carry of the normalizer's multiplier). The idle run now repeats eight isolated windows while a
token stream holds the bank gates open and expects exactly one cycle less, and the normalizer run rounds 32
windows from below and above a step in place of 8. Both are caught since. Survivors 2 (the normalizer's
``multiplying`` flag, which only feeds a busy term that the spine's enable already covers) and 11 (a tag
register bit that flips on every idle edge and is right whenever ``result_valid`` is 1) show at no port.

The flow
--------

Four changes went into the flow for this layout, each from a miss of runs 40 and 41.

* The partition synthesizes only the files of its design description, so a change in the spine's RTL leaves
  its stamps alone.
* At the top, a gated group that holds registers on port paths and comes out more than 20 ps after the mean
  register latency has its gate's clock pin moved up the tree, a level at a time (``flow/wau_top/cts_late_gates.tcl``).
  Run 41's port skew of 78.5 ps came from such a group.
* The ECO gives each clock buffer one group of registers within 15 um, holds the registers behind a new clock
  buffer to 10 ps more hold, takes in every cell of the same master and column when the router stops at a pin
  without access point, and may swap a clock gate to a faster flavour when a setup path ends at its enable.
  Run 41's clock slew of 80.0 ps and its hold miss of 2.9 ps both came from one clock buffer that served
  11 pins spread over five arbiters and the drain.

The last ECO rule came after the partition's ECO had run. The partition's ECO was therefore run again with it
in a clone of the build (``make NUM_CORES=12 wau_partition-abstract``), and its database came out byte for
byte the same as run 42's, so the partition's later stages and views stand. The top's ECO of run 44 planned no
swap of a clock gate, so that rule has not acted on a layout yet.

Partition, run 42
-----------------

==================  ========  ========  =============  ========  =================  ===============
Stage               WNS (ps)  TNS (ps)  Hold WNS (ps)  Overflow  Router violations  Cell area (um2)
==================  ========  ========  =============  ========  =================  ===============
global placement    -58.3     -246.8    -9.2           -         -                  12063 (56%)
detailed placement  1.5       0.0       -8.8           -         -                  12063 (56%)
clock tree          12.5      0.0       9.1            -         -                  12433 (57%)
global route        10.1      0.0       10.2           0         -                  12444 (57%)
detailed route      5.5       0.0       -5.0           -         0                  12444 (57%)
timing ECO          6.2       0.0       6.2            -         -                  12444 (57%)
==================  ========  ========  =============  ========  =================  ===============

Up to the clock tree the partition repeats run 40 figure for figure, since its netlist and flow did not
change. The ECO swapped 39 cells and added one clock buffer for the 8 normalizer registers over the clock slew
aim and five slew buffers. Its 542 nets routed to 0 markers in the second of two sessions; the first stopped
at ``u_slice/u_accumulator/channel_sum[0][155]``'s SI pin, the same pin as in run 40.

Its sign-off (``signoff run signoff/wau_partition.toml --record -j 3`` at commit f333530, excerpt in
``runs/signoff_wau_partition_run42.txt``) says::

    SIGNOFF PASS wau_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the lock compared, setup +6.18 ps at SS, hold +6.23 ps at FF (+7.15 ps at SS, +11.24 ps at TT; an
estimate where a path meets a memory), shift setup +4.64 ns, clock slew 39.4 ps at typical, port skew 34.4 ps
at SS, IR drop 0.36% (an estimate), die area 22,009 um2 and power 30.2 mW.

Top, run 43
-----------

The first try of the top moved every late gated group, 77 of them, up to four levels each. The tree step's
repair then started at -562 ps of setup at the gates' enables, which have less time the earlier their gate is
clocked, and ended at -9.2 ps. Hold started at -122.8 ps on scan paths out of the moved groups and ended at
-50.3 ps, the worst on ``u_window_generator.remaining[2][11]``'s SI pin. The run was stopped in global routing, and the
late-gate step was narrowed to groups with registers on port paths.

Top, run 44
-----------

The top was placed again from its floorplan on run 42's views, with the late-gate step moving only groups with
registers on port paths: 1,090 such registers were found, and one gate of 3 of them moved a level. Flow figures
(``scripts/stage_table.py wau_top``):

==================  ========  ========  =============  ========  =================  ===============
Stage               WNS (ps)  TNS (ps)  Hold WNS (ps)  Overflow  Router violations  Cell area (um2)
==================  ========  ========  =============  ========  =================  ===============
global placement    -91.2     -721.4    -61.0          -         -                  93346 (77%)
detailed placement  7.8       0.0       -61.0          -         -                  93346 (77%)
clock tree          -10.4     -34.2     -34.4          -         -                  93996 (78%)
global route        -7.1      -7.1      9.9            0         -                  94061 (78%)
detailed route      16.3      0.0       -23.4          -         0                  94061 (78%)
timing ECO          16.5      0.0       6.0            -         -                  94063 (78%)
==================  ========  ========  =============  ========  =================  ===============

The tree step's repair ended at -10.4 ps of setup at a clock gate's enable (the gate of the query station's
entries, whose enable comes from ``query_valid``) and at -34.4 ps of hold on scan paths between gated groups
that the tree left up to 108 ps apart at FF. Global routing reached -7.1 ps and +9.9 ps with no overflow, and the
extracted detailed route +16.3 ps of setup and -23.4 ps of hold, the worst on ``scan_in[7]`` into
``g_issuer[0].u_issuer.queue_bits[3][8]``, a chain head clocked 112 ps after the input's reference at FF.
Detailed routing took 78 minutes on 12 threads to 0 markers.

The ECO planned 92 swaps (hold from -23.45 ps to -20.30 ps, 7 clock pins still over 59.5 ps at typical), then
added 6 clock buffers, each for 1 or 2 registers, and 9 hold buffers in three rounds, 4 of them ahead of the
chain head's SI pin. Its 519 nets took five routing sessions of 11, 39, 38, 36 and 45 minutes (the second and
third beside a run of the partition's ECO, so on more threads than cores). The first four stopped on a pin
without an access point, each a different scan flop of the crossbar or the drain::

    [ERROR DRT-1231] Pin u_crossbar.delay_key\[0\]\[8\]$_SDFF_PN0_/SE does not have access point
    [ERROR DRT-1231] Pin u_drain.input_data\[138\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_drain.g_queue\[2\].entry_data\[2\]\[50\]$_DFFE_PP_/D does not have access point
    [ERROR DRT-1231] Pin u_drain.g_queue\[3\].entry_data\[2\]\[34\]$_DFFE_PP_/SI does not have access point

Each session took in that pin's net and the nets of its master's column, 18 to 34 wires, and the fifth routed
620 nets to 0 markers. The swaps change only a cell's threshold-voltage layer, so they are not the cause. The
extracted layout then read +16.5 ps of setup and +6.0 ps of hold.

Sign-off of the top
-------------------

``signoff run signoff/wau_top.toml --record -j 12`` ran at commit a4e6b1b after the partition's run 42 had
finished (excerpt in ``runs/signoff_wau_top_run44_first.txt``)::

    SIGNOFF FAIL wau_top (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Hold now passes (+6.05 ps at FF, +11.52 ps at SS, +12.79 ps at TT) and so does clock slew (51.2 ps at typical
against 60 ps, worst at ``u_dispatcher.slice_query[109]``), so the pending rows for run 41's hold and slew
misses failed as rows that nothing fails under, which is what failed ``slack`` and one item of ``clocks``. They
are removed from ``signoff/pending`` after this run. The one real miss is port skew::

    fail port_skew/func/SS/clk: 0.071607 ns (at most 0.04715), g_issuer[0].u_issuer.queue_bits[3][8]$_DFFE_PP_/CLK at 0.6983, mean 0.6267; 1 of 1036 port registers over
    fail port_skew/func/TT/clk: 0.051694 ns (at most 0.04715), g_issuer[0].u_issuer.queue_bits[3][8]$_DFFE_PP_/CLK at 0.5277, mean 0.476; 1 of 1036 port registers over

The register is the head of scan chain 7, behind ``scan_in[7]``, the same register whose hold from that port
the ECO mended with four buffers. The late-gate step moved one gated group and left this register's clock as
it was. FF passes at 40.2 ps. Setup is 0.0 ps at SS where the entry lockup latches borrow, as in runs 32 and 41,
shift setup +4.39 ns, IR drop 1.97% (13.8 mV, an estimate, against 2%), die area 123,486 um2 against the goal
of 123,600 um2, power 144.9 mW, and DRC, LVS, routing, coverage, mutants and ``levels`` pass.

The whole run was repeated at commit a3bf53e with the corrected pending list (``-j 14``, excerpt in
``runs/signoff_wau_top_run44.txt``), and every check but the pending port skew passes::

    SIGNOFF OPEN wau_top (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Own checks
----------

The own checks of ``make signoff`` were run one by one, with the same commands, logs and status files, while
the top's sign-off was running (``xcheck``, ``latency`` and ``scan_shift-wau_partition`` before it; the
others once the top's run had written its parasitics, which three of them read)::

    PASS  xcheck                   XCHECK PASS
    PASS  scan_shift-wau_partition SCAN SHIFT PASS
    PASS  scan_shift-wau_top       SCAN SHIFT PASS
    FAIL  flat_timing              flat timing SS: FAIL, setup -6.0 ps (TNS -6.0), hold 11.5 ps (TNS 0.0), boundary setup 82.8 hold 66.0 ps
    PASS  flat_timing (FF)         flat timing FF: PASS, setup 124.4 ps (TNS 0.0), hold 6.0 ps (TNS 0.0), boundary setup 237.9 hold 11.4 ps
    PASS  latency                  LATENCY PASS: read latency 6 cycles (bound 8) held in 12719 cycles; one-cycle round-robin grants held in 101752 arbiter cycles, with 7246 request cycles spent waiting
    PASS  slvt_share               SLVT PASS: 2 files, each within 28% (partition 0.71%, top 1.09%)
    PASS  floorplan                FLOORPLAN PASS: wau_partition wau_top
    PASS  idle_power               IDLE POWER PASS: idle 8.917 mW against full load 110.424 mW of standard-cell power: 8.1% (limit 15%), typical corner, final netlists with typical parasitics

Flat timing misses setup at SS by 6.0 ps on one endpoint, the enable of the query station's entry gate
``clone_1__44844_`` (an ``ICGx1`` of the R flavour), from ``query_valid``. The top alone times that path with
the partitions' views and passes it, and the ECO, which planned from the top alone, saw no miss there, so its
rule that swaps a clock gate for its enable's setup did not act. Why the flat view reads this path worse than
the top alone has not been traced.

The idle figure is 8.1% against 8.0% in runs 40 and 41: the bank gates of all partitions now open together
while any bank is in use, and every gate still shuts when the block is idle.

Against runs 40 and 41
----------------------

=======================  ===================  ===================
Top                      Run 41               Run 44
=======================  ===================  ===================
setup at SS              0.0 ps (borrowing)   0.0 ps (borrowing)
hold at FF               -2.90 ps             +6.05 ps
clock slew at TT         80.0 ps              51.2 ps
port skew at SS          78.5 ps              71.6 ps
IR drop                  1.95%                1.97%
flat timing, SS setup    0.0 ps               -6.0 ps
flat timing, FF hold     -2.9 ps              +6.0 ps
ECO                      23 swaps, 9 buffers  92 swaps, 15 buffers
ECO routing sessions     3                    5
idle power share         8.0%                 8.1%
=======================  ===================  ===================

Not done
--------

* ``make handoff`` was not run on runs 42 and 44, so the hand-off views and the flat view of the repaired
  RTL are not built.
* The bench ran at 8 lanes only on a copy of the package, outside the repository and its CI.
