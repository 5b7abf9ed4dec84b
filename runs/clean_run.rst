Clean run: runs 40 and 41
=========================

Runs 40 (partition) and 41 (top) are both levels built by one ``make`` from a fresh clone, with ``build/``
a link to an empty folder outside the checkout, on 12 threads (``make -j2 NUM_CORES=12 wau_top-gds
wau_partition-abstract``, so that the top's synthesis ran beside the partition's flow). Nothing was carried
over from earlier runs: the partition was placed from its floorplan, not from run 18's placement as run 31 was,
and the top was placed on run 40's views. The sign-off and the own checks are those of ``make signoff``
(run while this record was written, see below).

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
==================  ========  ========  =============  ========  =================  ===============

The top's global route reached +2.2 ps of setup and +10.0 ps of hold after its second repair (the first
left -12.2 ps and -3.4 ps), and the extracted detailed route read +2.5 ps of setup, so that the 29 ps that run
32 lost between the two stages is gone with the fitted layer capacitance (Implementation, Global-route
correlation). Detailed routing took 62 minutes on 12 threads to 0 markers. The ECO planned 23 swaps (setup
+9.8 ps, hold -5.6 ps, 18 clock pins still over 59.5 ps at typical, the worst 63.1 ps at
``u_drain.input_data[273]``) and added 9 buffers, whose 524 nets the first routing session left on a pin
without an access point (``g_issuer[0].u_issuer.queue_bits[3][15]``), so a second session routes 525.

Sign-off
--------

``signoff run signoff/wau_partition.toml -j 3`` on run 40's final database, in a folder of its own while the
top was built, says::

    SIGNOFF PASS wau_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock is not applicable there because that clone had no locked limits beside it. Setup +7.05 ps at SS, hold
+6.16 ps at FF (+17.9 ps at SS, +14.2 ps at TT; an estimate where a path meets a memory), shift setup +4.65 ns,
clock slew 40.6 ps at typical, port skew 33.6 ps at SS against 47.15 ps, IR drop 0.37% (an estimate), die area
22,009 um2 against the goal of 22,100, power 29.6 mW, 0 router markers, and the record check within 2% of run
31's figures on all 22.

Own checks
----------

The own checks run in ``make signoff`` after both levels' sign-off runs.

Against runs 31 and 32
----------------------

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
route, so every cell past the floorplan stands differently. The timing differences follow from the second
repair at global route (+10.0 ps setup going into detailed routing, where run 31's layout had come from a
single repair) and from the ECO's higher setup aim.
