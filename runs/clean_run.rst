Clean run: runs 40 and 41
=========================

Runs 40 (partition) and 41 (top) are both levels built by one ``make`` from a fresh clone, with ``build/``
a link to an empty folder outside the checkout, on 12 threads (``make -j2 NUM_CORES=12 wau_top-gds
wau_partition-abstract``, so that the top's synthesis ran beside the partition's flow). Nothing was carried
over from earlier runs: the partition was placed from its floorplan, not from run 18's placement as run 31 was,
and the top was placed on run 40's views. The sign-off and the own checks are those of ``make signoff``
(``make NUM_CORES=12 signoff`` in a fresh clone of commit 127814f with the same build folder).

Resuming
--------

The build was started at commit 61689bc. It was stopped twice in the partition's timing ECO, and each fix was
committed and pulled into the clone before ``make`` was started again. Each time only the stage whose inputs
had changed ran again, and the stages before it were kept::

    == clean run started 2026-12-24T21:57:27Z at 61689bc: make -j2 NUM_CORES=12 wau_top-gds wau_partition-abstract
    ...
    == resumed 2026-12-24T23:29:46Z at dd10eac: make -j2 NUM_CORES=12 wau_top-gds wau_partition-abstract
    Inputs of eco changed
    ...
    == resumed 2026-12-25T00:17:04Z at 055bc24: make -j2 NUM_CORES=12 wau_top-gds wau_partition-abstract
    Inputs of eco changed

``make signoff`` then ran in a fresh clone of commit 127814f at another path, with ``build/`` linked to the
same folder. Every stamp matched by content, so no stage ran again, and the log goes straight to the sign-off
runs::

    == make signoff started 2026-12-25T04:22:12Z at 127814f in a fresh clone, build/ linked to the clean run's folder: make NUM_CORES=12 signoff
    signoff: signoff run signoff/wau_partition.toml --record -j 7, log build/measure/signoff/wau_partition.log
    signoff: signoff run signoff/wau_top.toml --record -j 7, log build/measure/signoff/wau_top.log

The partition's timing ECO
--------------------------

The first ECO (flow at 61689bc) swapped 32 cells and added 5 buffers (one clock, two slew and two hold
buffers), and the router stopped in its third iteration on a pin without an access point::

    [ERROR DRT-1231] Pin u_slice/u_accumulator/channel_sum\[0\]\[155\]$_DFFE_PP_/SI does not have access point

The ECO removed that net's wires and routed again in the same session. That route started at 798 markers,
settled at 154 (123 of them M2 spacing, 5 shorts) from its fifth iteration, and ran its remaining 60
iterations in under a second each without touching them. The stage saved the database anyway, since it did
not look at the router's markers after the route.

The first fix (dd10eac) made the stage stop on any marker left and route the markers' nets again. In the same
session the 154 markers came back unchanged after the 103 nets named by them had lost their wires, so they
were the router's own state, not the database's. ``check_drc`` in a new session on the saved database found
405 markers of its own rules, against 407 on the routed database before the ECO, and none of the router's 154.
The fix that stands (055bc24) saves the ECO's database unrouted and routes it in sessions of their own
(``flow/scripts/eco_route.tcl``). The first session stopped on the same pin, added its net to the round and
saved the database again. The second routed the 377 nets to 0 markers in 14 minutes.

Stages
------

Flow's own figures, setup at SS, hold the worst of SS and FF (``scripts/stage_table.py``).

Partition, run 40:

==================  ========  ========  =============  ========  =================  ===============
Stage               WNS (ps)  TNS (ps)  Hold WNS (ps)  Overflow  Router violations  Cell area (um2)
==================  ========  ========  =============  ========  =================  ===============
global placement    -58.3     -246.8    -9.2           -         -                  12063 (56%)
detailed placement  1.5       0.0       -8.8           -         -                  12063 (56%)
clock tree          12.5      0.0       9.1            -         -                  12433 (57%)
global route        10.0      0.0       9.8            0         -                  12443 (57%)
detailed route      7.2       0.0       -6.0           -         0                  12443 (57%)
timing ECO          7.1       0.0       6.0            -         -                  12444 (57%)
==================  ========  ========  =============  ========  =================  ===============

Top, run 41:

==================  ========  ========  =============  ========  =================  ===============
Stage               WNS (ps)  TNS (ps)  Hold WNS (ps)  Overflow  Router violations  Cell area (um2)
==================  ========  ========  =============  ========  =================  ===============
global placement    -52.8     -168.0    -62.3          -         -                  93365 (78%)
detailed placement  -9.8      -9.8      -62.4          -         -                  93365 (78%)
clock tree          -1.5      -1.5      4.8            -         -                  94058 (78%)
global route        2.2       0.0       10.0           0         -                  94150 (78%)
detailed route      2.5       0.0       -8.2           -         0                  94150 (78%)
timing ECO          8.8       0.0       -2.9           -         -                  94151 (78%)
==================  ========  ========  =============  ========  =================  ===============

The top's global route reached +2.2 ps of setup and +10.0 ps of hold after its second repair (the first
left -12.2 ps and -3.4 ps), and the extracted detailed route read +2.5 ps of setup. The 29 ps that run 32 lost
between the two stages is gone with the fitted layer capacitance (Implementation, Global-route correlation).
Detailed routing took 62 minutes on 12 threads to 0 markers.

The ECO planned 23 swaps (setup +9.8 ps, hold -5.6 ps, 18 clock pins still over 59.5 ps at typical, the worst
63.1 ps at ``u_drain.input_data[273]``) and added 9 buffers: 4 clock buffers beside far registers and 5 hold
buffers in two rounds. Their 524 nets took three routing sessions of 32, 34 and 49 minutes. The first two
stopped on a pin without an access point, each time the D pin of an ``SDFHx1_ASAP7_75t_L`` at x = 168.426 um
(``g_issuer[0].u_issuer.queue_bits[3][15]``, then ``u_drain.g_queue[3].entry_data[2][124]``), far from any new
cell. Only four such cells stand at that x, so the router's access pattern for that placement is the likely
cause, and the round could take the nets of all of them at the first stop. The third session routed 526 nets to
0 markers. The extracted layout then read +8.8 ps of setup and -2.9 ps of hold at FF, on a scan path into a
register that the first clock buffer feeds.

Sign-off
--------

``make signoff`` ran both levels' whole sign-off side by side (``-j 7`` each, ``--record``); the excerpts are
in ``runs/signoff_wau_partition_run40.txt`` and ``runs/signoff_wau_top_run41.txt``.

The partition says::

    SIGNOFF PASS wau_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the lock compared, setup +7.05 ps at SS, hold +6.16 ps at FF (+17.9 ps at SS, +14.2 ps at TT; an estimate
where a path meets a memory), shift setup +4.65 ns, clock slew 40.6 ps at typical, port skew 33.6 ps at SS,
IR drop 0.37% (an estimate), die area 22,009 um2 against the goal of 22,100 um2 and power 29.6 mW.

The top fails two checks, slack and clocks, and passes every item of the others::

    fail hold/func/FF: -0.002899 ns (at least 0), u_crossbar.delay_key[0][12]$_SDFF_PN0_/QN to u_drain.input_data[295]$_DFF_P_/SI; 1 of 16950 endpoints miss
    fail port_skew/func/SS/clk: 0.078543 ns (at most 0.04715), g_issuer[1].u_issuer.slot_column[0][36]$_DFFE_PP_/CLK at 0.7038, mean 0.6252; 4 of 1034 port registers over
    fail slew/func/TT: 79.991 ps (at most 60), g_arbiter[4].u_arbiter.chip_enable$_SDFF_PN0_/CLK; 5 of 6980 pins over

The whole run says::

    SIGNOFF FAIL wau_top (not signed off): 26 passed; failed: slack, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

The third failure, ``levels`` (``wau_partition: no run of its own has judged this GDS``), is the Makefile's, not
the layout's: ``make signoff`` at that commit ran both levels' sign-off side by side, and the top's run found no
finished partition run. For the same reason the top's power (24.3 mW) leaves the four partitions out, against
142.4 mW in run 32, and that figure is not used here. The Makefile now runs the partition first (commit
d438595), and ``runs/signoff.csv`` keeps the figures of runs 31 and 32 until a run passes. Setup is 0.0 ps at SS
where the entry lockup latches borrow, as in run 32, the die area is 123,490 um2 against the goal of 123,600
um2, and DRC, LVS, routing, IR drop, coverage (100% of lines and branches) and mutants pass. The top's mutant
draw leaves only survivors 2, 13 and 16, so 8 and 99 are caught in this run too.

* The hold miss and the clock slew both sit on the net of ``eco_clock_buffer_0``, a ``BUFx8`` that the ECO put
  beside far registers of ``clknet_leaf_52_clk_regs`` and that drives 11 clock pins of five bank arbiters and
  the drain. Before the ECO the worst clock pin read 63.1 ps; that buffer's net, placed and judged before it was
  routed and extracted, reads 80.0 ps, and its later clock at ``u_drain.input_data[295]`` breaks the hold of the
  scan path into it. The ECO's clock buffers were meant to take the slew margin (run 32: 2 of them, 56.5 ps),
  and here one of them costs it.
* Port skew is set by a gated group of the issuer's slot registers that the tree left late, 78 ps after the
  port registers' mean at SS. Run 30 missed at the same registers and run 32 passed at 45.0 ps. The gate
  balancing delays early groups only.
* IR drop is 1.95% on VDD, 13.6 mV at ``u_bitmap_ram.u_macro``, against 1.96% in run 32. The M7 straps at 2.7 um
  over the memory took 0.15 mV off at sign-off, not the 5.7 mV of the own drop analysis fed over the whole
  mesh, so the drop at the memory is set below M7, between its M4 pins and the M5 and M6 straps. The figure
  passes, and the strap plan stays as it is.

Own checks
----------

The own checks of ``make signoff`` ran after both sign-off runs, four at a time. Their summary lines::

    PASS  xcheck                   XCHECK PASS
    PASS  scan_shift-wau_partition SCAN SHIFT PASS
    PASS  scan_shift-wau_top       SCAN SHIFT PASS
    FAIL  flat_timing              flat timing FF: FAIL, setup 95.5 ps (TNS 0.0), hold -2.9 ps (TNS -2.9), boundary setup 178.8 hold 11.1 ps, parasitics 0 unannotated, 0 partially annotated, 734 drivers without a load, 0 unconstrained endpoints, 214 s: hold slack -2.9 ps
    PASS  latency                  LATENCY PASS: read latency 6 cycles (bound 8) held in 12883 cycles; one-cycle round-robin grants held in 103064 arbiter cycles, with 7028 request cycles spent waiting
    PASS  slvt_share               SLVT PASS: 2 files, each within 28%
    PASS  floorplan                FLOORPLAN PASS: wau_partition wau_top
    PASS  idle_power               IDLE POWER PASS: idle 8.862 mW against full load 110.648 mW of standard-cell power: 8.0% (limit 15%), typical corner, final netlists with typical parasitics

The flat view that ``make handoff`` builds (both final netlists in one file, both levels' SPEF) read back in
OpenSTA gives the same figures: SS setup 0.0 ps and hold +19.0 ps, FF setup +95.5 ps and hold -2.9 ps on the
top's one hold miss, with no unannotated net.

Against runs 31 and 32
----------------------

=======================  ===================  ===================
Top                      Run 32               Run 41
=======================  ===================  ===================
setup at SS              0.0 ps (borrowing)   0.0 ps (borrowing)
hold at FF               +3.19 ps             -2.90 ps
clock slew at TT         56.5 ps              80.0 ps
port skew at SS          45.0 ps              78.5 ps
IR drop                  1.96%                1.95%
setup, global route      -9.7 ps              +2.2 ps
setup, detailed route    -38.8 ps             +2.5 ps
ECO                      98 swaps, 5 buffers  23 swaps, 9 buffers
=======================  ===================  ===================

=======================  =================  =================
Partition                Run 31             Run 40
=======================  =================  =================
setup at SS              +3.15 ps           +7.05 ps
hold, worst corner       +5.53 ps           +6.16 ps
clock slew at TT         44.9 ps            40.6 ps
port skew at SS          36.1 ps            33.6 ps
IR drop                  0.37%              0.37%
wire length              307,590 um         309,030 um
cell area (sign-off)     5,300.5 um2        5,302.3 um2
power                    29.6 mW            29.6 mW
ECO                      49 swaps, 8 bufs   32 swaps, 5 bufs
=======================  =================  =================

Run 40 was placed from its floorplan by the committed flow, while run 31 kept run 18's placement and run 29's
route, so every cell past the floorplan stands differently. Run 41 was placed on run 40's views with the
fitted layer capacitance, which the placer's timing reads too, and routed with the second repair at global
route, so its setup going into the ECO was +2.5 ps where run 32's was -38.8 ps. Its clock tree and ECO differ
from run 32's in where the gated groups and far registers ended, which is what moved port skew and clock slew.

Next steps
----------

* The ECO's clock buffers: buffer a clock net only where the far registers lie close together, and time hold
  again on the extracted layout after the buffers' nets are routed, with a hold round on what they moved.
  ``eco_clock_buffer_0`` served 11 pins spread over five arbiters and the drain.
* Port skew: the gated group of ``g_issuer[1]``'s slot registers is late, and the gate balancing only delays
  early groups. Its gate's subtree needs less insertion, or the gate a place nearer the root.
* The ECO's routing sessions: at a pin without an access point, take into the round the nets of every cell of
  the same master and column, since both stops of run 41 were on ``SDFHx1_ASAP7_75t_L`` cells at one x, and
  each session cost over 30 minutes.
* ``make signoff`` again, with the partition's run first, so that ``levels`` and the top's power read it.
