Mutants of the top-level bench
==============================

``signoff run signoff/wau_top.toml --only mutants`` draws 30 mutants over all modules and 20 more in control
logic, and runs the 11 bench runs on each (12 since commit 061536b). The control draw passed in both runs below. The draw over all modules
first fell short of its bar of 85%, and passed after the bench was extended::

    fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent, 1 set aside)
    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
    pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
    pass control: 95 % (at least 70), 19 of 20 caught (3 others proved equivalent)

The third run followed three additions to the bench: a tile's last query sent alone over a full tile while the
next tile is complete (``+test=tiles``), a tile's last query held behind an older one with exactly one result
released (``+test=backpressure``), and an exact-equality check on the latency of isolated windows of equal shape
(``+test=idle``), which the fixed six-cycle read path allows. A third tile of crafted windows in
``+test=normalizer`` puts every channel close to a rounding step.

The first line is from the first run on the bench as committed with the RTL, the second from the CI run in a
fresh clone after the bench had started to drive random values on idle fields, the last from the extended bench.
The draws differ slightly because the RTL moved between them. The table lists the survivors of the CI run; of
them, 17 and 27 are caught by the extended bench, and 2, 8, 13, 16 and 99 survive it.

=====  ==============================================================  ==============================================
No.    Survivor in the CI run                                          Reading
=====  ==============================================================  ==============================================
2      normalizer ``multiplying`` stuck at 0 (partition SE)            feeds only the slice's busy flag, which the
                                                                       spine's own slice enable already covers
8      window generator round-robin mask bit stuck at 1                changes which slice's word is read first, so
                                                                       only timing; no run checks the read order
13     partition SW ``result_tag[3]`` register output inverted         the inverted output fed back makes the bit
                                                                       toggle while held, so the tag is right in
                                                                       every cycle that ``result_valid`` rises
16     partition NW bank gate enable stuck at 1                        power only: the bank registers then load idle
                                                                       values that nothing reads
17     query station entry 1 ``last`` written every cycle              needs random ``query_last`` while
                                                                       ``query_valid`` is low in the runs that fill
                                                                       the station's second entry
27     window rows: one upper bitmap word always flagged               an extra bitmap read, so only timing
99     issuer window-start interval counter held (control draw)        only timing while windows are long
=====  ==============================================================  ==============================================

The survivors that change only timing or slice choice (8, 99) are not visible at the ports, because the
specification fixes neither the order of bitmap reads among slices nor which slice serves a query.

Survivor 13 reasoned through the RTL (``rtl/wau_partition.sv``, output buffer reads): the tag register loads two
cycles after a tag read, and the data word is read 1 + 2k cycles after the tag word, because the output buffer's
writes, which take precedence, always take two cycles (data word, then tag word). ``result_valid`` rises two
cycles after the data read, so the toggling bit of the mutant reads right in every cycle in which ``result_valid``
is high, and the drain stores a partition's tag only in those cycles. No run at the block's ports can catch it;
a check inside the block (the partition's ``result_tag`` holding between results) could, and the bench, which
is written against the ports, makes none. Such a check was tried: a monitor in ``tb/wau_tb.sv`` that fails
when a partition's ``result_tag`` changes in two cycles in a row, read through ``dut.u_partition_nw.result_tag``
and the other three. It passed all 11 bench runs on the RTL (``signoff run signoff/wau_top.toml --only bench``),
but the bench then did not build for gatesim or mutants: the synthesized and final netlists name the partitions
``u_u_partition_nw`` and so on, and the mutants' flattened design has no partition scope at all, only its
macros and clock gates (``--only coverage,mutants,gatesim``: mutants and gatesim ERROR, "Can't find definition of
'u_partition_nw' in dotted scope"). The monitor was withdrawn, since the sign-off's views of the design share
only the ports. The five survivors 2, 8, 13, 16 and 99 stay listed here as survivors; no test that catches them
has been written.

Partition draw and two more bench runs
--------------------------------------

The partition's sign-off tests it through the top bench, with the four partition instances as the design under
test. Until commit 061536b its bench took only ``+test=workload``, and the partition's draw of run 31's whole
sign-off left six survivors: 21, 27 and 29 over all modules (90%) and 95, 105 and 111 in control logic (85%).
The partition's bench now takes all of the top's runs, and two additions answer the two survivors that change
results:

* Survivor 21, one Booth digit of the exp2 weight stuck at 1 (``rtl/wau_slice_score.sv``, line 52), changes
  the weight of a score that clamps. ``+test=normalizer`` now also sends eight windows of two keys: one clamps to
  2047 (fraction 15) or -2048 (fraction 0), and the other scores inside the range with the same integer part,
  so that both weights count in full. The bench checks that the crafted scores are the ones meant.
* Survivor 111, ``tail_valid`` inverted in the slice queue's ``push_to_head``, loses a query that reaches the
  queue in the cycle in which the slice's only query retires. The new ``+test=queue`` fills the four slices
  with short windows and sends a fifth query after a delay that grows by one cycle a round, 64 rounds.

With both, ``signoff run signoff/wau_partition.toml --only bench,coverage,gatesim,mutants`` catches 29 of 30 over
all modules (96.7%: survivor 29, a constant in the growth shift's memory, is caught by ``+test=registers``, and
21 by ``+test=normalizer``) and 18 of 20 in control logic (90%: 111 by ``+test=queue``), with 100% of lines and
branches. The three partition survivors left, 27, 95 and 105, change only the slice's busy flag or the credit
term of the slice gate's enable, so the gate stays open longer or its busy term drops while the spine's own
slice enable holds the gate open; no output changes, and none of them has a test.

The top's draw is unchanged by the two runs: ``signoff run signoff/wau_top.toml --only
bench,coverage,gatesim,mutants`` on commit 061536b catches 26 of 30 (86.7%) and 19 of 20 (95%), with the
same survivors 2, 8, 13, 16 and 99 as above, and 100% of lines and branches.
