First top sign-off (run 24) and the buffer ECO (run 25)
=======================================================

Run 24
------

Run 22's global route was routed in detail again, from its saved database, on 8 threads: 23,426 markers after
the first iteration, 0 after 1 h 36 min. The timing ECO (run record "Timing ECO on the routed partition") then
read the top with the platform's via resistance at -26.2 ps setup, -48.4 ps hold, and 66 register clock pins over
59.5 ps at typical. Its 243 swaps brought setup to +3.3 ps and hold to -39.2 ps, and 52 clock pins stayed over.
The top was placed and routed on run 18's partition abstract, and its sign-off read run 23's partition views.

``signoff run signoff/wau_top.toml --record`` (whole, both modes, all corners, excerpt in
``runs/signoff_wau_top_run24.txt``):

* Every item passes in lock, size, design, bench, coverage, mutants, goals, placement, parasitics, corners, grid,
  gatesim, power (141.4 mW with the four partitions, an estimate), exceptions, constrained, sdc, routing, lvs,
  drc, levels and record. Most of these failed only because their pending rows, written before the top had a
  layout, were stale, and the rows are gone.
* structure and crossings failed on entries that the configuration lacked: 26 constant AXI outputs and 31 unread
  AXI inputs (the registers are 8 bits wide and word-addressed) and the two reset inputs' synchronizers. The
  entries were added, and ``signoff run --only structure,crossings`` then failed only on the stale rows.
* Open, each with its figure and cause in ``signoff/pending``: setup at SS (-165.8 ps) on scan paths in func
  mode from the config lockup latches; hold (-21.5 ps at FF, 57 endpoints) on the stations' input-port paths;
  signal slew at SS (334 pins over 320 ps); port skew (75.8 ps at SS) and clock slew (132.2 ps at TT, 45 pins);
  IR drop (2.13%, estimate); the partition LEF's implant obstructions (the top predates the partition ECO); two
  registers that synthesis re-encoded; and the eight partition scan inputs that the sign-off configuration cannot
  declare as inserted.

Flat timing
-----------

``scripts/flat_timing.sh`` on run 23 and run 24, each level with its sign-off netlist and parasitics
(``runs/flat_timing_run24.txt``): SS setup -244.5 ps, SS hold -28.4 ps, FF hold -26.0 ps, FF setup +23.3 ps. The
setup misses are scan paths in func mode from the entry lockup latches into the partitions' first scan flops,
which neither level's own sign-off sees. The hold misses are the top's station input paths. The partitions'
boundaries close for hold at both corners (54.1 ps at SS, 29.4 ps at FF), and their inputs' worst setup figures
are these scan paths.

Run 25 (buffer ECO)
-------------------

The ECO's second session gained a buffer phase for what swaps cannot mend: a buffer beside the far registers of
each clock net over the slew limit (BUFx12f for a partition's clock pin), and delay buffers (BUFx2, R flavour)
ahead of each endpoint under 6 ps of hold whose setup has 30 ps to give, with the old cells locked while the new
ones are legalized, then incremental global and detailed routing of the nets they touch. On run 24's routed
database it added 1,789 buffers, 13 beside far clock registers and 1,776 for hold over six rounds (792
endpoints in the first), and began routing 2,291 nets again: 4,671 markers after the first iteration and 910 after the second. Two minutes into the
third, detailed routing stopped with DRT-1231: the scan input ``u_query_station.entry_data[1][64]$_DFFE_PP_/SI``
had no access point. Its net had kept its old wires, while a hold buffer legalized beside its register took the
place that they reached the pin from. Run 25 therefore has no final database and no sign-off figure, and run 24
stands.

The buffer phase now also routes again the nets of every cell within 2 um of a new one, and runs only with
``ECO_BUFFERS=1`` in the environment, so that ``make`` builds what run 24 signed off. Run 26, the same ECO with that
change, was started in a scratch folder and stopped unfinished in detailed routing, so it has no result.

rtl and equiv on run 24
-----------------------

The configuration's ``[[inserted]]`` entry now holds the partitions' scan inputs (``u_partition_*/scan_in*``)
at 0 besides ``scan_en``. The RTL ties these pins low and the layout drives them from the entry lockup latches.
Inside a partition they reach only SI pins, which scan_en at 0 deselects. ``signoff run signoff/wau_top.toml
--only rtl,equiv`` on run 24 then passed every item of equiv (6 of 6) and every item of rtl (7 of 7, the
re-encoded ``u_mask_unit.word_slice`` included), and rtl failed only on its stale pending rows, which are gone.
