Design review
=============

The plan of Thirsk-WAU, which became :doc:`spec`, was reviewed against the
block's requirements before any design work. Each finding was worked through
as a concrete case, and the plan was then fixed. Rows R1 to R13 are the findings of that review. Rows C1
to C4 are further cases found while the interfaces were fixed from the plan.

The table gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it. Bench runs are selected with the
``+test`` plusarg of the top-level testbench. The sign-off ``gatesim`` check
runs every bench run on the synthesized and the final netlist of a level,
from three random starts and from all ones.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 28 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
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
     - ``+test=reset`` at the minimum length
       from a random state, with an access in the first cycle allowed.
       Four-state Icarus run, ``scripts/xcheck.sh``.
       Sign-off ``gatesim`` on the final netlists, from random starts.
   * - R2
     - An idle slice with its gate shut is sent a query. The enable reaches
       the gate through its port register and latch one edge after the
       query register should load, so the query is lost and the block
       hangs. Closing the gate on the spine's last key request fails the
       same way at the end of the window.
     - serious
     - The spine raises each enable at least two cycles before a transfer.
       A busy flag in the partition holds the slice gate open until the last
       result has left.
     - ``+test=idle``, one query to each slice after reset and after a
       long idle, on RTL and in the sign-off ``gatesim`` runs. Assertions in
       ``wau_gate_control`` and ``wau_partition`` that no transfer meets a
       shut gate.
   * - R3
     - Tile 1's first query is offered in the cycle after tile 0's
       ``query_last`` is accepted. It is taken because a tile is current, and
       it is scored against tile 0. A swap while the mask unit still reads
       the last window fails the same way.
     - serious
     - ``query_ready`` is low from ``query_last`` until the swap, every query
       carries its tile bit, and the swap waits for ``query_last`` to pass the
       mask unit.
     - ``+test=tiles``, three tiles with slow tokens and back-to-back
       queries, and a long gap inside one tile's queries while the next tile
       is complete. Assertion in ``wau_tile_control`` that no query
       is accepted between ``query_last`` and the swap.
   * - R4
     - An empty tile, sent as a ``token_last`` marker alone, is followed by a
       query. No bank read is issued, so nothing reaches the slice and it
       holds the query for ever. Eight such queries stop the block.
     - serious
     - The issuer ends every window with a last marker on ``slice_``, which
       carries no key when the window is empty.
     - ``+test=empty``, empty tiles and queries in empty regions, each
       returning zeros with the empty flag and its tag.
   * - R5
     - With a registered valid/ready handshake on the partition's result
       port, ``result_ready`` toggling 1,1,0,0,1,1,1,0,1,1 loses tags 101 and
       104 and delivers 100 and 102 twice.
     - serious
     - The partition's result link is credit based, with a 4-entry queue for
       each partition in the drain that covers the round trip.
     - ``+test=backpressure``, random ``result_ready`` with single-cycle
       pulses and long stalls, one and four buffers busy, every tag
       expected once.
   * - R6
     - With the kit's 256x128 model a duplicate token with key 0x0F, then
       0xF0, reads back 0xFF, and the third tile reads the OR of two tiles.
       The kit's 64x64 model is single-port, while its LEF and Liberty have a
       read port and a masked write port.
     - serious
     - The memory behaviour relied on is stated, and the project's own models
       with the LEF pins stand behind the wrappers.
     - ``+test=empty`` and ``+test=workload`` with three
       or more tiles, on RTL and in the sign-off ``gatesim`` runs, and a bitmap read of zero after the
       clear that follows a full tile. Sign-off ``macros`` check of
       LEF, Liberty and model pins.
   * - R7
     - A result is 128 data bits plus a tag and an empty flag, and the buffer
       word is 128 bits. Holding 256 tags in flops would cost about 2,300
       flops and a 256-way multiplexer in each partition.
     - serious
     - Each result takes two buffer words, so a buffer holds 128 results.
     - ``+test=backpressure`` with ``result_ready`` low until every buffer is
       full, then a drain that checks every tag and flag.
   * - R8
     - A slice gets queries of 20, 3 and 20 keys. The short query's sums
       must leave the loop three cycles after they enter, while the
       normalizer is still busy with the first, and issued keys cannot be
       held back.
     - serious
     - The normalizer takes a query every 16 cycles, and the issuer starts a
       slice's next window no earlier than 16 cycles after its previous one.
     - ``+test=normalizer`` against the reference model, and the rate of
       ``+test=workload`` with the interval in place.
   * - R9
     - Each macro is 16.72 x 84 um with its pins on one long edge and blocks
       M1 to M4. Two stacked take 168 of the partition's 173 um, so a fifth
       cannot join two columns, and an outer column's pins would face
       another macro without a channel.
     - serious
     - Three columns, each followed by a pin channel, counted in the
       outline.
     - Scripted macro placement in the partition flow
       (``flow/scripts/macro_place.tcl``), the CI floorplan check
       (``make check-floorplan-wau_partition``) and the sign-off ``macros``
       check.
   * - R10
     - Adding a macro power figure in the limits to the Liberty's own power
       counts every 256x128 at 6 mW instead of 3 mW.
     - moderate
     - The limits carry no macro power figure. The Liberty stands for the
       stated 3 mW per 256x128, and its 5.7 mW for the 64x64 is above the
       stated 1 mW and so on the strict side.
     - Sign-off ``power`` check of the partition, whose instance report must
       show about 3 mW for each 256x128.
   * - R11
     - A register on ``scan_en`` at the partition port is itself a scan flop,
       so the first 0 shifted through it takes the partition out of shift.
     - moderate
     - ``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are exempt from the
       port register rule.
     - Scan shift simulation through every chain of the final netlist with an
       alternating pattern (``scripts/scan_shift.sh``), which fails on a
       broken or swapped chain in its self-test.
   * - R12
     - At dilation 1 the row from x = 1 to 8 puts x = 1 and x = 8 in bank 1,
       and at dilation 2 the row from 2 to 16 puts 2 and 16 in bank 2. No map
       of x alone spreads every row start.
     - moderate
     - The spreading claim is limited to rows aligned to 8 times the
       dilation, and the map with its y skew rests on the rate that the
       model measures.
     - Reference model rate run on query-centred windows
       (``model/wau_model.py rate``). Rate of ``+test=workload``.
   * - R13
     - The locked cell counts of 52,000 and 34,000 are twice the planned
       sizes, so the size bar passes a netlist that has run away.
     - moderate
     - No change. The locked figure is a ceiling, because synthesis settings
       alone move the count by half. The planned sizes stay the
       specification's, ``LANES`` is set against them at the first
       synthesis, and the outline goal added at RTL freeze holds the area.
     - Cell count of every synthesis, recorded in ``runs/runs.md``.
       Sign-off ``size`` check.
   * - C1
     - A slice's last result leaves the partition, the drain takes it and
       the spine drops the slice enable. The credit returned for that result
       reaches a shut gate and is lost, so the partition loses one credit
       per idle period and stops sending after four.
     - serious
     - Result credits outstanding (fewer than 4 held) are part of the
       partition's busy flag, so the slice gate stays open until the last
       credit is back.
     - ``+test=idle`` and ``+test=backpressure``. Assertion in
       ``wau_partition`` that no ``result_credit`` pulse meets a shut gate.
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
     - ``+test=empty`` and ``+test=edges`` with marker-only tiles and
       ignored transfers.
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
     - ``+test=edges``, queries at the tile's edges and corners at every
       dilation, against the reference model.
   * - C4
     - SCALE is written while a slice holds a query whose first keys are
       already scored, so the later keys use the new scale and the result
       matches neither setting. A configuration reset does the same by
       returning SCALE to its default.
     - moderate
     - SCALE is captured when the query is accepted and travels with it to
       the slice.
     - ``+test=scale`` with SCALE writes during traffic, and
       ``+test=reset`` and ``+test=registers``.
   * - C5
     - A slice gets a window of 30 keys and then a window of one key. The
       second window starts 31 cycles after the first, which meets the
       16-cycle start interval of R8, but the two last markers arrive one
       cycle apart, so the normalizer is handed a second query while it is
       still busy with the first.
     - serious
     - The issuer also holds a slice's last markers 16 cycles apart.
     - ``+test=normalizer``, whose long, one-key and long windows in a row
       meet this case.
