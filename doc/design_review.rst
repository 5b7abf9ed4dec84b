Design review
=============

The plan of Thirsk-WAU, which became :doc:`spec`, was reviewed against the
block's requirements before any design work. Each finding was worked through
as a concrete case, and the plan was then fixed. Rows R1 to R13 are the
findings of that review. Rows C1 to C4 are further cases found while the
interfaces were fixed from the plan, and C5 was added with a later change to
the issuer's query-slot timing.

For every row the table gives the failing case, its severity, the fix or the
reason for none, the test or run that covers the fault, and where that test
runs. A row counts as covered only where the named test checks the fault
itself. Where nothing does, the row says so.


Where the tests run
-------------------

``make signoff`` is the release run. It runs the whole ``signoff run`` of
the partition and of the top, in both modes, and then the project's own
checks of the Makefile's ``OWN_CHECKS`` list. CI (``.ci/run``) runs on every
landing and takes a smaller set. In the findings table "both" means that the
test runs in ``make signoff`` and in CI.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Test
     - What it runs
     - In ``make signoff``
     - In CI
   * - bench runs (``+test=NAME``)
     - The 12 runs of the top-level testbench that ``design.json`` lists,
       selected with the ``+test`` plusarg. Sign-off ``bench`` runs them on
       the RTL, and ``gatesim`` on the synthesized and the final netlist
       from three random starts and from all ones. The partition's sign-off
       runs them with the partition in all four instances.
     - RTL and both netlists, at both levels
     - RTL, through ``bench`` at the top and inside ``coverage`` at both
       levels and ``mutants`` at the top
   * - RTL assertions
     - Immediate assertions in the RTL, evaluated in every RTL run of the
       bench. Synthesis removes them, so ``gatesim`` does not evaluate them.
     - yes
     - yes
   * - sign-off checks
     - The checks that ``signoff help checks`` lists (for example ``size``,
       ``macros``, ``routing``, ``power`` and ``goals``), in the whole run of
       each level.
     - every check, at both levels
     - ``lock``, ``design`` and ``coverage`` at both levels, ``bench`` and
       ``mutants`` at the top, and the early run (``lock``, ``sdc``,
       ``constrained``, ``exceptions``, taps) at both levels
   * - own checks
     - ``scripts/xcheck.sh``, ``scripts/scan_shift.sh`` at both levels,
       ``scripts/flat_timing.sh``, ``scripts/measure_latency.py``,
       ``scripts/slvt_share.py``, ``scripts/measure_floorplan.sh`` (the
       floorplan check on both final databases) and
       ``scripts/idle_power.py``.
     - yes
     - ``scripts/xcheck.sh`` only
   * - floorplan and flow checks
     - The flow's own check at global placement, which stops on an
       unconstrained endpoint and on a macro outside the core or overlapping
       another, and ``scripts/check_floorplan.tcl`` on the partition's
       legalized placement (``make check-floorplan-wau_partition``).
     - the flow's check wherever ``make`` builds a level, and
       ``scripts/check_floorplan.tcl`` on both final databases through
       ``scripts/measure_floorplan.sh``
     - both, on the partition
   * - unit benches
     - ``tests/unit`` (``make unit``): the wrappers, the drain, the
       configuration registers, the partition, the spine and the attention
       slice at 16 and 8 lanes.
     - no
     - yes
   * - script self-tests
     - The bad inputs of the latency, SLVT share, flat timing, flat
       netlist, clock report, view-finishing and layer RC scripts, which
       must fail. The self-tests of the scan shift, idle power and floorplan
       measurement scripts are run by hand.
     - no
     - the first seven
   * - reference model self-test
     - ``python3 model/wau_model.py selftest``
     - no
     - yes
   * - reference model rate run
     - ``python3 model/wau_model.py rate``, run by hand
     - no
     - no


Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 22 30 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Runs in
   * - R1
     - A core reset arrives while a partition's slice enable is 0. No gated
       edge comes during the reset, so the output buffer pointers and
       ``result_valid`` keep their power-up values. A start from all X hides
       it, because an unknown enable gives unknown edges.
     - serious
     - Every gate is held open while its synchronized reset is asserted, the
       partition's enable registers reset to 1, and the minimum ``rst_n``
       length of 8 cycles counts the synchronizer, the port registers, the
       gate latch and two gated edges.
     - ``+test=reset`` and ``+test=idle`` start from random register values
       (``+verilator+rand+reset+2``) and reset at the minimum lengths. In
       every run the bench fails if ``token_ready``, ``query_ready`` or
       ``result_valid`` is high at any edge from the third edge of a reset
       to the end of the bitmap clear, or if any result arrives that it
       does not expect. ``+test=idle`` also resets with every gate shut and offers a
       query in the first allowed cycle. ``gatesim`` repeats every run from
       three random starts and from all ones. The partition unit bench
       resets from the power-up state with both gates shut and checks the
       buffer pointers, credits and port registers. ``scripts/xcheck.sh``
       checks that no control output is unknown after reset, but its all-X
       start cannot show this fault.
     - both, with ``gatesim`` in ``make signoff`` only and the unit bench
       in CI only
   * - R2
     - An idle slice with its gate shut is sent a query. The enable reaches
       the gate through its port register and latch one edge after the
       query register should load, so the query is lost and the block
       hangs. Closing the gate on the spine's last key request fails the
       same way at the end of the window.
     - serious
     - The spine raises each enable at least one cycle before a transfer
       reaches the port. A busy flag in the partition holds the slice gate
       open until the last result has left.
     - ``+test=idle`` sends 36 isolated queries, each after 150 idle cycles
       and with its result taken late, and two queries to slices that have
       been idle for more than 2,500 cycles. A lost query stops the run at
       its wait limit. It then sends eight of those windows again while a
       token stream holds the bank gates open, and fails unless each takes
       exactly one cycle less than with the gates shut. RTL assertions in
       ``wau_gate_control`` (no bank grant or slice transfer unless the
       enable register is high in its cycle and the two after it) and in
       ``wau_partition`` (no transfer at a shut gate).
     - both
   * - R3
     - Tile 1's first query is offered in the cycle after tile 0's
       ``query_last`` is accepted. It is taken because a tile is current, and
       it is scored against tile 0. A swap while the mask unit still reads
       the last window fails the same way.
     - serious
     - ``query_ready`` is low from ``query_last`` until the swap, every query
       carries its tile bit, and the swap waits for ``query_last`` to pass the
       mask unit.
     - ``+test=tiles`` sends four tiles with slow tokens and back-to-back
       queries across tile ends, holds back half of one tile's queries while
       the next tile is complete, and sends three lone last queries whose
       eight-word windows are still being read when the swap could come.
       The bench fails on ``query_ready`` high in the cycle after
       ``query_last``, on a query taken before its tile is complete, and on
       a result scored against the wrong tile. RTL assertion in
       ``wau_tile_control`` that no query is accepted between
       ``query_last`` and the swap.
     - both
   * - R4
     - An empty tile, sent as a ``token_last`` marker alone, is followed by a
       query. No bank read is issued, so nothing reaches the slice and it
       holds the query for ever. Eight such queries stop the block.
     - serious
     - The issuer ends every window with a last marker on ``slice_``, which
       carries no key when the window is empty.
     - ``+test=empty`` sends two empty tiles as a marker alone, with 6 and 8
       queries, and queries in the empty regions of another tile. Each
       result must be all zeros with the empty flag and its tag, and a
       missing result stops the run.
     - both
   * - R5
     - With a registered valid/ready handshake on the partition's result
       port, ``result_ready`` toggling 1,1,0,0,1,1,1,0,1,1 loses tags 101 and
       104 and delivers 100 and 102 twice.
     - serious
     - The partition's result link is credit based, with a 4-entry queue for
       each partition in the drain that covers the round trip.
     - ``+test=backpressure`` (two seeds) drives ``result_ready`` in random
       stretches of single-cycle pulses, single-cycle drops and stalls of 40
       to 300 cycles. The bench matches every result to exactly one
       expected tag and data, and fails on a result that is lost, repeated
       or changed before it is taken. The partition and drain unit benches
       drive the credit link with single-cycle pulses and long stalls.
     - both, with the unit benches in CI only
   * - R6
     - With the kit's 256x128 model a duplicate token with key 0x0F, then
       0xF0, reads back 0xFF, and the third tile reads the OR of two tiles.
       The kit's 64x64 model is single-port, while its LEF and Liberty have a
       read port and a masked write port.
     - serious
     - The memory behaviour relied on is stated, and the project's own models
       with the LEF pins stand behind the wrappers.
     - ``+test=empty`` writes one position in each 8 by 8 block with 0x0F,
       then 0xF0, some a third time, rewrites half of them in a later tile
       that must read the rest as empty, and sends an empty tile over the
       storage of a full one, which reads zero only after the bitmap clear.
       ``+test=tiles`` and ``+test=workload`` reuse each tile's storage. The
       RTL runs and ``gatesim`` use the project's models. Sign-off
       ``macros`` compares the pins of LEF, Liberty and model. The wrappers
       and partition unit benches check that a write replaces the word and
       that a bitmap write changes only the masked bits.
     - both, with ``gatesim`` and ``macros`` in ``make signoff`` only and
       the unit benches in CI only
   * - R7
     - A result is 128 data bits plus a tag and an empty flag, and the buffer
       word is 128 bits. Holding 256 tags in flops would cost about 2,300
       flops and a 256-way multiplexer in each partition.
     - serious
     - Each result takes two buffer words, so a buffer holds 128 results.
     - ``+test=backpressure`` holds ``result_ready`` low while 600 queries
       are offered and fails unless at least 512 results (four buffers of
       128) are held before ``query_ready`` stays low. The drain that follows
       checks every tag, data word and empty flag.
     - both
   * - R8
     - A slice gets queries of 20, 3 and 20 keys. The short query's sums
       must leave the loop three cycles after they enter, while the
       normalizer is still busy with the first, and issued keys cannot be
       held back.
     - serious
     - The normalizer takes a query every 16 cycles, and the issuer starts a
       slice's next window no earlier than 16 cycles after its previous one.
     - Yes. ``+test=normalizer`` alternates 64-key windows with one-key,
       empty and two-key windows, and sends eight one-key and eight empty
       windows in a row, on random and extreme vectors, each result checked
       against the bench's own arithmetic. With both spacing rules taken out
       of the issuer, it and ten other runs stop with results missing. With
       only the start interval taken out, all 12 runs passed until the
       interval case was added to ``+test=idle``. That case sends each slice
       a one-key window and then a four-key window, and fails unless every
       second result comes exactly 19 cycles after the first (16 cycles of
       start interval and three keys), which the issue model also gives. It
       read 17 cycles with the start interval taken out, and it catches
       mutant 99 (the interval counter held). The slice unit bench sends
       long, one-key and long windows into one slice at 16 and 8 lanes,
       from a driver that keeps both intervals itself. The sign-off
       ``goals`` check holds the rate of ``+test=workload`` to 75% of peak
       with the interval in place.
     - both, with ``goals`` in ``make signoff`` only and the slice unit
       bench in CI only
   * - R9
     - Each macro is 16.72 x 84 um with its pins on one long edge and blocks
       M1 to M4. Two stacked take 168 of the partition's 173 um, so a fifth
       cannot join two columns, and an outer column's pins would face
       another macro without a channel.
     - serious
     - Three columns, each followed by a pin channel, counted in the
       outline.
     - Sign-off ``macros`` (every macro inside the die and overlapping
       nothing) and ``routing`` (every net routed, with no open) at the
       partition. The floorplan check fails on a macro whose pins do not
       face the spine and on a cell inside a macro keep-out. It runs on the
       final databases through ``scripts/measure_floorplan.sh`` and on the
       partition's legalized placement in CI. In CI the flow's own check at
       global placement also stops on a macro outside the core or
       overlapping another.
     - both, with ``macros`` and ``routing`` in ``make signoff`` only
   * - R10
     - Adding a macro power figure in the limits to the Liberty's own power
       counts every 256x128 at 6 mW instead of 3 mW.
     - moderate
     - The limits carry no macro power figure. The Liberty stands for the
       stated 3 mW per 256x128, and its 5.7 mW for the 64x64 is above the
       stated 1 mW and so on the strict side.
     - Not covered by a test. The sign-off ``lock`` check holds the limits
       files to their locked copies, which carry no macro power figure, but
       a sign-off configuration could still add one. The partition's
       sign-off ``power`` check lists the power of each macro in its
       instance report, and nothing compares it with 3 mW.
     - none
   * - R11
     - A register on ``scan_en`` at the partition port is itself a scan flop,
       so the first 0 shifted through it takes the partition out of shift.
     - moderate
     - ``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are exempt from the
       port register rule.
     - ``scripts/scan_shift.sh`` shifts a coded pattern of ones and zeros
       through every chain of each level's final netlist and fails on a
       chain of the wrong length, polarity or source. Its self-test, a
       swapped and a broken chain that must both fail, runs by hand.
     - ``make signoff``, with the self-test by hand
   * - R12
     - At dilation 1 the row from x = 1 to 8 puts x = 1 and x = 8 in bank 1,
       and at dilation 2 the row from 2 to 16 puts 2 and 16 in bank 2. No map
       of x alone spreads every row start.
     - moderate
     - The spreading claim is limited to rows aligned to 8 times the
       dilation, and the choice of a y skew rests on the rate that the model
       measures.
     - The model's rate run measures query-centred windows at mixed
       dilation for the plain map and four y skews (:doc:`model`, Bank
       map), and is run by hand. The sign-off ``goals`` check holds the
       rate of ``+test=workload`` to 75% of peak. The model's self-test
       fails when the RTL's bank map differs from the model's.
     - ``goals`` in ``make signoff``, the rate run by hand and the model
       self-test in CI only
   * - R13
     - The locked cell counts of 52,000 and 34,000 are twice the planned
       sizes, so the size bar passes a netlist that has run away.
     - moderate
     - No change. The locked figure is a ceiling, because synthesis settings
       alone move the count by half. The planned sizes stay the
       specification's, ``LANES`` is set against them at the first
       synthesis, and the outline goal added at RTL freeze holds the area.
     - Sign-off ``size`` holds each level to 1.5 times its locked count, and
       ``goals`` holds each level's die area. The die-area goals were added
       after the whole sign-off runs of runs 31 and 32, so no whole run has
       judged them yet. No script checks the planned sizes. They stand open in the
       pending list, and the cell count of every synthesis is recorded in
       the table of runs.
     - ``make signoff``
   * - C1
     - A slice's last result leaves the partition, the drain takes it and
       the spine drops the slice enable. The credit returned for that result
       reaches a shut gate and is lost, so the partition loses one credit
       per idle period and stops sending after four.
     - serious
     - Result credits outstanding (fewer than 4 held) are part of the
       partition's busy flag, so the slice gate stays open until the last
       credit is back.
     - Not covered by a test. No run brings a credit back after the spine
       has dropped the slice enable. With the credit term taken out of the
       slice gate's enable, all 12 bench runs and the partition unit bench
       still pass, and the RTL assertion in ``wau_partition`` that no
       ``result_credit`` pulse meets a shut gate never fires.
     - none
   * - C2
     - An empty tile is sent as a single ``token_last`` transfer. The port has
       no way to mark it as carrying no token, so its key, value and
       coordinates are written, and a query near that position scores a key
       that was never sent. The query link has the same gap at
       ``query_last``.
     - serious
     - ``token_present`` and ``query_present`` are added. A marker is a
       transfer with valid 1, last 1 and present 0, and a transfer with
       present 0 and last 0 is accepted and ignored.
     - ``+test=empty`` sends ignored token and query markers among real
       transfers and ends tiles with markers, all carrying random keys,
       values and coordinates. ``+test=edges`` ends a tile's queries with a
       marker. A written marker would add a key that the bench's tile does
       not hold, and the result would differ.
     - both
   * - C3
     - The window's position relative to the query's x and y was not
       defined. A query at y = 2 with dilation 4 reads rows 2, 6, 10 and 14
       when the window is centred and clipped, but rows 2 to 30 in steps of
       4 when it starts at the query, so the model and the RTL can disagree.
     - serious
     - The window holds offsets -4 to 3 times the dilation in each
       direction, clipped at the tile edge and never wrapping. The plan's
       average of 6.8 rows a window holds for this rule, against 6.0 rows for
       a window that starts at the query and 8 for one that wraps.
     - ``+test=edges`` queries a full tile at x and y of 0, 4d-1, 4d, 31-3d,
       32-3d and 31 for every dilation code (0, 16 and 31 for code 3),
       against the bench's window of offsets -4 to 3 times d. The model's
       self-test checks the same clipping.
     - both, with the model self-test in CI only
   * - C4
     - SCALE is written while a slice holds a query whose first keys are
       already scored, so the later keys use the new scale and the result
       matches neither setting. A configuration reset does the same by
       returning SCALE to its default.
     - moderate
     - SCALE is captured when the query is accepted and travels with it to
       the slice.
     - ``+test=scale`` writes SCALE every 30 to 120 cycles during traffic,
       and the bench accepts only a result computed with one scale that
       SCALE held while the query could be accepted. ``+test=reset`` applies
       configuration resets in mid-traffic.
     - both
   * - C5
     - A slice gets a window of 30 keys and then a window of one key. The
       second window starts 31 cycles after the first, which meets the
       16-cycle start interval of R8, but the two last markers arrive one
       cycle apart, so the normalizer is handed a second query while it is
       still busy with the first.
     - serious
     - The issuer also holds a slice's last markers 16 cycles apart.
     - ``+test=normalizer`` sends 64-key and one-key windows in turn. With
       the issuer's last-marker spacing taken out, it and ten other runs
       stop with results missing, and only ``+test=idle`` passes. The slice
       unit bench sends long, one-key and long windows into one slice.
     - both, with the slice unit bench in CI only
