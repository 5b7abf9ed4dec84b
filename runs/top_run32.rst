Top run 32
==========

Run 32 is the top placed and routed from the floorplan on partition run 31's views, on 10 threads
(``make NUM_CORES=10 wau_top-gds``). Its flow is run 30's, with two changes:

* the partition's views are finished by ``scripts/finish_views.py`` (Implementation, section Partition
  views): the fast view's clock-to-output arcs are lowered to the shortest paths, 7 to 12 ps below the longest
  that OpenSTA's model carries, and every input but the clock has the kit's 320 ps slew limit. Run 30's layout,
  read with those limits, had 268 nets whose partition pin saw more than 320 ps at SS (up to 810 ps at
  ``u_partition_nw/scan_en``), which no check had seen, since the model gave the pins no limit;
* the timing ECO's buffer phase is on (``ECO_BUFFERS = 1``), with its new cells found by a placement snapshot, so
  that their padding holds, clock buffers half way to far registers and slew buffers.

Stages
------

=================  ===============================================================================
Stage              Result (flow's own figures, slow corner for setup)
=================  ===============================================================================
detail_place       +2.8 ps setup
cts                25 delay buffers for ``cfg_clk``, 14 gates delayed with 18 buffers, entry lockups
                   clocked from the partition pins; 547 hold buffers (run 30: 5,488); +6.0 ps
                   setup, +8.0 ps hold
global_route       no overflow; 26 slew violations mended with 54 buffers, 192 more hold buffers;
                   -9.7 ps setup, +5.1 ps hold
detail_route       0 markers after 1 h 10 min on 10 threads; -38.8 ps setup, +1.9 ps hold on the
                   extracted layout
eco                98 threshold-voltage swaps (setup +2.22 ps, hold +6.01 ps, 3 clock pins over 59.5
                   ps at typical), then 2 clock buffers and 3 slew buffers; the 406 nets on or beside
                   them routed again to 0 markers in 54 minutes on 10 threads, with no pin left
                   without an access point; +0.9 ps setup, +5.0 ps hold
=================  ===============================================================================

The read address of the bitmap memory, run 30's one hold miss (-19.3 ps at FF), reads +6 ps or more after the
swaps on this layout, since its paths came out differently from the tree on. One slew buffer drives the 58 loads of
``net10721`` from half way along the net.

Sign-off
--------

``signoff run signoff/wau_top.toml --record`` (whole, both modes, all corners, ``-j 12``, excerpt in
``runs/signoff_wau_top_run32.txt``, run 30's in ``runs/signoff_wau_top_run30.txt``) says SIGNOFF PASS with 29 checks
passed. A first whole run on the same layout passed every item of every check it finished and failed slack,
electrical and clocks only on run 30's pending rows, under which nothing failed any more. It was stopped before
its drc step, the rows were removed, and the run above is the one that counts.

* Setup: 0.0 ps at SS and TT, at the entry lockup latches, which open ahead of the data and borrow. The flow's
  extraction, which leaves their inputs out, reads +0.9 ps elsewhere. FF +91.1 ps, shift +4.36 ns.
* Hold: +17.0 ps at SS, +8.3 ps at TT, +3.2 ps at FF (an estimate where a path meets a memory, whose view is
  typical-only), the same in shift mode.
* Clock slew 56.5 ps at typical, port skew 45.0 ps at SS against 47.15 ps, IR drop 1.96% (an estimate), power
  142.4 mW with the four partitions (an estimate), 38,735 cells, 0 router and 0 DRC violations.

Own checks
----------

* ``scripts/flat_timing.sh`` on runs 31 and 32 (``runs/flat_timing_run32.txt``, read from the first sign-off
  run's netlist and parasitics of the same layout) passes at both corners: SS setup 0.0 ps at the borrowing
  lockups and hold +17.0 ps, FF setup +91.1 ps and hold +5.0 ps, with +5.7 ps on the paths that cross the
  partition boundary (run 30: -0.4 ps).
* ``scripts/scan_shift.sh wau_top`` passes on all 8 chains of the final databases (253 s).
* ``scripts/slvt_share.py``: 0.82% SLVT at the top (316 of 38,735 cells), 0.57% in the partition.
* ``scripts/idle_power.py`` on runs 31 and 32 (run after the sign-off's outputs were copied under
  ``build/signoff``): 8.2%, 9.027 mW idle against 110.346 mW busy, typical corner, 100% of pins annotated.

Stage table (``scripts/stage_table.py wau_top``):

==================  ========  ========  =============  ========  =================  ===============
Stage               WNS (ps)  TNS (ps)  Hold WNS (ps)  Overflow  Router violations  Cell area (um2)
==================  ========  ========  =============  ========  =================  ===============
global placement    -41.3     -41.3     -59.4          \-        \-                 93314 (77%)
detailed placement  2.8       0.0       -59.5          \-        \-                 93314 (77%)
clock tree          6.0       0.0       8.0            \-        \-                 94046 (78%)
global route        -9.7      -18.8     5.1            0         \-                 94079 (78%)
detailed route      -38.8     -650.6    1.9            \-        0                  94079 (78%)
timing ECO          0.9       0.0       5.0            \-        \-                 94079 (78%)
==================  ========  ========  =============  ========  =================  ===============

Sign-off with the bench of commit 061536b
-----------------------------------------

After the bench gained its clamped-score windows and the queue run (run record "Mutants of the top-level
bench"), ``signoff run signoff/wau_top.toml -j 10`` ran whole again on the same layout (excerpt in ``runs/signoff_wau_top.txt``) and says
SIGNOFF PASS with 30 checks passed, ``record`` among them (24 figures compared with ``runs/signoff.csv``, which the
partition's run of the same bench had just rewritten). Timing, slew, drop and power are those above. Mutants are
86.7% and 95%, with 100% of lines and branches.
