Cell count against the planned size
===================================

The plan estimates about 26,000 cells for the partition and 17,000 for the spine. The signed-off netlists have
35,089 and 28,054 at synthesis (runs 18 and 32), so three different ways to come nearer were tried on the
committed flow, each in a scratch checkout and build folder, and judged at synthesis and, for the partition, at
detailed placement. None was taken into the signed-off layouts.

Where the cells are
-------------------

A synthesis with the hierarchy kept shows what each unit costs. The partition's slice is 32,242 of its 35,089
cells. The spine was synthesized once more with its hierarchy kept (run 39), which gives 29,447 cells instead
of 28,054 but names the units.

=====================================  =======  ==========================================================
Unit                                   Cells    Content
=====================================  =======  ==========================================================
slice accumulator with 16 weighters    16,573   16 weight multipliers, 16 rescale shifters and 24-bit sums
slice score                            7,347    16-lane INT8 dot product, scale and sum
normalizer                             6,295    two multipliers that divide the sums by the weight sum
partition, slice and queue (own)       4,872    port registers, slice control, query queue
spine crossbar                         8,469    eight 256-bit bank outputs into four slices, stations
spine result drain                     8,005    four queues of four 137-bit entries, round-robin port
spine issuers                          4,574    four issuers with their query slots
rest of the spine                      8,399    stations, scatter, window generator, mask, arbiters
=====================================  =======  ==========================================================

The arithmetic of one key per cycle at 16 lanes and the 256-bit return path take most of both levels, so the
count follows from the function and its width, not from the flow's settings.

Attempt 1: the lane count
-------------------------

``LANES`` is the plan's sizing parameter (8 to 16 accepted). The whole partition at ``LANES = 8`` synthesizes to
29,365 cells (run 37), 16% fewer, and still 13% above 26,000. The plan's rule to set the lanes nearest the
estimate would pick 8, but 8 lanes halve the peak rate from 4 to 2 keys per cycle and with it the sustained rate
that the workload reaches at 16 lanes (3.115 keys per cycle). ``LANES`` stays at 16.

Attempt 2: synthesis mapping and hierarchy
------------------------------------------

The flow maps logic with the platform's speed script and keeps the partition's hierarchy. Three variants were
synthesized and placed: the platform's area script, a flattened partition, and both.

=========================  ================  ==============  ======================
Partition variant          Synthesis cells   Placed cells    WNS at detail_place
=========================  ================  ==============  ======================
committed flow             35,094            36,240          +1.52 ps
area script (run 33)       43,392            44,673          +27.34 ps
flattened (run 34)         34,420            36,818          -0.03 ps
both (run 35)              34,963            36,072          +32.34 ps
=========================  ================  ==============  ======================

Synthesis cells include the five memories. The area script maps to more and smaller gates in this library, and
flattening saves at most 1.9% at synthesis, which placement's repair gives back. At the top, the area script
gives 27,123 cells against 28,054 (run 38, 3.3% fewer), judged at synthesis only, since its placement needs a
partition built the same way.

Attempt 3: one shifter per channel
----------------------------------

Each accumulator channel had two shifters, one for the running sum when the maximum grows and one for the new
weighted value when it does not. Only one of them shifts in a given update, so a trial RTL (run 36) kept one
shift amount and a select per channel pair and steered the sum or the value through a single shifter. Its
registers load ``rescale[group] <= grows`` and the growth or the drop amount, saturated as before, into
``shift[group]``, and each channel becomes::

    assign held = update_first ? 24'sd0 : channel_sum[c];
    assign extended = 24'(weighted[c]);
    assign shifted = (rescale[c/2] ? held : extended) >>> shift[c/2];
    assign addend = rescale[c/2] ? extended : held;

A random co-simulation of the trial module against the committed one over 2,000,000 cycles found no mismatch, and
found 694 with the select of the unshifted operand mutated. The accumulator fell from 9,885 to 9,557 cells and the
partition from 35,094 to 34,779 at synthesis, but it placed at 36,909 cells with WNS +0.13 ps. The select adds a
multiplexer to the rescale loop, and timing-driven global placement inserted 3,350 buffers against 2,655 for the
committed RTL, with 22 endpoints left to repair after it against 9.

Result
------

The best figures are 34,420 cells for the partition (flattened, not taken, since placement ends with more cells
and a miss) and 27,123 for the spine (area script, not taken, since 3% does not change the outcome and would
reopen a signed-off top). Both rows stay open in ``signoff/pending``: the size is set by 16 lanes of one key per
cycle and the 256-bit return path. Not run: a trial layout past detailed placement, the bench and sign-off on any
variant, and the bench's rate at 8 lanes.
