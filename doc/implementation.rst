Implementation
==============

Both levels are built by the project's own stage scripts under ``flow/scripts``, run through the flow's
Makefile with one configuration for each level (``flow/wau_partition/config.mk`` and
``flow/wau_top/config.mk``). The partition is built first. Its routed database gives the layout abstract and
one timing view for each corner, which the top reads as a hard macro.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - What it does
   * - synthesis
     - Yosys with slang, LVT and RVT cells, clock gates inferred on register enables
       (``ICGx1_ASAP7_75t_R``), the partition kept as a black box at the top
   * - floorplan
     - die and core from the cell and macro area, every ``DFFHQNx`` swapped for its scan twin
   * - macro placement
     - memory columns with their pin channels in the partition; partitions around the spine and the
       bitmap memory in the spine at the top
   * - power grid
     - M1 and M2 rails, M5 and M6 straps; at the top also M7, M8 and M9, and over the bitmap memory M5 straps
       at 2.16 um in place of the core's 5.4 um and M7 straps at 2.7 um in place of 10.8 um
   * - pin placement
     - ports in groups along the spine edge of the partition and the north and south edges of the spine
   * - global placement
     - timing and routability driven, then scan stitching and the scan enable tree
   * - detailed placement
     - legalization and setup repair
   * - clock tree
     - the tree, memories and partition clock pins hung on it through buffers of their own, the configuration
       clock and the early clock gates balanced; at the top each partition pin delayed until its registers'
       mean latency (written beside the partition's views) meets the top's, the entry lockups clocked from
       their partition's pin, and leaf nets split where a register lies over 30 um from its buffer; setup and
       hold repair, the latter with 30 ps more asked on the top's link inputs
   * - global route
     - routing guides and repair with global-route parasitics, slew to 30% under the limit at the top
       because the extracted layout shows more slew than the estimate
   * - detailed route
     - routing, filler cells
   * - timing ECO
     - threshold-voltage swaps planned with extracted parasitics and applied to the routed database; clock and
       hold buffers with incremental routing only with ``ECO_BUFFERS=1``, which both levels set (partition
       run 31: 8 buffers; top run 32: 5 buffers, each routed again to 0 markers)
   * - late ECO
     - at the top only: port registers clocked over 45 ps from the mean moved up their own clock subtree, and
       input paths given the setup that the flat view's later reference takes
   * - finish
     - final database, DEF and netlist; the GDS is streamed with the kit's cell layouts

Extraction gives each cut layer the via resistance of the platform's RC script, since the technology LEF
gives the cuts none, and reads the parasitics for each corner of the session. On the routed partition of run 18
the flow then read the same worst setup (-0.52 ps), hold (-4.06 ps) and clock slew (60.20 ps) as the sign-off
run of that layout; with ideal vias it had read +68.5 ps of setup.

The timing ECO (``flow/scripts/eco_plan.tcl`` and ``eco_apply.tcl``) mends the last misses without moving a cell
or a wire: the kit's L, R and SL flavours of a cell share their footprint and pins. A faster flavour goes to the
slowest cell of each path under 3 ps of setup and to the driver of any register clock pin over 59.5 ps at the
typical corner; slower flavours go to the cells of each path under 6 ps of hold, the margin that flat timing
across both levels takes from a block's internal hold. A swap that would break the other check is undone. The
plan is written to ``build/LEVEL/eco_changes.tcl`` by a session that has extracted the layout, and applied by a
second session to the routed database, because extraction drops the router's patches. That session then reads
the planning session's parasitics (reading a SPEF changes nothing in the database) and buffers what the swaps
left: for each clock net still over the slew limit, its far registers in groups within 15 um of each group's first
register, and for each group a buffer of the net's driver's kind beside it, or half way to it where it lies over
40 um from the driver (the root buffer for a partition's clock pin); a
``BUFx4`` of the R flavour half way along each net with a pin over 288 ps of slew at the slow corner, 10% under the
kit's 320 ps since the new wires are only extracted afterwards; and ``BUFx2`` delay buffers of the R flavour ahead
of each endpoint under the hold margin whose setup has 30 ps to give, or else ahead of the nearest pin on its hold
path whose setup has, one a round for up to 20 rounds. A register behind a new clock buffer is held to 10 ps more
hold, because that buffer's net is timed without wires until the layout is extracted again. Output ports are
left to their budgets. With every old cell
locked, the new ones are legalized two sites clear of their neighbours, the wires of each net on a new or moved
cell or on a cell within 2 um of a new one are removed, and global routing runs incrementally. The database is
then saved unrouted with its list of nets (``5_3_eco_unrouted.odb``), and ``flow/scripts/eco_route.tcl`` routes
them in a session of its own. Where the router finds a pin without an access point (DRT-1231), that pin's net
and the nets of every cell of the same master in the same column join the list, every listed net loses its
wires again, and a new session routes them, up to nine sessions. A
route that ends with any marker stops the stage. Where nothing is left after the swaps, the swapped database is
saved as it is.

A route restarted in the same session once kept stale markers. In the clean run's partition the first route
stopped on DRT-1231 in its third iteration, and the second, in the same session, ended at 154 markers that 60
iterations never touched. ``check_drc`` in a new session found none of them in the saved database, whose
markers of that check matched the routed database's before the ECO within 3 of about 400, all of them rules that
the router itself passes. In a session of its own the same round routed to 0 markers. The buffer phase runs only with
``ECO_BUFFERS=1`` in the environment, which both levels' configurations now set. In runs 25 and 30 the top's
buffer phase stopped on DRT-1231 at pins beside its new buffers (``runs/top_first_signoff.rst``, ``runs/top_run30.rst``):
``insert_buffer`` appends a number to the name that it is given, so the padding that was meant to keep each new
buffer two sites clear was set on no cell. The new cells are now found by comparing the placement with a snapshot
taken before the phase; with that, partition run 31 (8 buffers, 766 nets routed again in about 20 minutes on 8
threads) and top run 32 (5 buffers, 406 nets in 54 minutes on 10 threads) routed to 0 markers with no pin left
without an access point. What neither step mends stays in the stage's report.

The late ECO (``flow/scripts/late_eco.tcl`` and ``late_eco_route.tcl``) runs at the top after the timing ECO,
for two checks that the timing ECO does not read. Port skew counts the scan chains' ends as port registers, while
the tree's late-gate step finds port registers by the flow's functional paths, and the kit's flow libraries time
no scan input. The late ECO finds them by tracing each port through buffers as well. A port register more than
45 ps from the mean clock arrival at any corner (the specification allows 47.15 ps) has its clock pin moved to
the net above its leaf buffer, one level at a time up to its clock gate's output, until it lies within 35 ps.
It stays behind the same gate. The move is kept only if the register's setup in and hold out keep 3 ps and
16 ps, except that a scan input short of hold gets ``BUFx2`` delay buffers, counted at 10 ps each at the fast
corner, since shift runs at 10 ns. The second check is the flat view's port reference. The top's constraints
count port budgets from the mean clock arrival of the top's registers, and the flat view across both levels also
counts the partitions' registers, whose clock arrives later. The late ECO estimates that offset from the
partition's clock view (14.9 ps at SS in run 45) and swaps the cells of each input path with less setup than the
offset plus 3 ps to a faster flavour, the clock gate at the path's end first. It reads the constraints after the
extracted parasitics, because the port budgets take their reference register when the constraints are read. The
timing ECO reads them before, so its reference register is chosen with estimated wires and its input and output
slacks can differ from sign-off's by some tens of ps. The moved clock pins and the new buffers are routed as in
the timing ECO.

``make LEVEL-STAGE`` runs a level up to a stage, and each stage starts from the saved database of the one
before. A stage runs again only when the content of its inputs changes. ``make`` builds both levels to GDS, and
``make signoff`` runs the sign-off command on the partition and then on the top (``SIGNOFF_CORES`` threads, 12
unless set), with ``--record`` so that their figures go to ``runs/signoff.csv``, and then the project's own
checks, four at a time (``OWN_JOBS``). The top's run reads the partition's finished run for its ``levels``
check and the partitions' power, so the two must not overlap. Its last lines sum up every step, and it fails if any step fails.

Repair aims
-----------

Every repair aims a few ps above zero, so that closure does not rest on how one detailed routing of a
placement happens to fall.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Step
     - Setup aim
     - Hold aim
     - Reason
   * - after the tree
     - 10 ps
     - 10 ps
     - routing costs setup, and a hold margin of 25 ps at the top (run 27) gave 10,880 endpoints to repair
   * - global route, twice
     - 10 ps
     - 10 ps, 30 ps on the top's input ports
     - the second pass repairs what the hold buffers, legalization and rerouting of the first took back
   * - timing ECO
     - 3 ps
     - 6 ps
     - setup against the few ps between one detailed routing and another, hold against flat timing, which reads a
       block's internal hold 4 to 6 ps worse than the block alone

The ECO's clock slew aim is 59.5 ps at the typical corner, 0.5 ps under the specification's limit. The ECO reads
the same extraction as sign-off, so its aims are the margins that sign-off sees.

In top run 32 the first repair at global route reached +10.5 ps of setup, and the hold buffers, legalization
and incremental routing that followed left -9.7 ps. The global route stage therefore estimates the parasitics
again after its first repair, writes that report (``5_1_grt_first_repair``) and repairs once more.

Global-route correlation
~~~~~~~~~~~~~~~~~~~~~~~~

Setup at the top fell 29 ps between global route (-9.7 ps) and the extracted detailed route (-38.8 ps) in run
32. Its worst path, from ``queue_read[1]`` of an issuer to the clock gates' enables, ends on a net of 81 loads
(``BUFx10``) whose far pin saw 60.6 ps of wire delay at global route and 76.1 ps extracted, with slew of 193 and
234 ps. ``scripts/fit_layer_rc.py`` compares each routed net's capacitance in the extracted SPEF with its wire
length on each layer in the DEF and fits one capacitance per routing layer by least squares. On run 32's final
layout (17,299 nets) the extracted capacitance was 9% above the platform's estimate:

=====  ==================  ==================
Layer  Fitted (fF/um)      Platform (fF/um)
=====  ==================  ==================
M2     0.2143              0.1845
M3     0.1614              0.1540
M4     0.1895              0.1894
M5     0.1932              0.1716
M6     0.1850              0.1761
M7     0.2026              0.1470
=====  ==================  ==================

Resistance and via resistance agreed with the platform on the upper layers, so only capacitance is fitted. The
top reads the fit (``flow/wau_top/layer_rc.tcl``, written by the script) after the platform's values, for
every estimate from placement on. The same fit on partition run 31 gave 0.961 of the platform's capacitance,
so the partition keeps the platform's values, which are the safe side there. The total capacitance and
resistance of the worst net agreed within a few percent between global route and extraction, so part of the
29 ps comes from the routed topology of that net, which no layer value corrects.

Partition views
---------------

``flow/scripts/abstract.tcl`` writes the partition's layout abstract and one timing view for each corner from its
final database, each corner in a session of its own, because with several corners loaded the fast view would get
the slow corner's clock-to-output delays. The constraints are read without their driving cells, which the model
would otherwise count into every arc from an input. Beside each view it writes the registers' mean clock latency,
which the top's tree balances against.

OpenSTA's timing model gives each output one clock-to-output arc and fills it with the longest path at every
corner (``write_timing_model``; its source says so for the hold margins of the inputs as well, which are the
safe side there). A top that times hold with that arc starts the partition's outputs from their slowest
register. Run 30 showed it: the top's own sign-off read +15.8 ps of hold at FF from ``result_data[97]`` into the
drain, and flat timing across both levels read -0.4 ps. The abstract session therefore also writes, for every
output, the shortest minus the longest clock-to-output arrival, without the constraints' derates as the model
is written (``build/wau_partition/wau_partition_CORNER.min_shift.tsv``: 7 to 12 ps at FF on the routed
partition of run 29), and ``scripts/finish_views.py`` lowers the fast view's arcs by it. The fast corner is
where hold binds; the slow and typical views keep the longest paths, which setup needs, so hold at SS and TT
from a partition output is still read from the longest path there, and flat timing is what times it exactly.

Scan
----

The scan flops replace the plain flops at the floorplan stage, so that placement sees their size. They are
stitched after global placement, in the order described in :doc:`spec` under Scan, and each chain is written to
``build/LEVEL/scan_chains.json`` for the shift simulation. ASAP7 has no working scan replacement in the
flow, so ``flow/scripts/scan.tcl`` edits the database directly and keeps every register's instance name.
Each lockup latch is placed at the pin that it drives (a partition's scan input or the first register behind
it), because that pin gets only half a period in ``func`` mode.

Placement would buffer the scan enable, which has over 4,000 loads in a partition and about 7,000 at the top,
as one chain more than 1 ns deep. The scan nets are therefore kept out of placement's timing and buffering,
and the enable gets its own tree of clustered buffers once the flops are placed (``runs/scan_enable_tree.rst``).

The functional constraints hold ``scan_en`` at 0. The flow reads them with ``scan_en`` free and the setup of
the scan inputs left out, so that the shift paths get hold repair at the functional clock, while their setup
is judged in ``shift`` mode at 10 ns.

Clock trees
-----------

The trees are built from this plan rather than the tool's defaults.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Setting
   * - buffers
     - ``BUFx12f_ASAP7_75t_L`` at the root, ``BUFx4``, ``BUFx8`` and ``BUFx12f`` (LVT) below it
   * - leaf clusters
     - 12 sinks within 30 um in the partition, 20 within 40 um at the top
   * - layers
     - M4 and above, wires estimated with the M5 resistance and capacitance
   * - memories
     - taken off the clock before the tree is built, then clocked through a buffer of their own from the net
       above their nearest leaf
   * - configuration clock
     - a chain of root buffers brings its registers to the core clock's mean latency
   * - partition clock pins
     - a ``BUFx12f`` at each pin, driven from the leaf net that the tree gave the pin
   * - clock gates
     - at the top, a gate whose registers are more than 20 ps after the mean register latency has its clock
       pin moved to the net above its leaf buffer, up to four levels, while each move brings them earlier;
       then a gate whose registers are more than 20 ps ahead of the mean gets one root buffer at its clock
       input for each 18 ps

In the partition the tree starts at the clock pin near the middle of the spine edge and branches behind the
two root gates. The memories are taken off the clock first, because the tree builder would otherwise give
them a shallow tree of their own and clock them well ahead of the registers. At the top the partitions' clock
pins are sinks whose insertion delay the tree builder takes from the partition's timing view, so the spine's
registers are delayed to meet the registers inside the partitions. ``cfg_clk`` is then delayed to the same mean
latency, because CONTROL, SCALE and STATUS cross between the two clocks without synchronizers.

Two clock figures of the top stand close to or over their limits.

* Port skew (43.1 ps at SS against 47.15 ps in run 45) is set by ``u_crossbar.slice_key[245]``. Gated groups
  are delayed when they are more than ``GATE_BALANCE_MARGIN`` (20 ps) ahead of the mean, by one root buffer for
  each ``GATE_BALANCE_STEP`` (18 ps), and a gated group of port registers more than 20 ps after the mean has its
  gate moved up the tree. That step finds port registers by their timed paths, so it misses the scan chains'
  ends, which the kit's flow libraries leave untimed. In run 44 it left the head of scan chain 7 at 71.6 ps, and
  the late ECO moved that register alone to its gate's output in run 45. Moving every late group (77 of them, in
  run 43) put the gates' enables 562 ps short of setup before repair, because a gate's enable has less time the
  earlier the gate is clocked, and left hold at -50 ps on scan paths between groups.
* Clock slew (51.2 ps at typical against 60 ps in runs 44 and 45) is set at the top's leaf nets, whose clusters of 20
  sinks within 40 um drive longer wires than the partition's 12 within 30 um, which reads 39.4 ps. The ECO swaps
  each leaf driver over 59.5 ps to a faster flavour and gives the registers still over it a clock buffer for
  each group within 15 um (6 clock buffers for 7 registers in run 44). In run 41 one buffer served 11 registers
  spread over five arbiters and the drain, and its net read 80.0 ps.

``scripts/clock_report.sh`` reports the insertion delay and skew of each clock at each level and corner.

Power grid and bumps
--------------------

The partition has M1 and M2 rails, M5 straps and M6 straps, and carries its supply pins on M6. The top adds
M7 straps, which join the partitions' M6 pins through a macro grid, and a mesh of 1.6 um straps on M8 and M9
at a 20 um pitch. The via arrays between M6 and M7 and between M8 and M9 are spaced by ``-cut_pitch`` to keep
the kit's via spacing rules.

The straps over the top's bitmap memory follow the drop map of run 32's sign-off. Its worst drop, 13.75 mV
(1.96% of the specification's 2%), lay over the memory (``u_bitmap_ram``), against about 7 mV at the cells
beside it, 4 to 5 mV over most of the spine and 11.6 mV at the partitions' supply pins. The memory's current
reached the M8 mesh only through the two M7 straps of the core's 10.8 um pitch at its edges. OpenROAD's drop
analysis (``analyze_power_grid``) on run 32's placement, fed over the whole M9 mesh rather than at the bumps, read 20.5 mV at the memory with the
core's straps, 16.7 mV with M7 straps at 5.4 um over it and 14.8 mV at 2.7 um, and M5 straps at 1.08 um in
place of 2.16 um took nothing off. The top therefore has M7 straps at 2.7 um over its memories and nowhere
else; the rest of the spine stays on the core's pitch, which the map does not ask to change.

The top's drop analysis is fed at supply bumps, not over all straps. Each rail has bumps on a 40 um pitch, and
the two rails' bumps are offset by half a pitch in both directions. A bump is a 16 um pad over one M9 strap of
its rail, fed at five points along the strap. ``scripts/power_sources.tcl`` writes these points from the
top's grid into ``signoff/wau_top.power.toml``.

Sign-off
--------

The ``signoff`` command is the project's sign-off, and only its ``SIGNOFF PASS`` verdict signs a level off.
Run the partition first, then the top::

    signoff run signoff/wau_partition.toml
    signoff run signoff/wau_top.toml

Each run writes ``build/signoff/LEVEL/report.json`` and each tool's log. What is not met yet stands in
``signoff/pending``, one row each, with its figure. The project's own checks cover what the command does not
measure.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Script
     - Measures
   * - ``scripts/scan_shift.sh LEVEL``
     - shifts a pattern through every chain of a level's final netlist
   * - ``scripts/flat_timing.sh``
     - flat timing of both levels with each level's extracted parasitics, at SS and FF
   * - ``scripts/clock_report.sh``
     - insertion delay and skew of each clock
   * - ``scripts/measure_latency.py``
     - the bank read-latency bound and one-cycle arbitration, from the RTL assertions in the workload run
   * - ``scripts/idle_power.py``
     - idle standard-cell power against full load, from the workload run's activity
   * - ``scripts/slvt_share.py``
     - the SLVT share of the standard cells at a level
   * - ``scripts/measure_floorplan.sh``
     - partition utilization, channels, pins, layers and scan chains of a database
   * - ``scripts/xcheck.sh``
     - four-state simulation after reset, with no control output unknown

Each script but ``xcheck.sh`` has a ``--selftest`` mode that runs it on bad inputs kept in ``tests/cases`` and
passes only if they fail. ``xcheck.sh`` was seen to fail on a reset bug in the RTL (``runs/reset_xcheck.rst``).
