SLVT share of the partition
===========================

With ``ASAP7_USE_VT = LVT RVT SLVT`` and all three flavours open to ABC, the partition met timing after
detailed placement but broke the specification's limit of 28% SLVT cells::

    worst slack max 0.4
    tns max 0.0
    Cells LVT    15652   32.7%
    Cells RVT    17390   36.3%
    Cells SLVT   14845   31.0%

The netlist already held 16,468 SLVT cells of 40,904 (40%), so the share came from ABC, which maps for delay
alone and has no cost for leakage. Placement repair had diluted it to 31% with LVT buffers.

Synthesis now maps to LVT and RVT only (``SYNTH_DONT_USE_CELLS = *_ASAP7_75t_SL``), and the SLVT libraries stay
loaded, so timing repair after placement may still swap a cell to SLVT. The next run gave the figures below.
Its netlist had 40,906 cells against 40,909, so the RTL may have changed a little in between.

=====  =====================  =========  =========  ==========  ============
Run    Synthesis flavours     WNS (ps)   TNS (ps)   SLVT cells  SLVT share
=====  =====================  =========  =========  ==========  ============
5      LVT, RVT, SLVT         +0.4       0.0        14,845      31.0%
7      LVT, RVT               +2.9       0.0        0           0.0%
=====  =====================  =========  =========  ==========  ============

The top was changed alike and has 2 SLVT cells of 30,541 (run 8). Note that these slacks are at placement with ideal
clocks, so the clock tree and hold repair may still call for SLVT.
