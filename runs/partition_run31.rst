Partition run 31
================

Run 31 is run 29's routed partition with its timing ECO run again by the committed flow
(``make NUM_CORES=8 wau_partition-abstract``, which rebuilds the ECO, the finish and the views once the ECO's
scripts change), then ``make NUM_CORES=8 wau_partition-gds``. Synthesis, placement, the tree and both routing
stages are run 29's.

Timing ECO
----------

The planning session read what run 29's did: -2.10 ps of setup, -4.20 ps of hold and 8 normalizer clock pins
over 59.5 ps at typical, which 49 threshold-voltage swaps left at 64.1 to 67.1 ps with setup at +3.11 ps and hold
at +1.43 ps. The buffer phase now also buffers the nets with a pin over 288 ps of slew at SS, and finds its new
cells by a placement snapshot, so that each keeps two sites from its neighbours (``insert_buffer`` appends a
number to the name that it is given, so until this run the padding was set on no cell). It added one
``BUFx12f`` beside the 8 clock pins, two ``BUFx4`` half way along the two nets over 288 ps
(``u_slice/u_normalizer/_0004_``, 8 loads, and ``net5954``), and 5 ``BUFx2`` hold buffers ahead of two
write-data registers in three rounds. The 766 nets on or beside the 8 new cells were routed again to 0 markers
in about 20 minutes on 8 threads, with no pin left without an access point. The flow then read +3.2 ps of setup
and +2.2 ps of hold.

Sign-off
--------

``signoff run signoff/wau_partition.toml`` (whole, both modes, ``-j 4``, excerpt in
``runs/signoff_wau_partition_run31.txt``) says SIGNOFF PASS with 28 checks passed: setup +3.15 ps at SS, hold +5.53 ps
at SS, +11.72 ps at TT and +5.76 ps at FF (an estimate where a path meets a memory, whose view is typical-only),
clock slew 44.9 ps at typical, port skew 36.1 ps at SS, IR drop 0.37% (an estimate), 40,322 cells, 29.6 mW. Its
``record`` check compared the figures with ``runs/signoff.csv`` and passed. The first attempt of this run
failed lvs on a stale GDS, streamed from run 29's database, and was stopped. The GDS was streamed again before
the run that counts.

Timing views
------------

The views of this run are the first written with the clock-to-output spread (``flow/scripts/abstract.tcl``) and
finished by ``scripts/finish_views.py`` (Implementation, section Partition views): at FF the shortest
clock-to-output path is 7.1 to 12.3 ps below the longest that the model carries (``result_data[97]``: 11.1 ps
rising, 11.2 ps falling), and every input but the clock has a 320 ps slew limit. The registers' mean clock
latency written beside the views is 345.9 ps at SS, 257.7 ps at typical and 207.9 ps at FF (sign-off's mean
clock arrival at SS: 349.9 ps).

Own checks
----------

``scripts/scan_shift.sh wau_partition build/wau_partition/final.odb`` passes on both chains (54 s), and
``scripts/slvt_share.py`` gives 0.57% SLVT (228 of 40,322 cells).

Sign-off with the bench of commit 061536b
-----------------------------------------

The bench gained two runs' worth of checks (clamped scores in ``+test=normalizer`` and the new ``+test=queue``),
and the partition's bench now takes all 12 runs (run record "Mutants of the top-level bench"). ``signoff run
signoff/wau_partition.toml --record -j 4`` on the same layout (excerpt in ``runs/signoff_wau_partition.txt``)
says SIGNOFF PASS with 27 checks passed and writes its figures to ``runs/signoff.csv``, so its ``record`` check
is not applicable there. Timing, slew, drop and power are run 31's. Mutants are 96.7% over all modules and 90% in
control logic (run 31: 90% and 85%), with 100% of lines and branches.
