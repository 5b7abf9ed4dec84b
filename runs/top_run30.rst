Top run 30
==========

Run 30 is the top placed and routed from the floorplan on partition run 29's views, on 10 threads
(``make NUM_CORES=10``, commits 007e3f6 to d464486). Against run 28 it adds:

* the partitions' clock pins balanced on their registers' measured mean latency, which the partition now writes
  beside its views (``wau_partition_clock_CORNER.txt``): in the tree the partitions' registers came out 57 to 76
  ps ahead of the top's mean of 730.6 ps (SS, the tree's estimates), and each pin got 3 or 4 root buffers;
* the entry lockup latches clocked from their partition's pin through a buffer of their own, in place of the
  leaf cluster that left them about 50 ps behind the spine registers feeding them;
* leaf nets split where a register lies more than 30 um from its leaf buffer (35 leaves, 56 buffers);
* hold repair aimed 30 ps higher on the 421 token, query and result-ready input ports;
* four M5 straps of each supply over the bitmap memory in place of two.

Stages
------

=================  ===============================================================================
Stage              Result (flow's own figures, slow corner for setup)
=================  ===============================================================================
detail_place       +1.4 ps setup
cts                27 delay buffers for ``cfg_clk``, 9 gates delayed with 16 buffers, 15 partition
                   delay buffers, 4 lockup clock buffers, 56 leaf buffers; 5,488 hold buffers
                   (run 28: 1,988); +5.5 ps setup, -20.4 ps hold on a scan input
global_route       no overflow; 511 slew violations mended with 95 buffers and 324 resized cells,
                   258 more hold buffers; -0.1 ps setup, -34.9 ps hold at the bitmap memory's read
                   address
detail_route       0 markers and 0 antenna violations after 1 h 11 min on 10 threads; -4.2 ps
                   setup, -30.5 ps hold on the extracted layout
eco                40 threshold-voltage swaps; +2.4 ps setup, -19.3 ps hold (one endpoint,
                   ``u_bitmap_ram.u_macro/raddr_in[4]``), 6 register clock pins over 59.5 ps at
                   typical
=================  ===============================================================================

The ECO's buffer phase (1 clock buffer for each of 3 leaf nets, 30 hold buffers) stopped in its detailed route
on DRT-1231 at ``u_crossbar.slice_key[432]/SI``, a scan input whose net had kept its wires, also with two sites
of padding around the new cells. With that net's wires removed the route went past its first pass (5,593
markers, then 2,350), but it had not finished when the run needed a database for sign-off, so run 30's ECO is
the swaps alone (``ECO_BUFFERS = 0``). The trial went on: in its second optimization pass the router met two
more pins without an access point (``u_drain.g_queue[1].entry_data[2][72]/D`` and
``u_dispatcher.slice_query[79]/SI``), started again from its first pass (6,241 markers) and was stopped
unfinished, so the removal of one net's wires a time does not converge here.

The read address of the bitmap memory is the one hold miss left. Its paths have little setup room as well
(about 30 ps at ``raddr_in[4]``, placement estimates), so the repair after global routing, which buffers only at
the endpoint, could add nothing there. The buffer phase would put its buffer ahead of ``_37097_/C``, on the
short path alone.

Sign-off
--------

``signoff run signoff/wau_top.toml --record`` (whole, both modes, all corners, excerpt in
``runs/signoff_wau_top_run30.txt``, run 28's in ``runs/signoff_wau_top_run28.txt``) passed 25 checks, among them
lock, design, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement, grid, routing,
lvs, drc, corners, parasitics, power (142.4 mW with the four partitions, an estimate), macros, constrained,
exceptions and sdc. It read run 28's pending rows, so slack and ir failed on rows that nothing failed under
any more. Those rows are removed and the others rewritten with run 30's figures. With the rows rewritten,
``signoff run --only slack,clocks,electrical,ir`` gave OPEN for slack, clocks and electrical and PASS for ir.

* Setup: 0.0 ps at SS, at the entry lockup latches, which now open ahead of the data and borrow up to 104 ps
  of their 439 ps. The flow's extraction, which leaves the lockups' inputs out, reads +2.4 ps elsewhere. TT
  +44.5 ps, FF +127.6 ps, shift +4.42 ns.
* Hold: +10.0 ps at SS and +5.0 ps at TT. At FF one endpoint misses, the bitmap memory's read address
  ``raddr_in[4]`` at -19.3 ps (an estimate, the memory's view being typical-only). Run 28's station input
  misses (-14.1 ps on 17 endpoints) are gone.
* IR drop: 1.96% on VDD and 1.85% on VSS, at the bitmap memory, within the 2% limit (an estimate, against
  2.12% and 2.01% in run 28).
* Clock slew at TT: 99.2 ps on 6 of 6,980 pins (run 28: 169.1 ps on 42), the arbiters' ``chip_enable``
  registers, the core reset synchronizer and one crossbar register. After the leaf split the tree's placement
  estimates had put every clock pin under 57 ps.
* Port skew: 86.8 ps at SS on 2 of 1,034 port registers (``g_issuer[1].u_issuer.slot_column[1][39]``), 62.0
  ps at TT, 47.9 ps at FF, against 47.15 ps.
* Signal slew: 10 pins over 320 ps at SS (worst ``_34960_/Y``, 420 ps), and TT and FF pass (run 28: 56, 38
  and 88 pins).

Own checks
----------

``scripts/flat_timing.sh`` on runs 29 and 30 (``runs/flat_timing_run30.txt``) passes at SS (setup 0.0 ps at the
borrowing lockups, hold +10.0 ps, partition boundaries +58.3 ps setup and +25.8 ps hold) and fails at FF with hold
-19.3 ps on the same read-address path and -0.4 ps on ``u_partition_nw/result_data[97]`` into the drain. FF
setup is +127.6 ps. Run 28's flat misses (SS setup -76.3 ps on the entry lockups' scan paths, station hold -56.0 ps
and -41.1 ps) are gone. ``scripts/scan_shift.sh`` passes on all 8 top chains of the final database (186 s).
``scripts/slvt_share.py`` gives 0.93% SLVT at the top (356 of 38,354 cells).
``scripts/idle_power.py`` on runs 29 and 30 gives 8.3% (9.124 mW idle against 110.291 mW busy of standard-cell
power, typical corner, 100% of pins annotated, against 7.5% in run 24).
