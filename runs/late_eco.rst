Late ECO at the top: run 45
===========================

Run 45 is the top of run 44 with one more stage, the late ECO (``make wau_top-late_eco``, 8 threads), then
finish and GDS on 12 threads. Nothing before the timing ECO ran again. The partition's run 42 is unchanged; its
finish stage ran again because ``flow/scripts/finish.tcl`` now names its input, and wrote the same
``final.odb``, ``final.v`` and views byte for byte.

The two misses
--------------

Run 44 left port skew open at one register and flat timing 6.0 ps short at one clock gate's enable.

The register was ``g_issuer[0].u_issuer.queue_bits[3][8]``, the head of scan chain 7. Its only port path is
``scan_in[7]``, and the kit's flow libraries time no scan input, so the tree's late-gate step, which finds port
registers by their timed paths, never saw it. It sat two buffer levels under its clock gate ``_44829_``, whose
group of 16 registers was 72 ps after the mean at SS. Moving the whole group was no option, since the gate's
enable had 27 ps of setup and the group's hold out 16 ps at FF, against about 55 ps and 25 ps that the move
would take.

The flat view differs from the top alone in its port reference. The constraints count every port budget from
the register whose clock arrival is nearest the mean of the level's registers. Alone, the top sees only its
own registers. Flat, the partitions' 16,192 registers count too, and their clock arrives later, so the
reference moved from 671.4 ps to 687.2 ps at SS and every input path lost about 16 ps. The enable of
``clone_1__44844_`` from ``query_valid`` had 9.8 ps alone and -6.0 ps flat.

The stage
---------

The late ECO (``flow/scripts/late_eco.tcl``, ``late_eco_route.tcl``) plans on the extracted layout and writes
its changes to ``build/wau_top/late_eco_changes.tcl``::

    Late ECO: port register g_issuer[0].u_issuer.queue_bits[3][8]$_DFFE_PP_ of clk, 71.6 ps after the mean
    Late ECO: scan input g_issuer[0].u_issuer.queue_bits[3][11]$_DFFE_PP_/SI at -6.3 ps of hold after the move: 3 delay buffers
    Late ECO: g_issuer[0].u_issuer.queue_bits[3][8]$_DFFE_PP_ clocked from _23884_ instead of clknet_1_0__leaf__23884_, 43.0 ps earlier at SS; setup in 84.0 ps, hold out 53.8 ps after the move (estimates)
    Late ECO: flat reference at SS 641.6 ps against the level's 626.7 ps: input paths start 14.9 ps later in the flat view
    Late ECO: input path to clone_1__44844_/ENA at 10.5 ps against 17.9 ps: clone_1__44844_ from ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_L

The register now hangs on its gate's output net, and the next register of the chain, on the same leaf, has three
``BUFx2`` ahead of its scan input. The offset estimate (14.9 ps) is the mean over all registers, with the
partition's register latency from its clock view, and came out 1 ps under the 15.8 ps that the flat run reads.

The first plans found 73 port registers over the aim, because it traced ports backwards
through buffers into every load of their drivers' nets. Each port is now traced only forward from an input and
back along the drivers from an output, and the set matches sign-off's, whose only register over the limit was the
same one at the same 71.6 ps. A plan that read the constraints before the extracted parasitics saw the enable
at 35.5 ps and swapped nothing: the reference register is chosen when the constraints are read, so with the
estimated wires it was another register, 26 ps earlier. The stage now reads them after extraction. The timing
ECO still reads them before, so its view of the port paths is off by as much.

Routing
-------

The first routing session stopped on DRT-1231 at ``u_crossbar.delay_key[0][8]/SE``, a pin whose net was not
touched. The second took in its scan enable net and routed 146 nets to 0 markers in 58 minutes with 8 threads
(violations 714, 311, 310, 13 and 0 in five iterations). The extracted layout read +16.7 ps of setup and +6.0 ps
of hold in the flow.

Sign-off
--------

``make signoff SIGNOFF_LEVELS=wau_top SIGNOFF_CORES=12`` at commit 14740bc, with the port skew row taken out of
``signoff/pending`` (excerpt in ``runs/signoff_wau_top_run45.txt``)::

    SIGNOFF PASS wau_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition was signed off again on run 42 at commit 24d0c52 with the bench of that commit
(``runs/signoff_wau_partition_run42_bench.txt``)::

    SIGNOFF PASS wau_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its mutant draw now catches survivor 111 (the queue's ``tail_valid`` in its push decision) with the queue run's
new phase: 29 of 30 over all modules and 18 of 20 in control logic, against 17 of 20 before.

=========================  ======================  ======================
Top                        Run 44                  Run 45
=========================  ======================  ======================
port skew at SS            71.6 ps                 43.1 ps
port skew at TT            51.7 ps                 29.7 ps
port skew at FF            40.2 ps                 28.4 ps
worst port register        ``queue_bits[3][8]``    ``slice_key[245]``
setup at SS                0.0 ps (borrowing)      0.0 ps (borrowing)
hold at FF                 +6.05 ps                +5.98 ps
clock slew at TT           51.2 ps                 51.2 ps
flat timing, SS setup      -6.0 ps                 0.0 ps (borrowing)
``clone_1__44844_`` flat   -6.0 ps                 +10.4 ps
flat timing, FF hold       +6.0 ps                 +6.0 ps
IR drop                    1.97%                   1.97%
placed cells               38,554                  38,557
=========================  ======================  ======================

The worst port register is now ``u_crossbar.slice_key[245]`` at 43.1 ps, 4 ps under the limit. The stage left it,
since it acts only over 45 ps. Hold at FF is +5.98 ps at a token station scan path that neither ECO touched.

Own checks
----------

The own checks of the same ``make signoff`` run::

    PASS  xcheck                   XCHECK PASS
    PASS  scan_shift-wau_partition SCAN SHIFT PASS
    FAIL  scan_shift-wau_top       SCAN SHIFT FAIL (no model for ICGx1_ASAP7_75t_L)
    PASS  flat_timing              SS setup 0.0 ps, hold 11.1 ps; FF setup 124.2 ps, hold 6.0 ps
    PASS  latency                  LATENCY PASS
    PASS  slvt_share               SLVT PASS
    PASS  floorplan                FLOORPLAN PASS

    PASS  idle_power               IDLE POWER PASS: idle 8.917 mW against full load 110.425 mW of standard-cell power: 8.1% (limit 15%)

The shift simulation had a hand-written model for the R flavour of ``ICGx1`` only, so the swapped gate stopped
it before it ran. ``scripts/scan_shift.sh`` now gives every other flavour and size of clock gate the same model
under its own name, and the check, run again alone with the same command and log, passes::

    PASS  scan_shift-wau_top       SCAN SHIFT PASS (wau_top passed in 118 s)

Hand-off
--------

``make handoff`` then wrote the top's timing views (one session a corner) and gathered both levels' views and
the flat view under ``build/handoff``. The flat view, read back from its own folder, passes in both modes::

    flat netlist func SS: PASS, setup WNS 0.0 ps (TNS 0.0), hold WNS 11.1 ps (TNS 0.0)
    flat netlist func FF: PASS, setup WNS 124.2 ps (TNS 0.0), hold WNS 6.0 ps (TNS 0.0)
    flat netlist shift SS: PASS, setup WNS 4390.0 ps (TNS 0.0), hold WNS 28.4 ps (TNS 0.0)
    flat netlist shift FF: PASS, setup WNS 4666.2 ps (TNS 0.0), hold WNS 6.2 ps (TNS 0.0)

Not done
--------

* The late ECO's estimate of the flat reference offset and its 10 ps a delay buffer were checked only by the
  flat run and sign-off that followed, not by a run of the stage on a second layout.
* The timing ECO still reads the constraints before the extracted parasitics; it was not run again with the
  order changed.
* The idle power of the four mutants that only keep a clock gate open was not measured.
