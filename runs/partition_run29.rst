Partition run 29
================

Run 29 is the partition rebuilt from the committed flow (``make NUM_CORES=8 wau_partition-gds
wau_partition-abstract``) after the build folder of runs 18 and 23 was lost. Synthesis (35,094 cells), placement
and the clock tree came out equal to run 18's in every figure of the stage table. Global routing differed by
0.1 ps and 1 um2, and detailed routing, from there on, is a new layout (0 markers after 25 minutes on 8
threads).

Timing ECO
----------

The routed database read -2.10 ps of setup, -4.20 ps of hold and, at the typical corner, 8 register clock pins
of the normalizer over 59.5 ps, the same leaf buffer as in run 18 (``clkbuf_2_2_0_u_slice/u_normalizer/_2596_``,
about 65 um from its registers), now at 67.1 ps. The threshold-voltage swaps (49, ``eco_plan.tcl``) closed setup
and hold but left the 8 clock pins at 64.1 to 67.1 ps, since a faster flavour of the leaf buffer was not enough
on this routing. A whole sign-off run on that state said SIGNOFF FAIL on clocks alone (67.13 ps at typical on
8 of 4,048 pins), with setup +3.11 ps and hold +4.11 ps.

The partition's configuration now turns on the ECO's buffer phase (``ECO_BUFFERS = 1``): one ``BUFx12f`` beside
the 8 registers, driven from the leaf net, and 5 hold buffers for the two endpoints that the swaps left under the
6 ps margin. The 547 nets on or beside the new cells were routed again: 1,041 markers after the first pass, 0
after the fifth, in about 20 minutes on 8 threads. The flow then read +2.5 ps of setup and +1.5 ps of hold.

Sign-off
--------

``signoff run signoff/wau_partition.toml`` (whole, both modes, excerpt in ``runs/signoff_wau_partition_run29.txt``)
says SIGNOFF PASS with 28 checks passed: setup +2.49 ps at SS, hold +4.82 ps at SS and +5.24 ps at FF (an estimate
where a path meets a memory, whose view is typical-only), clock slew 44.9 ps at typical, port skew 35.8 ps at
SS, IR drop 0.37% (an estimate). Run 23's excerpt is kept in
``runs/signoff_wau_partition_run23.txt``. This run was not made with ``--record``, so ``runs/signoff.csv``
still holds run 23's figures, and its ``record`` check compared them and passed.

Clock latency written beside the views
--------------------------------------

The abstract step now writes the mean clock latency of the partition's 4,048 registers (clock gates and
memories left out) at each corner, with extracted parasitics, for the top's tree. Run 29: 345.8 ps at SS
(317.1 to 382.2), 257.6 ps at typical and 207.9 ps at FF. The timing view's own ``min_clock_tree_path`` and
``max_clock_tree_path`` at SS are 281.0 and 378.3 ps.

Own checks
----------

``scripts/scan_shift.sh wau_partition build/wau_partition/final.odb`` passes on both chains of the final
database (4,048 scan flops, 60 s), and ``scripts/slvt_share.py`` gives 0.57% SLVT (228 of 40,320 cells).
