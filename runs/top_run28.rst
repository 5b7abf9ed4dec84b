Top run 28
==========

Run 28 is the top placed and routed on run 23's partition views (``flow`` at commit 610e96e, with the
configuration comment of the commit after it). Against run 24 it places each lockup latch at the pin that it
drives, gives each partition's clock pin a ``BUFx12f`` of its own, delays the clock gates whose registers run
more than 20 ps ahead of the mean register latency, and repairs slew to 30% under the limit after global
routing. Run 27, which also tried smaller leaf clusters and a 25 ps hold margin, is described in the
run record "Clock trees".

Stages
------

=================  ===============================================================================
Stage              Result (flow's own figures, slow corner for setup)
=================  ===============================================================================
detail_place       +0.3 ps setup (run 27's database)
cts                28 delay buffers for ``cfg_clk``, 15 gates delayed with 19 buffers, 1,988 hold
                   buffers; +2.3 ps setup, +8.3 ps hold
global_route       no overflow; 465 slew violations mended with 71 buffers and 306 resized cells,
                   480 hold buffers; +3.0 ps setup, -8.3 ps hold
detail_route       0 markers after 2 h 12 min on 8 threads, 0 antenna violations; -4.0 ps setup,
                   -30.5 ps hold on the extracted layout
eco                144 threshold-voltage swaps; +2.55 ps setup, -20.8 ps hold, 44 clock pins over
                   59.5 ps at typical
=================  ===============================================================================

Sign-off
--------

``signoff run signoff/wau_top.toml --record`` (whole, both modes, all corners, excerpt in
``runs/signoff_wau_top_run28.txt``) passed 24 checks, among them lock, design, bench, coverage, mutants, gatesim,
equiv, rtl, structure, crossings, placement, grid, routing, lvs, drc, corners, parasitics, power (142.1 mW with
the four partitions, an estimate), constrained, exceptions and sdc. Setup closes at every corner (+2.55 ps at
SS). The run ended in SIGNOFF FAIL because the pending list still held run 24's rows: two setup rows and the
partition LEF row had nothing left to cover, and the signal slew at TT and FF had no row. With the rows
rewritten, ``signoff run --only macros,slack,electrical`` gave PASS for macros and OPEN for the other two.

What stays open, each with its row in ``signoff/pending``:

* hold on input-port paths into the token and query stations: -14.1 ps at FF (17 endpoints), -11.7 ps at SS
  (36), -6.4 ps at TT (6), the same in shift mode;
* signal slew over 320 ps: 56 pins at SS (worst 408 ps, against 334 pins and 499 ps in run 24), 38 at TT and
  88 at FF (worst 357 ps at ``_42496_/A``);
* clock slew at TT: 169.1 ps on 42 of 6,980 clock pins;
* port skew: 92.2 ps at SS on 2 of 1,034 port registers (run 24: 75.8 ps on 152);
* IR drop: 2.12% on VDD and 2.01% on VSS at the bitmap memory, an estimate.

Own checks on run 28: ``scripts/scan_shift.sh`` passes on all 8 top chains of the final database,
``scripts/slvt_share.py`` gives 0.84% SLVT at the top, and ``scripts/flat_timing.sh`` fails at both corners
(``runs/flat_timing_run28.txt``): SS setup -76.3 ps on the scan paths from the entry lockups into the
partitions (run 24: -244.5 ps), SS hold -56.0 ps and FF hold -41.1 ps on the station input paths, whose
budgets count from a partition register when the two levels are read flat. The idle power figure (7.5%) was
measured on run 24 and was not repeated on run 28.
