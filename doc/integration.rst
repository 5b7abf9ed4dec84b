Integration notes
=================

The chip carries two instances of ``wau_top``, one for each BEV tile stream.
They share no state. Each instance takes pillar tokens and queries from the
projection engine on two valid/ready links, returns one result per query on
a third, and is configured through its own AXI4-Lite slave. The port list,
registers and ordering rules are in :doc:`interface`.


Clocks
------

You supply two clocks at the boundary. The block divides nothing itself.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Port
     - Period
     - Requirement
   * - ``clk``
     - 943 ps
     - core clock, 1.06 GHz
   * - ``cfg_clk``
     - 1886 ps
     - ``clk`` divided by 2, with each rising edge on a rising edge of
       ``clk``

The two clocks are synchronous and are timed together, and CONTROL, SCALE
and STATUS cross between them without synchronizers. The skew between the
two clock pins therefore counts against the block's hold and setup budgets,
and your divider must keep the phase stated above. In scan shift both ports
carry the 100 MHz scan clock with ``scan_en`` at 1. The insertion delay from
each clock pin to the block's registers is given by the top's Liberty.


Resets
------

Both resets are active low and may be asserted asynchronously. Each is
synchronized inside the block, so you may release it at any time. Both
clocks must run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Port
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - empties the core, clears the bitmap, keeps the registers
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - returns CONTROL and SCALE to their defaults, leaves the core running

The lengths are derived in :doc:`spec` under Resets. At power-up assert both
together. After that, you may apply either one alone.

Start-up
~~~~~~~~

1. Hold ``rst_n`` and ``cfg_rst_n`` low for at least their minimum lengths
   with both clocks running, then release them.
2. Read STATUS until READY (bit 0) is 1. The core clears both tiles of the
   bitmap first, which takes a few tens of cycles.
3. Write SCALE with the score scale of your model.
4. Write 1 to CONTROL.ENABLE.
5. Send the first tile's tokens, ending with ``token_last``, and its
   queries, ending with ``query_last``.

SCALE must be written before ENABLE, because every query captures SCALE when
it is accepted. After a core reset alone, CONTROL and SCALE keep their
values, and you only wait for READY. After a configuration reset alone, you
write SCALE and ENABLE again. Queries that the core already holds finish
with the scale they captured.


Sending tiles
-------------

The block holds two tiles. It writes tokens into one while it answers the
queries of the other, and it swaps them when the next tile is complete and
the current one has been fully read. From your side of the links this means
the following.

* Send each tile's tokens and end them with ``token_last``. To send an empty
  tile, or to end a tile whose last token has already gone, send a marker
  with ``token_valid``, ``token_last`` at 1 and ``token_present`` at 0.
* End each tile's queries with ``query_last`` in the same way, with a marker
  when no query is left. The n-th group of queries reads the n-th tile of
  tokens.
* A later token for a position already sent in the same tile replaces it.
* The two links are independent, and you may interleave them freely within
  the rules below.

Two orders deadlock the block, and your source must avoid both.

* Holding back a tile's ``token_last`` until that tile's queries are
  accepted. The queries wait for the tile to become current, which needs
  ``token_last``.
* Holding back the rest of tile n's queries until a token of tile n+2 or
  later is accepted. Those tokens wait while both tiles are full, which is
  until tile n's ``query_last`` has been accepted.

``query_ready`` is also low from ``query_last`` until the swap, while
CONTROL.ENABLE is 0, and while every slice's query slots or output buffer
are taken. ``token_ready`` is low while both tiles are full, while a freed
tile is being cleared, and while a token write loses bank arbitration.


Results
-------

Every query with ``query_present`` at 1 gives one result with its tag. An
empty window gives zeros with ``result_empty`` at 1. Results of different
queries may come in any order, so match them by tag. The block does not
check that your tags are unique.

You may hold ``result_ready`` low for any time. Each slice buffers up to 128
results, and when the buffers are reserved the block stops taking queries.
Nothing is lost or repeated.


Port timing
-----------

The block is signed off with the budgets below. The outside share is the
delay that your logic and wires may use at the port, and the inside share is
what is left to the block after 30 ps of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 18 18

   * - Ports
     - Clock
     - Constraint
     - Outside
     - Inside
   * - ``token_*``, ``query_*`` inputs
     - ``clk``
     - input delay
     - 377 ps
     - 536 ps
   * - ``result_*`` outputs
     - ``clk``
     - output delay
     - 472 ps
     - 441 ps
   * - ``token_ready``, ``query_ready``
     - ``clk``
     - output delay
     - 472 ps
     - 441 ps
   * - ``result_ready``
     - ``clk``
     - input delay
     - 377 ps
     - 536 ps
   * - ``axi_*``
     - ``cfg_clk``
     - input and output delay
     - 943 ps
     - 913 ps

The specification gives the budgets of the token and query inputs and of the
result outputs. The ready signals, which run the other way, take the budget
of the block's other ports in their direction.

The token and query budgets assume that the projection engine sits next to
the block. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output
drives 5 fF. If your drivers are weaker or your loads larger, the block must
be timed again with your figures.


Physical view
-------------

The block is a 326.916 x 377.730 um rectangle. Token, query, clock, reset and
scan pins are on the south edge, centred on the spine. The result port and
AXI4-Lite are on the north edge, also centred. The block routes signals on
M1 to M7 and carries its supply mesh on M8 and M9. You feed the supply at
points on a 40 um pitch for each rail, which the block's drop analysis
assumes. Of the specification's 3% of drop on each rail, the block's
sign-off holds the top to 2% and the partitions to 1%; the top's analysis
reads 1.96% on VDD and 1.86% on VSS (estimates, run 32, with the memories'
abstract power models).

The eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. Shift
with ``scan_en`` at 1 and the 100 MHz clock on both clock ports.


Hand-off views
--------------

``make handoff`` builds what is missing and gathers the views of both levels
under ``build/handoff/LEVEL``, with a SHA256SUMS file in each. The top's
netlist instantiates ``wau_partition`` four times, so the partition's views
go with it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - ``wau_partition``
     - ``wau_top``
   * - GDS
     - ``wau_partition.gds``; the memories' cells are empty, since the kit
       has no layout for them
     - ``wau_top.gds``, with the partitions' layout merged
   * - LEF
     - ``wau_partition.lef``, an abstract with its obstructions
     - ``wau_top.lef``, an abstract with its obstructions
   * - Liberty
     - ``wau_partition_slow.lib``, ``_typical.lib`` and ``_fast.lib``, with
       the registers' clock latency at each corner beside them
       (``wau_partition_clock_CORNER.txt``), which the top's tree balances
       against
     - ``wau_top_slow.lib``, ``_typical.lib`` and ``_fast.lib``
   * - netlist
     - ``wau_partition.v``
     - ``wau_top.v``, with the partitions as instances
   * - SPEF
     - ``wau_partition.spef``
     - ``wau_top.spef``, the top's own nets
   * - SDC
     - ``wau_partition.func.sdc``, ``wau_partition.shift.sdc``, with the
       partition's port budgets
     - ``wau_top.func.sdc``, ``wau_top.shift.sdc``

Each Liberty view is written by OpenSTA's ``write_timing_model`` from the
extracted layout, in a session with only its own corner loaded, from the
constraints without their driving cells, and then finished by
``scripts/finish_views.py``: every input but the clocks carries the kit's
320 ps slew limit, and in the fast view every clock-to-output arc is lowered
to the shortest path, since the model writes the longest path at every
corner and hold binds at the fast corner. Hold at SS and TT from an output
is therefore read from the longest path. One set of extraction rules serves
every corner, so each level has one SPEF. The memories' timing and power
come from typical-only models, so every figure that rests on them, the
views' arcs through a memory included, is an estimate.

The top's views were written from run 32's layout (``make wau_top-abstract``)
and read back only by the script that finishes them and by OpenSTA's
``read_liberty``, which took all three; no timing of a chip around them was
run. The fast view of ``wau_top`` lowers 164 clock-to-output
arcs; ``query_ready``, which registers of both clocks launch, has an arc
from each, and each is lowered by the spread over all its registers
(153 ps), which is safe for hold and pessimistic for the ``cfg_clk`` arc.

The measurements of latency, sustained rate, idle power, timing, slew and
drop, with the runs that made them, are in the README's targets table.
