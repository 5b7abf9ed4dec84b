Reference model
===============

The reference model in ``model/wau_model.py`` has two parts. The function
part computes the result of every query bit-exactly, with the tiles, windows,
key order and arithmetic of :doc:`spec`. The issue part is a
cycle model of the spine from the query input station to the bank arbiters,
and it measures the sustained rate in occupied keys per cycle. The model needs
Python 3 and numpy, and you run it from the repository root.

.. list-table::
   :header-rows: 1

   * - Command
     - Purpose
     - Time
   * - ``python3 model/wau_model.py selftest``
     - checks of the arithmetic, the key order, the bank map and the issue order
     - under 1 s
   * - ``python3 model/wau_model.py rate [--seeds N] [--lanes 16|8] [--token-rate R]``
     - rate table for each candidate bank skew
     - about 12 s at 40 seeds
   * - ``python3 model/vectors.py``
     - writes the test cases in ``tests/cases/``
     - under 1 s

The self-test also reads ``rtl/wau_pkg.sv`` and fails when its exponent table
or its bank map differs from the model.

Test cases
----------

``model/vectors.py`` writes four small cases into ``tests/cases/``. Each file
is plain text, starts with ``#`` comment lines, and has one transfer or
expected result on each line. The testbenches generate their own traffic and
do not read these files. Keys, values, queries and results are 32 hexadecimal
digits in port order (channel 0 in the two rightmost digits), and the other
fields are decimal.

.. list-table::
   :header-rows: 1

   * - Line
     - Fields
   * - ``scale S``
     - write SCALE to S after every earlier query has been accepted and before the next one is offered
   * - ``token x y last present key value``
     - one transfer on the token port
   * - ``query x y dilation tag last present vector``
     - one transfer on the query port (dilation is the port code 0 to 3)
   * - ``result tag empty data``
     - the expected result of the query with that tag

Tokens and queries go to their own ports in file order, as independent
streams. Results are listed in query order, but they can leave the block in
any order across slices, so you match them by tag. Tags are unique within a
file.

.. list-table::
   :header-rows: 1

   * - Case
     - Contents
   * - ``basic``
     - a one-key window, an empty region, every dilation code, windows clipped at the tile edges, then an empty tile sent as a marker
   * - ``reuse``
     - a token overwritten at one position, an ignored transfer, a query marker that ends a tile, three tiles so that the first tile's storage is reused, and a SCALE change between tiles
   * - ``rounding``
     - a window whose result is 7 in key order and 8 in scan order, a result that reaches -129 before the clamp, and scores beyond both score clamps
   * - ``random``
     - 102 tokens in a 16 by 16 region and 48 queries with random codes and data

Issue model
-----------

The cycle model follows the data flow of the plan. A cycle is one ``clk``
cycle, and the model takes the following structure and values, which the RTL
must keep for the measured rate to hold.

.. list-table::
   :header-rows: 1

   * - Unit
     - Behaviour in the model
   * - token and query input stations
     - two entries each, one transfer a cycle, ready from registers
   * - dispatcher
     - one query a cycle, round robin over the slices with a free query slot (two a slice) and a free output buffer reservation
   * - window generator and mask unit
     - one bitmap word a cycle, shared, round robin over the slices with an unread word and room in their mask queue
   * - mask queue
     - four entries a slice, each holding the occupied positions of one word, readable by the issuer 2 cycles after the bitmap read
   * - issuer
     - one occupied position a cycle at 16 lanes, one every 2 cycles at 8 lanes, in key order, retried in the next cycle when not granted
   * - end of window
     - the last key of a mask entry is issued only when the next entry is present or the entry is the window's last, because the last marker travels with the last key
   * - normalizer interval
     - a slice's window starts (first request or empty-window marker) at least 16 cycles after its previous one
   * - query slot
     - freed 16 cycles after the window's last marker is issued
   * - bank arbiter
     - one a bank, round robin over the four slices and the scatter writer, grant in the request cycle
   * - scatter writer
     - one bank write a cycle for the next tile, retried when not granted
   * - tile swap
     - as :doc:`spec` states it under Tiles, including the 16-cycle clear of the reused tile

The RTL has since moved from the plan in two ways that the model does not
follow. It frees a query slot 8 cycles after the last marker instead of 16
(:doc:`spec`, Slices), which raised the bench's workload rate from 2.995 to
3.115 keys per cycle (run record "Sustained rate and the query slot hold").
It also holds a slice's last markers 16 cycles apart (:doc:`design_review`,
row C5).

Words without an occupied window position are read but not queued, except
the last word of a window, which carries the end of the window. The model
leaves out the clock-gate wake-up at the start of traffic, the read return
path (a fixed delay that does not change the issue rate) and the result drain,
which is always ready in the workload.

The workload has 40% occupancy at random positions, 410 tokens a tile in
random order, and as many queries a tile at positions uniform over the tile,
with dilation 1, 2 and 4 in equal shares. Tokens of the next tile are offered
while the current tile is queried, at one token per cycle unless
``--token-rate`` sets a lower offer rate. Each seed runs four tiles. The rate
is the number of keys granted from the first swap to the last grant of the
fourth tile, divided by the cycles in between, so tile boundaries and the
next tile's token traffic are included.

Measured rates
--------------

These are model figures. They come from
``python3 model/wau_model.py rate --seeds 40`` and the variants shown, on
seeds 1 to 40, with the chosen bank map.

.. list-table::
   :header-rows: 1

   * - Run
     - Mean
     - Range over seeds
     - Fraction of peak
   * - LANES 16, tokens offered every cycle (``rate --seeds 40``)
     - 3.092
     - 3.073 to 3.119
     - 77.3%
   * - LANES 16, tokens offered at 0.2 a cycle (``rate --seeds 40 --token-rate 0.2``)
     - 3.089
     - 3.064 to 3.110
     - 77.2%
   * - LANES 8 (``rate --seeds 40 --lanes 8``)
     - 1.894
     - 1.888 to 1.899
     - 94.7%

The specification asks for at least 3.0 keys per cycle at 16 lanes. At 16
lanes the issuers spend 77% of their cycles granted and 16% lost to bank
conflicts. The rest are waits for the mask queue (2.8%), for a query slot
(2.1%), at tile boundaries (1.3%) and for the normalizer interval (0.4%).

Bank map
--------

Bank ``{x[2], x[1]^x[4], x[0]^x[3]}`` is used with no y skew, and the index
is ``{tile, y[4:0], x[4:3]}``. Four y skews were compared with the plain map
on the same seeds, at 16 lanes with tokens every cycle.

.. list-table::
   :header-rows: 1

   * - Skew of the bank
     - Mean
     - Range over seeds
     - Paired difference to the plain map
   * - none (chosen)
     - 3.092
     - 3.073 to 3.119
     - 0
   * - ``{y[1], y[0], y[2]}``
     - 3.088
     - 3.060 to 3.111
     - -0.004 (sd 0.008)
   * - ``{y[2], y[1], y[0]}``
     - 3.087
     - 3.058 to 3.119
     - -0.005 (sd 0.011)
   * - ``{y[2], y[1]^y[4], y[0]^y[3]}``
     - 3.085
     - 3.065 to 3.113
     - -0.007 (sd 0.009)
   * - ``{y[1]^y[4], y[0]^y[3], y[2]}``
     - 3.084
     - 3.061 to 3.115
     - -0.008 (sd 0.009)

The five maps lie within 0.01 keys per cycle of each other, and the plain map
has the highest mean in every run above, also at 8 lanes and with paced
tokens. Windows of different slices lie at independent positions, so a skew
does not separate them. The skews slightly raise the share of consecutive keys
of one window that fall in one bank, mostly where a window moves to its next
row, and a slice that has just won a conflict then meets the loser again in
the next cycle. The plain map is also the cheapest, because the issuer needs
no y bits to select the bank.
