Timing ECO on the routed partition (run 23)
============================================

Starting point
--------------

The whole sign-off run of run 18 left three misses in the partition: setup -0.52 ps at SS on one endpoint
(``u_slice/u_accumulator/growth_shift[0][1]`` to ``channel_sum[0][22]``), hold -4.06 ps at FF on three memory
write-data pins (``u_bank1_value`` ``wd_in[0]``, ``[17]``, ``[3]``) in both modes, and a clock slew of 60.2 ps
at typical, against 60 ps, on three register clock pins in the normalizer.

The flow's own report of the same routed database had read +68.5 ps of setup. Its extraction took every via as
ideal: the technology LEF gives the cut layers no resistance. The platform's RC script gives one resistance for
each cut layer (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8). With those values set
before extraction, and the parasitics read for each corner by name, the flow read -0.52 ps setup, -4.06 ps hold
and 60.20 ps clock slew on the run-18 database, the same as the sign-off run.

Cause of each miss
------------------

* Setup: a path of 16 cells in the accumulator, all in L and R flavours, 0.5 ps short.
* Hold: the memory's write-data hold requirement (typical-only view with a 10% derate) against a flop and two
  buffers in the spine-side write-data registers.
* Clock slew: the leaf buffer ``clkbuf_2_2_0_u_slice/u_normalizer/_2596_`` sits about 65 um from its eight
  registers, and the wire sets the slew. Upsizing would change little, and a faster flavour of the same buffer
  sharpens its own edge.

The ECO
-------

``flow/scripts/eco_plan.tcl`` (run 23) works on the run-18 routed database with these parasitics and the slow,
fast and typical corners loaded. It swaps threshold-voltage flavours only, which keep each cell's footprint and
pins, so no cell moves and no wire changes: the L flavour of the slowest cell on each path under 2 ps of setup
goes to SL, cells on each path under 6 ps of hold go one flavour slower, and the driver of any register clock
pin over 59.5 ps at typical goes one flavour faster. A swap that would break the other check is undone.
``flow/scripts/eco_apply.tcl`` then applies the list to the routed database, which keeps the router's patches.

Swaps in run 23 (``build/wau_partition/eco_changes.tcl``):

.. list-table::
   :header-rows: 1

   * - Swap
     - Count
     - For
   * - ``SDFHx1`` L to R
     - 14
     - hold at the memory write-data pins
   * - ``BUFx2`` L to R, ``BUFx3`` L to R
     - 16
     - hold at the memory write-data pins
   * - ``SDFHx1``, ``AOI21x1``, ``BUFx10`` L to SL
     - 3
     - setup in the accumulator
   * - ``BUFx12f`` L to SL
     - 1
     - clock slew in the normalizer

Result
------

The flow's report after the ECO: setup +2.8 ps, hold +7.0 ps, no register clock pin over 59.5 ps at typical.
The whole sign-off run of run 23 read setup +2.84 ps (SS) and hold +6.97 ps (FF), and passed the clock slew
in both modes. The figures come from the memories' typical-only views where a path touches a memory, so they
are estimates there.
