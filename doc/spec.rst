Thirsk-WAU block specification
==============================

Thirsk-WAU is the dilated window attention unit of a lidar detection
accelerator. It stores the pillar tokens of one BEV tile in banked key and
value memory, expands every query into an 8 by 8 window, drops the empty
positions with an occupancy bitmap, and scores the occupied keys in four
attention slices. The chip carries two instances, one per BEV tile stream.
The block is built in ASAP7 at 1.06 GHz (943 ps) as two levels.

.. list-table::
   :header-rows: 1
   :widths: 18 22 45 15

   * - Level
     - Kind
     - Contents
     - Cells at synthesis
   * - ``wau_partition``
     - hardened, placed four times
     - two banks (four 256x128 macros), one attention slice, its output
       buffer (one 256x128 macro)
     - about 35,100
   * - ``wau_top``
     - top level, its own logic is the spine
     - input stations, scatter unit, dispatcher, window generator, mask
       unit, bitmap (one 64x64 macro), request issuers, bank arbiters,
       crossbar, result drain, AXI4-Lite slave and registers
     - about 28,100 of its own

The whole block is about 168,400 cells at synthesis and 21 macros. The
first estimate was 26,000 cells a partition and 17,000 in the spine (121,000
in all), and both measured counts stay open against it as pending rows. The slice width
``LANES`` (``wau_pkg``) is 16 by default, and 8 is accepted. At 16 lanes a
slice scores one key per cycle, so the peak rate is four keys per cycle. At
8 lanes a key takes two cycles and the peak is two. Cells are counted at
the first synthesis, and ``LANES`` is then set to come nearest the planned
26,000 cells per partition. Neither width comes near it (35,089 cells at 16
lanes in run 18, 29,365 at 8 in run 37), so ``LANES`` stays at 16, because 8
lanes would halve the peak rate for a partition still 13% over the estimate.
The run record "Cell count against the planned size" gives the trials.

The ports, registers and ordering rules are given in :doc:`interface`.


Data flow
---------

Tokens and queries arrive on two independent valid/ready links on the south
edge. Results leave on one valid/ready link on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 5 30 17 48

   * - Step
     - Unit
     - Where
     - Cycle budget
   * - 1
     - token input station and scatter unit
     - spine, south
     - one token per cycle into the next tile (one bank write and one masked
       bitmap write)
   * - 2
     - query input station and dispatcher
     - spine, south
     - one query per cycle to a slice with a free query slot and a free
       output buffer slot
   * - 3
     - window generator and mask unit
     - spine, south
     - one bitmap word read per cycle, shared by the slices, 2 to 8 words a
       window
   * - 4
     - request issuers, one per slice
     - spine, centre
     - one occupied position per slice per cycle (one per two cycles at 8
       lanes)
   * - 5
     - bank arbiters, one per bank
     - spine, centre
     - one cycle, round robin over four issuers and the scatter writer
   * - 6
     - bank port registers and macros
     - partition, outer columns
     - one SRAM access per bank per cycle
   * - 7
     - crossbar
     - spine, centre
     - eight 256-bit bank outputs to four slices, registered
   * - 8
     - attention slice and normalizer
     - partition
     - one key per cycle, one normalized query every 16 cycles
   * - 9
     - output buffer and result drain
     - partition, then spine north
     - one result per cycle at the top port


Arithmetic
----------

The arithmetic is bit-exact. The reference model, the testbench and the RTL
compute exactly the steps below. In this section ``a >>> n`` is
floor(a / 2^n) for any n of 0 or more, so a large shift leaves 0 or -1.
Vectors have 16 signed INT8 channels, channel c in bits 8c+7 to 8c.

For a query with vector q and scale S (the 8-bit unsigned SCALE value
captured when the query was accepted), the occupied keys k_j and values v_j
of its window are processed in the key order defined under
`Windows and key order`_.

1. The dot product is s_j = sum over c of q_c * k_j,c.
2. The scaled score is u_j = clamp((s_j * S) >>> 12, -2048, 2047), a 12-bit
   signed number with 4 fraction bits in the base-2 domain. Its integer
   part is e_j = u_j >>> 4 (-128 to 127) and its fraction is
   f_j = u_j & 15. The score thus enters the exponent of 2 as
   s_j * S / 65536, and S sets the softmax temperature.
3. The running maximum m starts at -128 for each query. For every key,
   m_new = max(m, e_j), the growth is g_j = m_new - m and the distance is
   h_j = m_new - e_j.
4. The weight is w_j = T[f_j] >>> h_j, and the weighted value of channel c
   is p_j,c = (T[f_j] * v_j,c) >>> h_j.
5. The running sum and the accumulators are rescaled by the growth and
   updated: sum = (sum >>> g_j) + w_j and acc_c = (acc_c >>> g_j) + p_j,c.
   Both start at 0 for each query. Then m = m_new.
6. After the last key, the normalizer computes r = floor(2^24 / sum) and
   out_c = clamp((acc_c * r + 2^23) >>> 24, -128, 127), which rounds half
   up. The result holds out_c in channel c, with the empty flag at 0.
7. A window without any occupied position gives a result of all zeros with
   the empty flag at 1. No key and no normalizer step are involved.

Because the maximum keeps only the integer part of the score, rescaling is a
plain right shift by the growth. The exp2 table T holds round(256 * 2^(f/16))
and is defined by these 16 integers:

=== === === === === === === === === === === === === === === ===
 0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
=== === === === === === === === === === === === === === === ===
256 267 279 292 304 318 332 347 362 378 395 412 431 450 470 490
=== === === === === === === === === === === === === === === ===

The widths follow from a window of at most 64 keys and INT8 operands.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Quantity
     - Bound
     - Needs
     - Carried
   * - s_j
     - -16 * 128 * 127 = -260,096 to 16 * 128 * 128 = 262,144
     - 20 bits signed
     - 20 bits
   * - s_j * S
     - magnitude at most 262,144 * 255 = 66,846,720 < 2^26
     - 27 bits signed
     - 27 bits
   * - T[f]
     - 256 to 490
     - 9 bits
     - 9 bits
   * - sum
     - at most 64 keys of weight 490, so 31,360
     - 15 bits
     - 16 bits
   * - acc_c
     - magnitude at most 64 * 490 * 128 = 4,014,080 < 2^22
     - 23 bits signed
     - 24 bits
   * - r
     - sum is 256 to 31,360, so r is 534 to 65,536
     - 17 bits
     - 17 bits

The sum is never below 256 when the normalizer runs, because the key that
last raised the maximum enters with h = 0 and a weight of at least 256, and
later keys that do not raise the maximum cause no shift. Shifts by g or h of
24 or more can be taken as a full shift, because every operand is narrower.


Windows and key order
---------------------

A query gives a reference position (x0, y0) and a dilation d of 1, 2 or 4
(code 0, 1 and 2, with code 3 treated as 4). Its window holds the 64
positions (x0 + d*i, y0 + d*j) for i and j from -4 to 3. A position with a
coordinate outside 0 to 31 is empty and never wraps to the other side of the
tile. A position is occupied when its occupancy bit is set in the tile that
the query reads.

The occupied positions are scored in bitmap word order, because the
rounding of the running sum depends on it. Sort them by the tuple
(y[4], y[3], y[1], y[0], y[2], x), ascending. Rows 0 to 7 are thus taken in
the order 0, 4, 1, 5, 2, 6, 3, 7, and each row in increasing x. Within a
slice the order never changes, since a bank conflict stalls the issuer
rather than reordering its keys.


Tiles
-----

The banks and the bitmap hold two 32 by 32 tiles, selected by a tile bit.
Tokens are written into the next tile and queries read the current tile.
After a core reset no tile is current and tile 0 is next.

* A transfer with ``token_last`` closes the next tile. The tile is complete
  when that transfer has been accepted and every bank and bitmap write of
  the tile has been granted.
* ``query_ready`` is low from the acceptance of ``query_last`` until the
  next swap. Every accepted query carries the bit of the tile it reads.
* The tiles swap when the next tile is complete and either no tile is
  current or the current tile's ``query_last`` has passed the mask unit and
  every bank read of the current tile has been granted.
* At the swap the next tile becomes current. The other tile becomes next,
  and its 16 bitmap words are cleared, one a cycle, before its first token
  is accepted.
* Queries wait while no tile is current. Tokens wait while both tiles are
  full, which is while the current tile is still queried and the next one is
  complete.

A later token for a position already written in the same tile replaces its
key and value, and the occupancy bit stays set.


Bank map and bitmap
-------------------

Bank b (0 to 7) lies in partition b / 2 as local bank b % 2. Its key macro
and value macro share one address. A position (x, y) of a tile maps to

* bank {x[2], x[1]^x[4], x[0]^x[3]}, and
* index {tile, y[4:0], x[4:3]} within the bank (8 bits).

The map is one to one within a tile, because x[2:0] is recovered from the
bank, x[4:3] and y. It spreads a window row over all eight banks only when
the row starts on a multiple of 8 times the dilation, and no map of x alone
spreads every row start. A further skew by y bits was therefore judged by
the rate that the reference model measures on query-centred windows at mixed
dilation (see :doc:`model`). Every skew tried came within 0.01 keys per cycle
of the plain map and below it, so the map has no y skew. It lives in one
function, ``wau_pkg::bank_of``.

The bitmap is one ``fakeregfile_64x64`` (64 words of 64 bits, one read and
one write port, bit write mask) in the spine. Each tile uses 16 words:

* word {1'b0, tile, y[4:3], y[1:0]}, so tile 0 uses words 0 to 15, tile 1
  words 16 to 31, and words 32 to 63 are unused,
* bits 31 to 0 hold row y with y[2] = 0 and bits 63 to 32 hold row y + 4,
* bit x of a row is position x.

A token costs one masked write of one bit. Clearing a tile writes its 16
words with zero data and a full mask. A window reads the words of its rows,
which is 2 to 8 words. Counted over every y0 at the three dilations, a
centred and clipped window has 6.8 rows and needs 4.3 reads on average. The
read port serves the current tile and the write port the next one, so no
word is read and written in the same cycle.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 20 14 44

   * - Wrapper
     - Macro
     - Count
     - Use
   * - ``wau_sram_256x128``
     - ``fakeram_256x128``
     - 4 per partition
     - key and value of two banks
   * - ``wau_sram_256x128``
     - ``fakeram_256x128``
     - 1 per partition
     - output buffer, two words a result
   * - ``wau_bitmap_ram``
     - ``fakeregfile_64x64``
     - 1 in the spine
     - occupancy of both tiles

The design relies on three properties. A write replaces the word (for the
bitmap only the bits under the mask). Content is unknown until it is
written. A word is never read and written in the same cycle. The kit's
behavioural models differ from this, since the 256x128 model ORs a write into
the word and the 64x64 model has single-port pins unlike its LEF and
Liberty. The project therefore keeps its own models of both macros in
``rtl/models/``, with exactly the pins of the LEF, and uses them for RTL and
netlist simulation alike.

In the 256x128 model a write stores the data and leaves the read output
unknown, a read loads the word into the read output, and the output holds
while the chip enable is low. In the 64x64 model both clocks are ``clk``, a
write merges the data under the mask, and a read of a word written in the
same cycle is unknown. The Liberty of the 256x128 gives 218 ps from clock to
read data and 50 ps setup and hold on the inputs. Both Liberty files are
typical-only, so timing and power figures that rest on them are estimates.

Clock gates sit behind ``wau_clock_gate`` (``ICGx2_ASAP7_75t_R``) and every
synchronizer behind ``wau_sync`` (two plain flops in series).


Pipeline
--------

Read path
~~~~~~~~~

A read is granted in cycle t and its key and value are in the slice in cycle
t+6, for near and far banks alike. Every bank pays the same stations, since
the crossbar register sits in the centre of the spine and every partition
has its bank and slice pins at the end nearest the die centre.

.. list-table::
   :header-rows: 1
   :widths: 14 34 14 38

   * - Loaded at
     - Station
     - Level
     - Path into it
   * - end of t
     - bank address register and crossbar select delay line
     - spine
     - issuer request, round-robin grant
   * - end of t+1
     - bank input port register
     - partition
     - spine to partition pin
   * - end of t+2
     - SRAM
     - partition
     - port register to macro pins, 50 ps setup
   * - end of t+3
     - ``bank_read_data`` output port register
     - partition
     - 218 ps clock to read data, then to the pin side
   * - end of t+4
     - crossbar output register
     - spine
     - across the spine, select of one of eight banks
   * - end of t+5
     - slice input port register
     - partition
     - spine to partition pin

The bound is 8 cycles, so two stations are spare. The return path has no
back pressure. The spine delays ``slice_valid`` and ``slice_last`` by a
shift register to match the data, so they do not pass through the banks.

Arbitration
~~~~~~~~~~~

Each bank has its own arbiter with five requesters, the four issuers and the
scatter writer. The grant is combinational in cycle t and round robin, with
the priority moving to the requester after the one granted. It is registered
into the bank address register and the crossbar select delay line, so
arbitration takes one cycle. A denied issuer repeats the same request in the
next cycle, and a denied scatter writer holds its token, which stops the
token input station.

Slices
~~~~~~

The dispatcher sends a query to a slice that has a free query slot and a
free output buffer slot. Each slice holds two queries, so consecutive
windows run back to back. Keys and last markers always belong to the oldest
query. The issuer ends every window with a last marker, which carries no key
when the window is empty, so an empty window finishes like any other.

Inside the slice the dot product, the scaling, the exp2 table and the
products T * v are pipelined ahead of two loops that must close in one
cycle, the 8-bit maximum and the shift-and-add of the sum and each
accumulator. These loops cannot be pipelined across keys at one key per
cycle, so they set the slice's critical path.

The normalizer has one reciprocal and shared multipliers and takes a new
query every 16 cycles. The issuer therefore starts a slice's next window (its
first request, or the last marker of an empty window) no earlier than 16
cycles after the previous one started, and also spaces the last markers of
a slice's windows 16 cycles apart, because a long window followed by a short
one would otherwise end two windows within one normalizer interval. The slice
retires a query in the cycle its last marker leaves the slice input register
(one cycle later at 8 lanes), which is 6 cycles after the issue. The spine
frees that query slot 8 cycles after it issued the marker, and a new query
reaches the slice queue 2 cycles later, so the queue never holds three. The
bench's workload rate rose from 2.995 to 3.115 keys per cycle when the hold
came down from 16 cycles, set before the slice's retire time was known, to 8
(run record "Sustained rate and the query slot hold").

Output buffer and result link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each result takes two words of the partition's output buffer, the data in
word 2n and the tag and empty flag in word 2n+1, so a buffer holds 128
results. The spine reserves a slot at dispatch and releases it when the
drain passes the result to the top port, so a buffer never overflows. A
normalizer write has priority over a drain read.

The partition's result link is credit based, because a valid/ready handshake
through registered ports on both sides loses or repeats transfers. The
partition starts with 4 credits (``RESULT_CREDITS``) and spends one when it
starts to read a result from its buffer. The drain registers each
partition's result port, keeps a 4-entry queue for each partition and
returns a credit, from a register, when it moves an entry to the top port.
The loop passes the partition's result register, the drain's input register
and queue, the drain's credit register and the partition's credit port
register, and closes in 8 cycles when the top port is free. Each result takes
two buffer reads, so a partition sends at most one result every two cycles,
and 4 credits sustain that rate over an 8-cycle loop.

The drain serves the non-empty queues round robin on a registered top port.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Clock
     - Period
     - Levels
     - Use
   * - ``clk``
     - 943 ps
     - both
     - core clock
   * - ``cfg_clk``
     - 1886 ps
     - top
     - AXI4-Lite slave and configuration registers. Its rising edges
       coincide with every other rising edge of ``clk``.

``cfg_clk`` is an input port, so the chip supplies the divided clock at the
boundary. The two clocks are synchronous and timed together without any
exception between them. CONTROL, SCALE and STATUS cross between them
without synchronizers, so the clock tree must balance ``cfg_clk`` at the
configuration registers against ``clk`` at the registers that read them.

The sign-off modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1
and both clock ports carry a 100 MHz (10 ns) scan clock. Timing is signed off
at SS, 0.63 V, 100 C with 5% OCV, with hold also at FF. Setup uncertainty is
30 ps and hold uncertainty 8 ps.

The ``clk`` tree enters at the south edge and runs up the spine, with a tap
at each partition's clock pin near the middle of its spine edge. The
partition's root gates add insertion delay, which moves hold between the
spine stations and the partition port registers. The top balances each
partition's latency, taken from the partition's timing model, against the
spine stations next to it.

Every partition port is registered inside the partition except ``clk`` and
the scan ports, so each path across the boundary runs from a spine register
to a partition port register or back. It has 913 ps (943 ps less the setup
uncertainty), split at the partition pin. The spine side holds the
register's clock to output, up to 100 um of buffered spine wire and, ahead of
the crossbar register, the selection among eight banks. The partition side
holds the wire from its spine edge to a port register, which may sit beside
the macro columns 100 um away.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Partition ports
     - Outside
     - Inside
   * - registered inputs
     - 377 ps
     - 536 ps
   * - registered outputs
     - 472 ps
     - 441 ps
   * - scan ports
     - 472 ps
     - 441 ps

``scan_en`` passes the top unregistered from its south edge, so it gets the
larger outside share, and the scan inputs and outputs, which meet lockup
latches in the spine, get the same. In functional mode ``scan_en`` is held
at 0, so the scan paths are timed in shift only. The hold budgets are 0,
which assumes that the spine register is clocked at the partition's mean
clock arrival.


Clock gating
------------

Each partition gates its clock at the root with two gates. The bank gate
clocks the bank input port registers, the four bank macros and the
``bank_read_data`` output registers. The slice gate clocks the slice input
port registers, the slice datapath and query queue, the normalizer, the
output buffer, the partition's drain logic, the credit counter, the
``result_credit`` port register and the result output registers. Only the
``rst_n`` port register and the two enable port registers run on the free
clock. Every gate has its test enable tied to ``scan_en``.

The enable of a gate passes the partition's enable port register and the
gate's latch, so the first gated edge ends the cycle after the enable is at
the port. A grant or dispatch reaches the partition port a cycle later, so
the spine grants a bank or dispatches a query from the first cycle in which
the enable register is 1. A transfer that finds its gate shut waits one
cycle while the enable rises.

The bank gates of all four partitions open together. The spine holds every
bank enable while a request to any bank is pending or a grant was made in
the last 8 cycles. That covers the three gated edges of a read, and it keeps
the gates open through a token stream or a window's rows, which visit the
partitions in turn. The spine holds a slice enable while a query of that
slice is outstanding or was dispatched in the last cycle, and wakes every
slice that could take the query waiting at the dispatcher, so a burst of
queries meets a shut gate only once.

Inside the partition a busy flag is ORed into the slice gate's enable. It is
set while a query is held, keys are in the pipeline, the normalizer is busy,
the output buffer is not empty or a result credit is outstanding (fewer than
4 held). The last term keeps the gate open until the credit of the last
result has come back, so no credit pulse meets a shut gate.

When the block is idle (clocks running, no tokens or queries, buffers empty),
every partition tree and the spine's gated groups stop.


Resets
------

``rst_n`` resets the core on ``clk`` and ``cfg_rst_n`` resets the
configuration logic on ``cfg_clk``. Both are active low and may be asserted
asynchronously at the port. Each passes a two-stage synchronizer in the
spine, and every register uses the synchronized reset synchronously, because
no ASAP7 scan flop has an asynchronous reset. The clocks must run during a
reset. The partitions get the core reset from a spine register through
their registered ``rst_n`` port.

A core reset alone empties every pipeline, queue, tile and output buffer and
then clears both tiles of the bitmap in 32 writes. ``token_ready`` and
``query_ready`` stay low until the clear is done, and ``result_valid`` stays
low. The configuration registers keep their values.

A configuration reset alone returns CONTROL and SCALE to their defaults.
ENABLE then reads 0, so the core finishes the queries it holds, with the
scale each captured, and accepts no new query until ENABLE is written.
Tokens are not affected.

Every clock gate is held open while its synchronized reset is asserted, and
the partition's gate enable registers reset to 1, so registers behind a gate
are cleared even when the gate was shut. The minimum length of each reset
is counted in cycles of its own clock. The reset must stay asserted at the
port until it has cleared the last register behind a partition gate.

.. list-table::
   :header-rows: 1
   :widths: 60 15

   * - ``rst_n`` step
     - ``clk`` cycles
   * - first synchronizer stage
     - 1
   * - second synchronizer stage
     - 1
   * - spine reset register that drives the partition's ``rst_n``
     - 1
   * - partition ``rst_n`` port register
     - 1
   * - gate enable registers reset to 1
     - 1
   * - gate latch passes the enable
     - 1
   * - two gated edges
     - 2
   * - minimum length
     - 8

The first gated edge clears the registers behind the gate. The second is
margin for an assertion that falls just after a clock edge and is seen by the
synchronizer one cycle later.

.. list-table::
   :header-rows: 1
   :widths: 60 15

   * - ``cfg_rst_n`` step
     - ``cfg_clk`` cycles
   * - first synchronizer stage
     - 1
   * - second synchronizer stage
     - 1
   * - registers and AXI4-Lite slave cleared
     - 1
   * - margin for an assertion just after an edge
     - 1
   * - minimum length
     - 4


Scan
----

The design is full scan. Each partition has 2 chains and the top has 8.
Top chain 2p+c passes through chain c of partition p, with spine flops
stitched ahead of it and behind it. ``scan_out`` is tied low in the RTL, and
the chains are stitched in the layout after global placement.

Every flip-flop but the synchronizers' first stages is a scan flop
(``SDFHx1`` to ``SDFHx3``, the same size and threshold voltage as the
``DFFHQNx`` cell it replaces). The scan flop has only an inverting output, so
the data inverts at every flop of a chain. A first stage stays out of the
chains, because its output must feed its second stage and nothing else.
``scan_en`` drives the scan enable of every scan flop and the test enable of
every clock gate, so that all gates are open in shift.

Within a chain the flops are ordered by clock gate and then along a
serpentine, so that neighbours share a branch of the clock tree. A lockup
latch (``DLLx1``, open while its clock is low) holds the chain for half a
period wherever it crosses a level or a clock: ahead of and behind each
partition chain at the top, and ahead of the configuration registers that
end each top chain. The latches are clocked by the top's ``clk``, whose tree
is balanced against the partitions' insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chain
     - Flops
     - Order
   * - partition chain 0 and 1
     - 2,024 each
     - ``scan_in[c]``, flops, ``scan_out[c]``
   * - top chain i
     - about 870 of the spine and 2,024 of a partition
     - ``scan_in[i]``, spine flops, lockup latch, partition chain, lockup
       latch, spine flops, lockup latch, configuration flops,
       ``scan_out[i]``

``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are not registered at the
partition port. A register on ``scan_en`` would itself be a scan flop, and the
first 0 shifted through it would take the partition out of shift.
``scripts/scan_shift.sh`` shifts a pattern through every chain of a level's
final netlist and checks each chain's length, polarity and source.


Floorplan
---------

The top is a rectangle. The spine runs north to south in the middle, with
two partitions west of it and two east, and a plain channel between north
and south. One partition master is placed as NW ``R0``, NE ``MY``, SW ``MX``
and SE ``R180``, so every partition has its long edge and all its pins
against the spine, with its bank and slice pins at the end nearest the die
centre.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Item
     - Size
     - Derived from
   * - partition outline
     - 115 x 173 um planned, 121.3 x 181.5 um as placed
     - cells and five macros at 54% utilization, 1.5:1
   * - partition macros
     - 5 of 16.72 x 84 um
     - three columns on the outer edge, pins toward the spine
   * - spine width
     - 80 um
     - vertical tracks for the crossbar, widened from 60 um after global
       routing (run record "Spine width")
   * - channel
     - 10 um
     - specification's limit of 12 um
   * - die
     - 326.9 x 377.7 um
     - two partitions as placed, spine or channel, 2.16 um margin on each
       side
   * - bitmap macro
     - 8.36 x 28 um
     - spine, south part

Partition outline
~~~~~~~~~~~~~~~~~

The five macros take 5 * 16.72 * 84 = 7,022 um^2. The 26,000 cells are
counted at an assumed average of 0.143 um^2, a mix of scan flops
(0.36 um^2) and small gates in the 7.5-track library, which gives
3,720 um^2. The 10,740 um^2 of content needs 19,890 um^2 at 54%, and at
1.5:1 that is 115 x 173 um with the long edge north to south.

Each macro has all its pins on one 84 um edge on M4 and blocks M1 to M4, so
the macros stand in three columns on the outer edge: the key and value
macros of bank 0 stacked, then those of bank 1, then the output buffer. Two
stacked macros take 168 um, and 168.3 um with the six M4 tracks (0.288 um)
that the router needs between them (run record "Router markers at stacked
memories"), which leaves about 2.4 um of the planned 173 um at each end.
Each column is followed by a pin channel, where the pins are lifted to M5
and M6 to run over the inner columns to the spine. Every memory pin has a
port register in front of it, so the channel holds a scan flop
(``SDFHx1``, 0.365 um^2) for each of the 266 signal pins of a macro and
about five hold buffers (``BUFx2``, 0.073 um^2) for each of its 138 inputs
at 54% utilization, with a 1.08 um halo on either side. That is
(266 * 0.365 + 138 * 5 * 0.073) / (84 * 0.54) + 2 * 1.08 = 5.41 um, which
is 5.454 um on whole sites. A channel sized for the hold buffers alone
(3.3 um) left two registers without a legal site (run record "Memory pin
channel width"). The columns take 3 * (16.72 + 5.454) = 66.5 um. That leaves
48.5 um of the planned 115 um next to the spine for the cells, and 89 um of
the third column that the output buffer does not use.

Pins
~~~~

The partition has 1,339 signal pins, all on its spine edge on M4 and M6.
That is about 670 on each layer over 173 um, one every 0.26 um, which is
5 M4 tracks or 4 M6 tracks a pin.

The top's south edge carries the token port (270 pins), the query port (152),
both clocks, both resets and the scan ports (17), 443 pins centred on the
spine. Split over the vertical layers M5 and M7 at 0.25 um apart they take
56 um, which fits the 60 um that the spine was planned at and its final
80 um. The north edge carries the result port (139 pins) and AXI4-Lite
(98 pins).

Spine and die
~~~~~~~~~~~~~

Inside the spine the input stations, scatter unit, dispatcher, window
generator, mask unit and bitmap lie in the south part, the arbiters and the
crossbar in the centre between the four bank port groups, and the drain,
AXI4-Lite slave and registers in the north part. A horizontal cut at the
crossbar is crossed by the bank and slice ports of the two north
partitions, 2 * (276 + 403 + 512) = 2,382 signals, and by the 276 result
signals of the south partitions on their way to the drain. In 60 um the
vertical layers M3, M5 and M7 offer 1,666, 1,250 and 937 tracks, 3,853 in
all, so the cut is about 70% full before power. That left too little for the
supply straps and the router's derating. The top's global route did not
clear its overflow at 60 um (run 20) and cleared it at 80 um (run 21), so
the spine is 80 um wide.

The die is built around the partition outline that the partition's
floorplan gives (121.3 x 181.5 um). It is 326.9 um wide (2 * 121.3 + 80 +
4.3) and 377.7 um high (2 * 181.5 + 10 + 4.3, plus about 0.4 um that puts
the mirrored copies on the 192 nm track grid and the core on whole rows).
The channel between the partitions measures 10.15 um. It carries only the
top's routes and power, and leaves about 2 um to the specification's limit.

Partitions route on M1 to M6 and carry their supply pins on M6. The top
routes on M1 to M7, with M7 over the partitions, and carries its supply mesh
on M8 and M9.


Power
-----

The static IR-drop limit of 3% per rail is shared between the levels,
because their drops add. A partition may drop 1% from its M6 supply pins to
its cells, and the top 2% from the bumps to the partition supply pins and
the spine's cells. At the nominal 0.7 V that is 7 mV and 14 mV.

Supply bumps are planned on a 40 um pitch for each rail, 8 columns by 9 rows
over the die, so 72 for each rail. The top's drop analysis is fed at these
points on M9 (see :doc:`implementation`).

The memories' power is taken from their Liberty. It gives about 3 mW for
each 256x128 at full clock, which is the stated assumption, and about
5.7 mW for the 64x64 with both its clocks running, above the stated 1 mW and
so on the strict side. Every partition thus carries 15 mW of macro power.
Power and drop figures that include the macros are estimates. The idle
standard-cell power, with clocks running and no tokens or queries, must stay
within 15% of the full-load figure on the sustained workload. Clock gating
is the means, as described under `Clock gating`_.


Targets
-------

Every target below is a limit of the specification and is never relaxed.
The limits that the sign-off command checks stand in
``signoff/wau_partition.limits.toml`` and ``signoff/wau_top.limits.toml``.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Target
     - Specification's limit
     - Result
   * - core clock
     - 943 ps at SS, 0.63 V, 100 C, 5% OCV, hold also at FF
     - Partition +6.18 ps setup at SS and +6.23 ps hold at FF (run 42),
       SIGNOFF PASS. Top 0.0 ps setup at the borrowing entry lockup
       latches and +5.98 ps hold at FF (run 45), SIGNOFF PASS.
   * - clock uncertainty
     - 30 ps setup, 8 ps hold
     - in both SDC files, held by ``signoff --early``
   * - configuration clock
     - 1886 ps, synchronous, no asynchronous clock
     - in the top SDC, held by ``signoff --early``
   * - token and query input delay
     - 377 ps
     - in the top SDC (``at_mean_arrival``), held by ``signoff --early``
   * - result output delay
     - 472 ps
     - in the top SDC, held by ``signoff --early``
   * - AXI4-Lite input and output delay
     - 943 ps at 530 MHz
     - in the top SDC on ``cfg_clk``, held by ``signoff --early``
   * - partition port budgets
     - per partition, flat timing with extracted parasitics across both
       levels at both corners
     - 377 ps in and 472 ps out in the partition SDC. Flat timing on runs
       42 and 45 passes SS with setup 0.0 ps at the borrowing entry lockups
       and hold +11.1 ps, and FF with setup +124.2 ps and hold +6.0 ps.
   * - partition utilization
     - 54%
     - 54.0% at the floorplan and 57.4% after routing (run 18), held by
       ``scripts/check_floorplan.tcl``
   * - channels between partitions
     - at most 12 um
     - 10.15 um in the placed top (run 22)
   * - bank read latency
     - at most 8 cycles, equal for near and far banks
     - 6 cycles, checked by RTL assertions in every bench run
   * - bank arbitration
     - one cycle
     - checked by RTL assertions in every bench run
   * - sustained rate
     - at least 75% of peak (3.0 keys per cycle at 16 lanes) at 40%
       occupancy, mixed dilation
     - 3.124 keys per cycle (78.1%) in the bench's ``+test=workload``, in
       the sign-off of partition run 42
   * - idle standard-cell power
     - at most 15% of full load
     - 8.1% on the final netlists of runs 42 and 45 with typical
       parasitics (8.917 mW idle against 110.425 mW busy)
   * - SLVT cells
     - at most 28% at each level
     - 0.71% in the partition (run 42) and 1.09% in the top (run 45), final
       databases
   * - static IR drop
     - at most 3% per rail (1% partition, 2% top)
     - partition 0.36% (estimate, run 42), top 1.97% on VDD (estimate,
       run 45)
   * - memory power assumption
     - 3 mW per 256x128, 1 mW for the 64x64 at full clock
     - Liberty gives about 3 mW and 5.7 mW (estimates)
   * - modes
     - functional and scan shift at 100 MHz, full scan, clock gating
     - Functional and shift SDC. Full scan with 2 chains per partition and
       8 at the top, each shifted through in simulation.
   * - routing layers
     - partitions M1 to M6, top M7, supply on M8 and M9
     - the partition's signals route up to M6 and the top's up to M7, as
       set in the flow (the routing layers of runs 23 and 24) and held
       by ``scripts/check_floorplan.tcl``
   * - size
     - about 26,000 cells per partition, 17,000 in the spine
     - 35,089 and 27,910 at synthesis (LANES 16, runs 42 and 44). At 16
       lanes the trials of the run record "Cell count against the planned
       size" came no nearer than 34,420 and 27,123, and 8 lanes give 29,365
       at half the peak rate. Both counts stay open as pending rows.
