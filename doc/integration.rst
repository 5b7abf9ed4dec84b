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
CONTROL.ENABLE is 0, while every slice's query slots or output buffer are
taken, and for one cycle when a burst of queries finds the slice gates
shut. ``token_ready`` is low while both tiles are full, while a freed tile
is being cleared, while a token write loses bank arbitration, and for one
cycle when a stream of tokens finds the bank gates shut. The gates shut
8 cycles after the last bank grant and as soon as no query waits or is
outstanding in a slice.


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
what is left to the block after 30 ps of setup uncertainty. Each budget counts
from the clock's mean arrival at the block's registers, not from the clock
pin, and every hold budget is 0.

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
sign-off holds the top to 2% and the partitions to 1%. The top's analysis
reads 1.96% on VDD and 1.86% on VSS (estimates, run 32, with the memories'
abstract power models).

The eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. Shift
with ``scan_en`` at 1 and the 100 MHz clock on both clock ports.


Hand-off views
--------------

``make handoff`` builds what is missing and gathers the views of each level
under ``build/handoff/LEVEL`` and the flat view of both levels under
``build/handoff/flat``, each folder with a SHA256SUMS file. The top's netlist
instantiates ``wau_partition`` four times, so the partition's views go with
it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - ``wau_partition``
     - ``wau_top``
   * - GDS
     - ``wau_partition.gds``, in which the memories' cells are empty because
       the kit has no layout for them
     - ``wau_top.gds``, with the partitions' layout merged
   * - LEF
     - ``wau_partition.lef``, an abstract with its obstructions
     - ``wau_top.lef``, an abstract with its obstructions
   * - Liberty
     - ``wau_partition_slow.lib``, ``_typical.lib`` and ``_fast.lib``, with
       the registers' clock latency at each corner beside them
       (``wau_partition_clock_CORNER.txt``)
     - ``wau_top_slow.lib``, ``_typical.lib`` and ``_fast.lib``
   * - netlist
     - ``wau_partition.v``
     - ``wau_top.v``, with the partitions as instances
   * - SPEF
     - ``wau_partition.spef``
     - ``wau_top.spef``, the top's own nets
   * - SDC
     - ``wau_partition.func.sdc`` and ``wau_partition.shift.sdc``, with the
       partition's port budgets
     - ``wau_top.func.sdc`` and ``wau_top.shift.sdc``

Each Liberty view is written by OpenSTA's ``write_timing_model`` from the
extracted layout, in a session with only its own corner loaded and with the
constraints read without their driving cells. ``scripts/finish_views.py``
then gives every input except the clocks the kit's 320 ps slew limit. In the
fast view it also lowers every clock-to-output arc to the shortest path,
because the model writes the longest path at every corner and hold binds at
the fast corner. Hold at SS and TT from an output is therefore read from the
longest path. One set of extraction rules serves every corner, so each level
has one SPEF. The memories' timing and power come from typical-only models,
so every figure that rests on them is an estimate, and so are the views' arcs
through a memory.

The top's views were written from run 32's layout (``make wau_top-abstract``).
They have been read back only by the script that finishes them and by
OpenSTA's ``read_liberty``, which took all three, and no chip has been timed
around them. The fast view of ``wau_top`` lowers 164 clock-to-output arcs.
``query_ready`` is launched by registers of both clocks and so has an arc from
each. Each of its arcs is lowered by the spread over all its registers
(153 ps), which is safe for hold and pessimistic for the ``cfg_clk`` arc.

Flat view
~~~~~~~~~

The flat view carries the whole block as one netlist for timing at the chip
level. ``scripts/flat_netlist.sh`` writes it from the final netlists and the
extracted parasitics of both levels. It checks that every module is defined
exactly once, that every instance refers to a module of the file or a cell of
the kit, and that ``wau_top`` holds four instances of ``wau_partition``. It
then reads the folder back in OpenSTA and times it in both modes at SS and FF.
A negative setup or hold slack, a net without parasitics or, in functional
mode, an unconstrained endpoint fails the view.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``wau_top_flat.v``
     - ``wau_partition``, then ``wau_top`` with its instances ``u_partition_nw``,
       ``u_partition_ne``, ``u_partition_sw`` and ``u_partition_se``, so that
       one file holds every cell
   * - ``wau_top_flat.func.sdc``, ``wau_top_flat.shift.sdc``
     - the top's constraints of the mode, then the partition's memory derates
       of the same mode, with the clocks propagated
   * - ``wau_top.spef``, ``wau_partition.spef``
     - the parasitics of each level, the same files as in the level folders
   * - ``reports/``
     - the read-back logs and summaries, and the worst paths of each mode and
       corner

The partition's own constraints set its clock, its ``scan_en`` state and its
port budgets at its pins. In the flat view these are inner pins driven by the
top, so only the partition's 10% derates on its memories are carried over.
The flat constraints still source the sign-off command's ``sdc.tcl``, which
places each port budget at the registers' mean clock arrival, so you need that
file in your session. Read the view in this order, with the kit's Liberty
files of the corner and both memories' views already loaded::

    read_verilog wau_top_flat.v
    link_design wau_top
    read_spef wau_top.spef
    foreach instance {u_partition_nw u_partition_ne u_partition_sw u_partition_se} {
      read_spef -path $instance wau_partition.spef
    }
    read_sdc wau_top_flat.func.sdc
    report_worst_slack -max

Then read the five SPEF files again, in the same way. Once the constraints
have asked for a clock arrival, OpenSTA keeps each net's reduced model from
before ``set_load``, and only a second read makes every load count. It adds
the second read to the first if nothing was timed in between, which is why
``report_worst_slack`` comes first.

In shift mode the unconstrained endpoints are counted and reported, but they
do not fail the view. With ``scan_en`` at 1 on their test pins, OpenSTA
disables the clock arcs of the clock gates, so the registers behind them
launch no timed path. In the partition alone this leaves 4,044 of its 4,048
scan inputs untimed in shift mode, with the functional data inputs and the
memories' pins (final database of partition run 40, without parasitics).
Shift timing in this view therefore covers only the ports and the few
registers outside the gates. The sign-off command times the registers behind
such gates in its own shift mode, and the scan shift simulation shifts every
chain.

Flat timing of runs 42 and 45 was read in functional mode by
``scripts/flat_timing.sh``, which links the two final netlists of the
sign-off runs separately and reads each corner's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Corner
     - Setup WNS
     - Hold WNS
     - Unconstrained endpoints
   * - SS
     - 0.0 ps
     - +11.1 ps
     - 0
   * - FF
     - +124.2 ps
     - +6.0 ps
     - 0

Setup at SS is 0.0 ps where the entry lockup latches borrow. The port budgets
count from the mean clock arrival of the registers, and the flat view counts
the partitions' registers too, whose clock arrives later, so every input path
of the top has about 16 ps less in the flat view than in the top alone. The
top's late ECO leaves input paths that margin (``doc/implementation.rst``).
At FF the paths that cross a partition boundary hold with +11.5 ps. The flat
view that ``make handoff`` built from runs 42 and 45, read back from its own
folder, gives the same functional figures, and in shift mode setup +4,390 ps
and hold +28.4 ps at SS, setup +4,666 ps and hold +6.2 ps at FF, with the
registers behind held clock gates untimed as described above.


Partition budgets
-----------------

``wau_partition`` is signed off on its own against the port budgets below,
which its constraints of each mode set. The outside figure is the delay that
the spine may use at the partition pin. It counts from ``clk`` at the mean
clock arrival of the partition's registers. Every hold budget is 0, which
assumes a spine register clocked at that mean arrival. In functional mode the
partition keeps what is left of the 943 ps period after the outside figure
and 30 ps of setup uncertainty, which is 536 ps behind an input and 441 ps
ahead of an output. Shift mode keeps the same split as shares of the 10 ns
period.

.. list-table::
   :header-rows: 1
   :widths: 38 10 16 16 20

   * - Ports
     - Direction
     - Outside, ``func``
     - Outside, ``shift``
     - Input slew limit
   * - ``rst_n``, ``bank_clock_enable``, ``slice_clock_enable``
     - input
     - 377 ps
     - 4000 ps
     - 320 ps
   * - ``bank_address``, ``bank_chip_enable``, ``bank_write_enable``,
       ``bank_write_data``
     - input
     - 377 ps
     - 4000 ps
     - 320 ps
   * - ``bank_read_data``
     - output
     - 472 ps
     - 5000 ps
     -
   * - ``slice_valid``, ``slice_last``, ``slice_key``, ``slice_value``,
       ``slice_query_valid``, ``slice_query``, ``slice_query_tag``,
       ``slice_query_scale``
     - input
     - 377 ps
     - 4000 ps
     - 320 ps
   * - ``result_valid``, ``result_data``, ``result_tag``, ``result_empty``
     - output
     - 472 ps
     - 5000 ps
     -
   * - ``result_credit``
     - input
     - 377 ps
     - 4000 ps
     - 320 ps
   * - ``scan_en``
     - input
     - 472 ps
     - held at 1
     - 320 ps
   * - ``scan_in``
     - input
     - 472 ps
     - 5000 ps
     - 320 ps
   * - ``scan_out``
     - output
     - 472 ps
     - 5000 ps
     -

The registered ports get 40% of the period outside on an input and 50% on an
output. ``scan_en`` and the scan ports get 50% in both directions, because
``scan_en`` arrives unregistered from the south edge of the top and the scan
ports meet lockup latches in the spine. In functional mode ``scan_en`` is held
at 0, so its budget times no path there. The slew limit is the one that
``scripts/finish_views.py`` gives every signal input of the partition's
timing views except ``clk`` (``PARTITION_INPUT_MAX_TRANSITION`` in the Makefile). It is the
limit of the kit's input buffer behind each pin, and the top's sign-off
holds every partition pin to it.

The top's clock tree balances each partition against the mean clock latency
of the partition's registers, measured from the clock pin with extracted
parasitics and written beside the partition's views
(``wau_partition_clock_CORNER.txt``). The figures below are those of partition
run 40, over its 4,048 registers, with the clock
gates and memories left out. During clock tree synthesis the top adds
root buffers ahead of a partition's clock pin while the pin's arrival plus the
slow figure stays more than 10 ps below the mean latency of the top's own
registers. The typical and fast figures let you check the balance at those
corners. If you place the partition yourself, balance its clock pin against
the same figures.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Timing view
     - Mean register latency
   * - SS
     - ``wau_partition_slow.lib``
     - 345.6 ps
   * - TT
     - ``wau_partition_typical.lib``
     - 257.3 ps
   * - FF
     - ``wau_partition_fast.lib``
     - 207.6 ps


Measurements
------------

Each figure below names the run that made it, and a later run replaces its
row. Cycles are converted to time at the 943 ps clock. The power figures are
for the standard cells at the typical corner and leave out the memories,
whose power comes only from abstract models.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Measurement
     - Figure
     - Run
   * - bank read latency, near bank
     - 6 cycles (5.66 ns)
     - ``scripts/measure_latency.py`` at commit 61689bc
   * - bank read latency, far bank
     - 6 cycles (5.66 ns)
     - ``scripts/measure_latency.py`` at commit 61689bc
   * - isolated query latency, one-key window, from the ``clk`` edge that
       takes the query to the first edge at which ``result_valid`` is 1
     - 49 cycles (46.2 ns)
     - bench ``+test=idle`` in the sign-off of partition run 42
   * - isolated query latency, 64-key window
     - 109 cycles (102.8 ns)
     - bench ``+test=gate_rates`` at commit 6b2fe30
   * - a tile of 1,024 tokens offered every cycle, any order
     - 1,024 cycles from the first transfer to the last
     - bench ``+test=gate_rates`` at commit 6b2fe30
   * - sustained rate on the workload (40% occupancy, mixed dilation)
     - 3.124 keys per cycle, 78.1% of the peak of 4
     - bench ``+test=workload`` in the sign-off of partition run 42
   * - standard-cell power at full load
     - 110.425 mW
     - ``scripts/idle_power.py`` on the final netlists of runs 42 and 45
   * - standard-cell power when idle, clocks running
     - 8.917 mW
     - ``scripts/idle_power.py`` on the final netlists of runs 42 and 45
   * - idle share of full load
     - 8.1%
     - ``scripts/idle_power.py`` on the final netlists of runs 42 and 45

The read latency is the RTL's fixed pipeline, the same for every bank, and
the RTL's assertions on it held in all 12,719 cycles of the workload run
(``scripts/measure_latency.py`` at commit a4e6b1b). The RTL last changed at
commit 6b2fe30, with the reset entry and clock gate repairs. The isolated query
latency is the same for a window in any bank. The figures in time hold only as
far as both levels close timing at 943 ps, where every path through a memory
is an estimate, because the memories have only a typical timing view. Timing, slew and drop figures with their runs are in the
README's targets table.
