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

Timing cases in the idle run
----------------------------

Survivors 8 and 99 change when a result leaves but never its value. The
issue model (Reference model, Issue model) fixes both effects: the window
generator reads one bitmap word a cycle, round robin over the slices with
words left, and a slice's next window starts no earlier than 16 cycles after
the previous one. Two cases in ``+test=idle`` now hold the RTL to that timing.
Each case first parks four empty-window results at the port. A slice with a
result reservation stays clocked, so the next queries are dispatched one a
cycle, without the gate wake-up that the model leaves out.

* The rotation case sends four windows of one shape (rows 4 to 11 of one
  8-column block), each with one key in each of its eight bitmap words and
  each reading the two banks of a different partition. Every issuer waits on
  the generator, so the results must leave 1, 2 and 3 cycles after the
  first, in dispatch order. The model grants the four last keys 33, 34, 35
  and 36 cycles after the tile swap.
* The interval case sends each slice a one-key window, the four ending some
  cycles apart, and behind it a four-key window whose two words are queued
  early. The second window must start exactly 16 cycles after the first, so
  each slice's second result must come 19 cycles after its first. The model
  grants the first windows' keys 8, 17, 24 and 29 cycles after the swap and
  the second windows' last keys at 27, 36, 43 and 48.

Note that both checks are stricter than the port contract, which leaves the
order of results across partitions free (Thirsk-WAU interface, Where requests
meet). A failure means that the RTL has moved from the read order or start
interval that the model needs for the measured rate. The model's figures were
taken from its grant cycles for the same tiles and queries, with no bank
conflict in either case.

Both draws were run on commit 61689bc with the two cases added, after all 12
bench runs passed on the RTL, with ``signoff run signoff/wau_top.toml --only
bench,mutants`` and the same for ``signoff/wau_partition.toml``::

    top        pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
    top        pass control: 100 % (at least 70), 20 of 20 caught (3 others proved equivalent)
    partition  pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    partition  pass control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 1 set aside)

Each of the two cases was seen to fail on a mutant. The lines below are from
the mutants' ``+test=idle`` logs.

=====  ===============================================  ==========================================================
No.    Mutant in this draw                              Caught by
=====  ===============================================  ==========================================================
8      window generator ``rotate_mask[2]`` stuck at 1   rotation case (results at 5, 6 and -10 cycles after the
                                                        first) and interval case (second results 22, 22, 19 and
                                                        19 cycles after the first ones)
99     issuer 1 ``issue`` stuck at 0 in the logic of    interval case (second results 22, 19, 16 and 19 cycles
       ``since_first``                                  after the first ones)
27     window rows, ``upper_words`` bit 5 stuck at 1    the five-word windows check, as before (one-key latency
                                                        52 to 53 cycles); neither new case sees it
=====  ===============================================  ==========================================================

Mutant 27 of the top draw already fell to the five-word windows check and is
listed only because the new cases miss it. Every window of the rotation case
already reads its extra word (word 5). In the interval case the extra word
can delay a one-key window, but the 19 cycles are counted from each slice's
own first window, so they do not change.

=============================  =====================  ====================
Draw                           Commit 061536b         With the two cases
=============================  =====================  ====================
top, all modules               26 of 30 (86.7%)       27 of 30 (90%)
top, control logic             19 of 20 (95%)         20 of 20 (100%)
partition, all modules         29 of 30 (96.7%)       29 of 30 (96.7%)
partition, control logic       18 of 20 (90%)         18 of 20 (90%)
=============================  =====================  ====================

Survivors 2, 13 and 16 stay in the top draw, for the reasons given above: the
normalizer's ``multiplying`` feeds only the busy flag, the toggling tag bit
is right whenever ``result_valid`` is high, and the bank gate enable changes
only power. In the partition draw 27 (``u_slice.key_line[2]`` inverted in
the slice's busy flag), 95 (``credits_outstanding`` stuck at 1 in the slice
gate's enable) and 105 (the normalizer's ``multiplying`` inverted in the
logic of ``product_valid``) stay survivors, since they change only the busy
flag or the slice gate's enable. Partition survivor 27 is a different mutant
from top survivor 27. Coverage and the gate-level runs were not repeated with
the two cases.

Draws on the reset and gate repair
----------------------------------

On the RTL of commit 6b2fe30 (runs 42 and 44) partition survivor 111 came back. The gate repair moved when
a slice's only query retires, and the 64 random rounds of ``+test=queue`` no longer reached that cycle. The
queue run now has a second phase of 160 rounds with windows of one shape. Four empty windows at (4, 4) take
one slice each, and after a delay of 0 to 39 cycles a fifth query at (28, 28) goes to the slice that took the
first of them, so its retirement falls in the same cycle every round. With the mutant, a copy of the RTL
with the same fault loses that query at delay 16 and reports a result with the old head's tag::

    ERROR ... (cycle 12641): unexpected result: tag 85 ...

The partition's sign-off on run 42 with this bench (commit 24d0c52) catches 29 of 30 over all modules and 18
of 20 in control logic.

The other five survivors were traced in simulation of RTL copies with the same faults, with counters added
to the copies, and none changes what the ports show:

=====  ==============================================  =========================================================
No.    Mutant                                          Effect
=====  ==============================================  =========================================================
27     ``key_line[2]`` inverted in the slice's busy    busy is 1 whenever the bit is 0; when it is 1, the key's
       (partition)                                     last marker or its query is still held, so busy never
                                                       drops early; the gate stays open 12,717 of 12,729
                                                       workload cycles against 9,940
95     ``credits_outstanding`` stuck at 1 in the       the slice gate never shuts, which is an ungated slice;
       slice gate's enable (partition)                 the spine reads neither the gate nor this term
105    ``multiplying`` inverted in the reset branch    ``product_valid`` feeds only the normalizer's busy, which
       of ``product_valid`` (partition)                is then nearly always 1
2      ``multiplying`` stuck at 0 (top draw, SE        busy drops for one cycle after step 16, while the spine's
       partition)                                      slice enable holds the gate open; it dropped 2 times in
                                                       the workload and 15 in the idle run, never at a shut gate
11     ``result_tag[3]`` register output inverted      the bit toggles on every gated edge and is right in every
       (top draw, SW partition)                        cycle in which ``result_valid`` is 1, since results come
                                                       3 + 2k cycles after the tag read; 0 wrong tags with
                                                       ``result_valid`` high against 7,357 wrong cycles between
=====  ==============================================  =========================================================

The first four only keep a clock gate open longer, which idle power would show. The bench does not measure
power, and the idle power of these faults was not measured. The netlist mutants themselves were not simulated
with the counters.
