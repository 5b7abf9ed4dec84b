Thirsk-WAU interface
====================

Thirsk-WAU has three data links on ``clk`` and a 32-bit AXI4-Lite slave on
``cfg_clk``. Tokens and queries come in on two independent valid/ready
links, and every query leaves one result on a third valid/ready link. The
arithmetic of a result, the window and the key order are defined once, in
:doc:`spec`.


Top-level ports
---------------

Vectors carry 16 signed INT8 channels, channel c in bits 8c+7 to 8c.

.. list-table::
   :header-rows: 1
   :widths: 24 11 11 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, asynchronous assertion allowed, at least 8
       ``clk`` cycles
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, ``clk`` divided by 2, rising edges on every other
       rising edge of ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     - configuration reset, active low, at least 4 ``cfg_clk`` cycles
   * - ``token_valid``
     - in
     - 1
     - ``clk``
     - token transfer offered
   * - ``token_ready``
     - out
     - 1
     - ``clk``
     - token transfer taken
   * - ``token_key``
     - in
     - 128
     - ``clk``
     - key vector
   * - ``token_value``
     - in
     - 128
     - ``clk``
     - value vector
   * - ``token_x``, ``token_y``
     - in
     - 5, 5
     - ``clk``
     - column and row, 0 to 31
   * - ``token_last``
     - in
     - 1
     - ``clk``
     - last transfer of the tile
   * - ``token_present``
     - in
     - 1
     - ``clk``
     - 1 for a token, 0 for a marker that carries none
   * - ``query_valid``
     - in
     - 1
     - ``clk``
     - query transfer offered
   * - ``query_ready``
     - out
     - 1
     - ``clk``
     - query transfer taken
   * - ``query_data``
     - in
     - 128
     - ``clk``
     - query vector
   * - ``query_x``, ``query_y``
     - in
     - 5, 5
     - ``clk``
     - reference column and row of the window
   * - ``query_dilation``
     - in
     - 2
     - ``clk``
     - 0 for d = 1, 1 for d = 2, 2 and 3 for d = 4
   * - ``query_tag``
     - in
     - 8
     - ``clk``
     - returned with the result
   * - ``query_last``
     - in
     - 1
     - ``clk``
     - last transfer of the tile's queries
   * - ``query_present``
     - in
     - 1
     - ``clk``
     - 1 for a query, 0 for a marker that carries none
   * - ``result_valid``
     - out
     - 1
     - ``clk``
     - result offered
   * - ``result_ready``
     - in
     - 1
     - ``clk``
     - result taken
   * - ``result_data``
     - out
     - 128
     - ``clk``
     - result vector, all zeros for an empty window
   * - ``result_tag``
     - out
     - 8
     - ``clk``
     - tag of the query
   * - ``result_empty``
     - out
     - 1
     - ``clk``
     - the window held no occupied position
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 8
     - ``cfg_clk``
     - write address, no protection bits
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``cfg_clk``
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``cfg_clk``
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 8
     - ``cfg_clk``
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``cfg_clk``
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - 1 in scan shift
   * - ``scan_in``
     - in
     - 8
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - chain outputs, tied low in the RTL until the chains are stitched


Transfers
---------

A transfer takes place on a rising edge of the port's clock at which valid
and ready are both 1. Ready never depends combinationally on the valid of
the same port. It is a register output or a function of registers only. A
source must hold valid and its data stable until the transfer, as AXI
requires.

Tokens and queries are grouped into tiles by their last flag. The queries
from one ``query_last`` transfer up to the next read the tile whose tokens
lie between the corresponding ``token_last`` transfers, so the n-th group of
queries after a core reset reads the n-th group of tokens. A query never
sees a token of a later group, and every token of its own group is visible
to it.

A transfer with ``present`` at 0 is a marker. With ``last`` at 1 it ends the
tile without carrying a token or query, so you can send an empty tile or end
a tile's queries without a further query. With ``last`` at 0 it is accepted
and ignored. A token with ``present`` and ``last`` both at 1 is written and
also ends the tile.

Every query with ``query_present`` at 1 gives exactly one result, with its
tag. Markers give none. The block does not check that tags are unique.

Results of one slice leave in the order of their queries. The dispatcher's
choice of slice is free and not visible at the ports, so the order of
results across queries is free and you must match results to queries by
tag. ``result_ready`` may stay low for any time. Nothing is lost, and the
block stops taking queries when every slice's output buffer is reserved.
With ``result_ready`` held low from an idle block, that is after 514 queries
(128 a slice and two in the input station).


Registers
---------

The AXI4-Lite slave runs on ``cfg_clk`` and is reset by the synchronized
``cfg_rst_n``. Addresses are byte addresses and bits 1 and 0 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 10 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CONTROL
     - RW
     - 0x00000000
     - bit 0 ENABLE, 1 lets the core accept queries. Other bits read 0.
   * - 0x04
     - SCALE
     - RW
     - 0x00000010
     - bits 7:0 score scale S, unsigned. Other bits read 0.
   * - 0x08
     - STATUS
     - RO
     - see below
     - core state, read from ``clk`` registers. Other bits read 0.
   * - 0x0C
     - LANES
     - RO
     - 0x00000010 at 16 lanes, 0x00000008 at 8
     - bits 4:0 the slice width ``LANES``. Other bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 20 44 28

   * - Bit
     - STATUS field
     - Meaning
     - After a core reset
   * - 0
     - READY
     - the core is out of reset and the bitmap clear is done
     - 0, then 1 after the clear
   * - 1
     - CURRENT_VALID
     - a tile is current
     - 0
   * - 2
     - CURRENT_TILE
     - bit of the current tile, defined while CURRENT_VALID is 1
     - not defined
   * - 3
     - NEXT_COMPLETE
     - the next tile is complete and waits for the swap
     - 0
   * - 4
     - BUSY
     - a token, query or marker is held in the core, a query's result is
       not yet taken at the result port, or a bitmap clear is running
     - 1 during the bitmap clear, then 0

ENABLE gates only queries. A query already accepted always finishes, and
tokens never depend on ENABLE. SCALE is captured when a query is accepted
and travels with it to the slice.

The slave takes a write's address and data together. ``axi_awready`` and
``axi_wready`` are 1 together for the one cycle after a ``cfg_clk`` edge at
which ``axi_awvalid`` and ``axi_wvalid`` are both 1 and no write response is
pending. ``axi_bvalid`` rises in the next cycle and holds until
``axi_bready``. ``axi_arready`` is 1 for the one cycle after a ``cfg_clk``
edge at which ``axi_arvalid`` is 1 and no read data is pending.
``axi_rvalid`` rises in the next cycle and holds until ``axi_rready``. A
write honours ``axi_wstrb`` per byte, so CONTROL and SCALE change only when
``axi_wstrb[0]`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Access
     - Effect
     - Response
   * - read of 0x00 to 0x0C
     - register value
     - OKAY
   * - write of CONTROL or SCALE
     - bytes under the strobe written
     - OKAY
   * - write of STATUS or LANES
     - ignored
     - OKAY
   * - read of any other offset
     - returns 0
     - SLVERR (2'b10)
   * - write of any other offset
     - ignored
     - SLVERR (2'b10)

A read carries the value that the register held just before the
``cfg_clk`` edge that takes the read address. A read and a write of one
register taken at the same edge therefore return the old value. STATUS is
sampled at that same edge and shows the core state of up to 2 ``clk``
cycles before it.


Partition ports
---------------

Every port of ``wau_partition`` except ``clk`` and the scan ports is
registered inside the partition. The column "Clocked by" names the clock
of that port register, which is either the free ``clk`` or one of the two
root gates. The partition resets every register synchronously from its
registered ``rst_n``, and both gates are held open during the reset.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 13 52

   * - Port
     - Dir
     - Width
     - Clocked by
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - free
     - synchronous core reset from a spine register, active low
   * - ``bank_clock_enable``
     - in
     - 1
     - free
     - enable of the bank gate, register resets to 1
   * - ``slice_clock_enable``
     - in
     - 1
     - free
     - enable of the slice gate, register resets to 1
   * - ``bank_address``
     - in
     - 16
     - bank gate
     - bank 1 address in 15:8, bank 0 in 7:0
   * - ``bank_chip_enable``
     - in
     - 2
     - bank gate
     - one per local bank
   * - ``bank_write_enable``
     - in
     - 2
     - bank gate
     - one per local bank, acts only with its chip enable
   * - ``bank_write_data``
     - in
     - 256
     - bank gate
     - value in 255:128, key in 127:0, shared by both banks
   * - ``bank_read_data``
     - out
     - 512
     - bank gate
     - bank 1 value, key, bank 0 value, key, with bank 0 key in 127:0 and
       bank 0 value in 255:128
   * - ``slice_valid``
     - in
     - 1
     - slice gate
     - a key is present
   * - ``slice_last``
     - in
     - 1
     - slice gate
     - last of the window, with ``slice_valid`` at 0 it ends an empty window
   * - ``slice_key``, ``slice_value``
     - in
     - 128, 128
     - slice gate
     - key and value
   * - ``slice_query_valid``
     - in
     - 1
     - slice gate
     - a new query for this slice
   * - ``slice_query``
     - in
     - 128
     - slice gate
     - query vector
   * - ``slice_query_tag``
     - in
     - 8
     - slice gate
     - tag
   * - ``slice_query_scale``
     - in
     - 8
     - slice gate
     - SCALE captured when the query was accepted
   * - ``result_valid``
     - out
     - 1
     - slice gate
     - one result in this cycle, 0 during reset
   * - ``result_data``
     - out
     - 128
     - slice gate
     - result vector
   * - ``result_tag``
     - out
     - 8
     - slice gate
     - tag
   * - ``result_empty``
     - out
     - 1
     - slice gate
     - empty window
   * - ``result_credit``
     - in
     - 1
     - slice gate
     - one credit returned in this cycle
   * - ``scan_en``
     - in
     - 1
     -
     - not registered
   * - ``scan_in``
     - in
     - 2
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 2
     -
     - chain outputs, tied low in the RTL

Partition p holds banks 2p and 2p+1 and slice p. The instances are
``u_partition_nw`` (0), ``u_partition_ne`` (1), ``u_partition_sw`` (2) and
``u_partition_se`` (3).

The partition relies on the following rules of the spine.

* An enable at the port in cycle k gives a gated edge at the end of cycle
  k+1. A bank access at the port in cycle k needs the bank enable at the
  port in cycles k-1 to k+1, for the port register, the macro and the output
  register. Its read data is at ``bank_read_data`` in cycle k+3.
* The spine raises each enable at least one cycle before the first
  transfer at the port that needs it.
* ``slice_query_valid`` comes before the first key or last marker of its
  window, and never while the slice holds two queries. Keys and last
  markers belong to the oldest query held.
* A window with keys ends with ``slice_last`` on its last key. An empty
  window is a single transfer with ``slice_last`` at 1 and ``slice_valid``
  at 0.
* Last markers to one slice are at least 16 cycles apart.

The partition in turn retires a query at most 8 cycles after its last marker
enters the slice input register. It starts with 4 credits, sends a result as
a one-cycle ``result_valid`` pulse only while it holds a credit, and regains
one credit for every cycle in which ``result_credit`` is 1.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - two tokens for one position in one tile
     - The one accepted later gives the key and value, and the occupancy bit
       stays set. Each tile starts empty.
   * - tokens and queries at a tile swap
     - The grouping rule under `Transfers`_ holds. ``query_ready`` is 0 from
       the edge after ``query_last`` is accepted until the swap.
   * - slices and the scatter writer on one bank in one cycle
     - The bank's arbiter grants one, round robin. A denied issuer repeats
       its request in the next cycle, so the key order within a slice and
       every result are unchanged. A denied token write waits, which can
       hold ``token_ready`` low, and tokens are written in the order
       accepted.
   * - bitmap read and bitmap write
     - They are in different tiles and never address the same word. The
       clear after a swap writes the tile that is no longer read.
   * - output buffer write and drain read
     - The write goes first and the read waits a cycle. A result is read
       only after both of its words are written.
   * - results of several partitions for the top port
     - The drain serves them round robin. The order across partitions is
       free.
   * - results of one slice
     - They leave in the order of their queries.
   * - AXI4-Lite read and write of one register at one edge
     - The read returns the value from before the write.

Configuration changes during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let W be the ``cfg_clk`` rising edge at which a write is taken. CONTROL and
SCALE hold the new value from W on. A ``clk`` edge coincides with W.

* A query accepted at W or before uses the old SCALE. A query accepted at the
  first ``clk`` edge after W may use either value. A query accepted at the
  second ``clk`` edge after W or later uses the new one.
* When ENABLE is written to 0, a query may still be accepted at the first
  ``clk`` edge after W, and none is accepted from the second edge on. When it
  is written to 1, no query is accepted before the first edge after W.
* Queries accepted before ENABLE falls finish normally.

Resets during traffic
~~~~~~~~~~~~~~~~~~~~~

The outputs take these values while a reset is in force, from the third
edge of its clock at which the reset is sampled low.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Output
     - Core reset
     - Configuration reset
   * - ``token_ready``, ``query_ready``
     - 0 until the bitmap clear is done
     - ``token_ready`` unaffected, ``query_ready`` 0 until ENABLE is 1
   * - ``result_valid``
     - 0
     - unaffected
   * - ``result_data``, ``result_tag``, ``result_empty``
     - not defined
     - unaffected
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
       ``axi_rvalid``
     - unaffected
     - 0
   * - ``axi_bresp``, ``axi_rresp``, ``axi_rdata``
     - unaffected
     - not defined

A core reset drops every token, query and result held in the block and every
tile's content. Count the ``clk`` rising edges from the first one at which
``rst_n`` is sampled low. Transfers can still take place at that edge and
the next, while the assertion passes the synchronizer. A token or query
taken at these edges is dropped with the rest, and a result taken there is
complete. From the third edge on, no token, query or result transfer takes
place until the reset has ended and both tiles of the bitmap are cleared.
``token_ready`` and STATUS.READY then rise, no later than 64 ``clk`` cycles
after ``rst_n`` rises. ``query_ready`` stays 0 until a tile is current and
ENABLE is 1. No result of a query accepted before the reset appears after
the second edge. CONTROL and SCALE keep their values, and AXI4-Lite traffic
goes on.

A configuration reset returns CONTROL and SCALE to their defaults, which
acts on queries like a write of the defaults, taken at the third ``cfg_clk``
edge at which ``cfg_rst_n`` is sampled low, under the rules above. Counting
the ``cfg_clk`` edges in the same way, no AXI4-Lite transfer takes place
from the third edge on until the reset ends, and a transaction in progress
is dropped without a response. After ``cfg_rst_n`` rises, no transfer takes
place before the third ``cfg_clk`` edge, and a request held valid is then
taken normally. Queries already accepted finish with the scale that each
captured. Tokens and results are not affected. No new query is accepted
until ENABLE is written to 1.

After both resets together, the block is as after a core reset, with the
registers at their defaults.

Rules for the sources
~~~~~~~~~~~~~~~~~~~~~

The token and query links are independent, and the block never makes one
wait for a transfer on the other except through the tiles.

* The queries of a tile are accepted only after that tile's ``token_last``
  transfer. If you hold back ``token_last`` until a tile's queries are
  accepted, the block deadlocks.
* Tokens wait while both tiles are full, so a token of tile n+2 is accepted
  only after tile n's ``query_last`` has been accepted, the tiles have
  swapped and the freed tile is cleared. If you hold back the rest of tile
  n's queries until a token of tile n+2 or later is accepted, the block
  deadlocks. Tokens of tile n+1 never wait for tile n's queries.
* Every tile must be ended on both links, by a transfer with ``last`` at 1,
  or the next tile never becomes current.
