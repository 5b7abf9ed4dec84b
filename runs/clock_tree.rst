Clock trees
===========

Partition
---------

Run 15 built the partition's tree with the memories taken off the clock and hung afterwards on the leaf net
driven nearest to each memory's clock pin. Hold repair then ran out of buffers::

    [INFO RSZ-0046] Found 2108 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8171 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The tree's own report showed why. A leaf buffer (``BUFx8``) already drives 20 registers, and with a memory's
clock pin and its wire added, the memories were clocked at 604 ps against 170 to 400 ps for the registers
(slow corner, placement parasitics). Every memory input then needed about 250 ps of hold delay. A probe that
left the memories on their gate's output net instead gave the bank gate 132 fF to drive and a slew of 1,093 ps.

Since run 16 each memory gets a ``BUFx8`` of its own at its clock pin, driven from the net above its nearest
leaf. The registers' latencies after the tree, slow corner, placement parasitics:

=======  ===============================  ==========================  ===================
Run      Memory clock                     Register latency (ps)       Hold buffers
=======  ===============================  ==========================  ===================
15       leaf net                         170 to 432                  8,171, stopped
16       own buffer from the net above    357 to 432 (mean 385)       3,278
=======  ===============================  ==========================  ===================

Run 16's sign-off showed 8 register clock pins with a slew of 66.7 ps at the typical corner, above the 60 ps
limit, behind a clock gate of the normalizer whose leaves held 20 sinks. Run 18 uses leaf clusters of 12
sinks within 30 um.

Top
---

The top's tree takes the partitions' insertion delay from their timing views (``min_clock_tree_path`` and
``max_clock_tree_path``, 228 and 326 ps at the slow corner for run 18), so the builder adds a chain of root
buffers ahead of the spine's registers to meet the registers inside the partitions. In the trial on run 15's
views the core clock's registers came out at about 750 ps while ``cfg_clk``'s were at 170 to 308 ps, and
every path between the two clocks lost up to 500 ps. ``flow/scripts/cts.tcl`` now delays ``cfg_clk``'s root by
the tree's own buffer until its registers' mean latency is within 10 ps of ``clk``'s (24 buffers in run 22:
675.2 ps against 678.9 ps).

Run 27
------

Run 27 built the top again from the floorplan on run 23's partition views with four changes to the tree: a
``BUFx12f`` at each partition's clock pin (the pins had up to 120 ps of slew at typical in run 24), clock gates
whose registers ran more than 20 ps ahead of the mean register latency delayed by one root buffer for each
18 ps (14 gates, 18 buffers), leaf clusters of 12 sinks within 30 um in place of 20 within 40 um, and 25 ps of
hold margin in place of 10 ps. The configuration clock needed 28 delay buffers (741.8 ps against 739.4 ps).

The register tree came out about 60 ps later than run 24's: its gated groups ended 674 to 841 ps from the root
(slow corner, placement parasitics) against 635 to 755 ps. Run 28, with run 24's clusters, gives the same 674
to 841 ps, so the clusters are not the cause. Run 23's partition views carry a longer insertion delay than run
18's (372.8 ps against 326 ps for the slow maximum), because they were written from the extracted layout with
the via resistance, and the tree is balanced against it.

With 25 ps of margin the hold repair after the tree found 10,880 endpoints and stopped short of its margin
after 723 buffers (RSZ-0064), leaving -72.5 ps at the fast corner (``u_partition_ne/result_tag[7]`` to
``u_drain.input_tag[15]``). After global routing (no overflow) setup was -42.5 ps and hold -80.8 ps. The repair
then fixed 472 slew violations with the 30% margin and ran setup and hold repair on 167 and 1,441 endpoints,
and OpenROAD crashed (signal 11) in the incremental global route that follows, after 1,001 GRT-0304 warnings
on the nets of the new buffers. Run 27 has no routed result.

Run 28 starts again from run 27's detailed placement with 10 ps of hold margin and, since the cause was not
known when it started, run 24's clusters of 20 within 40 um. It keeps the partition clock buffers, the gate
balancing and the slew margin. After its tree the hold repair inserted 1,988 buffers for 3,823 endpoints and
left +8.3 ps of hold and +2.3 ps of setup (flow's own figures, placement parasitics).

Runs 31 and 32
--------------

``scripts/clock_report.sh`` on the sign-off layouts and parasitics of partition run 31 and top run 32 (output
``build/flat/clock32``), latency from the clock port as minimum/mean/maximum:

=============  ======  ========================================================================================
Level          Corner  Insertion delay and skew
=============  ======  ========================================================================================
wau_partition  SS      registers 4,048: 308.3/355.1/394.9 ps, skew 86.6 ps (4,045 behind clock gates);
                       memories 5: 373.7/397.4/408.6 ps
wau_partition  FF      registers 173.0/206.8/239.6 ps, skew 66.6 ps; memories 218.5/238.7/247.5 ps
wau_top        SS      ``clk``: spine registers 6,947: 596.6/641.4/725.8 ps, skew 129.2 ps; partition clock
                       pins 302.0 to 329.6 ps; the 8 entry lockup latches 320.2 to 339.9 ps, clocked from the
                       partition pins by design; bitmap memory 638.2 ps. ``cfg_clk``: 25 registers
                       630.3/636.6/649.1 ps, skew 18.8 ps
wau_top        FF      ``clk``: spine registers 365.2/390.6/438.3 ps, skew 73.1 ps; ``cfg_clk``:
                       402.9/405.8/410.9 ps, skew 7.9 ps
=============  ======  ========================================================================================

The skew figures here are the whole spread of each group. Sign-off's port-skew check, which looks only at port
registers, read 36.1 ps in the partition and 45.0 ps at the top (limit 47.15 ps). A partition pin at 302 to
330 ps plus the partition's mean register latency of 345.9 ps (its slow view) puts the partitions' registers at
648 to 676 ps, against the spine's mean of 641.4 ps.
