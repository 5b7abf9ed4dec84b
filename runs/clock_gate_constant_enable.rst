Clock gate with a constant enable
=================================

After an RTL update the partition stopped at the flow's check in global placement::

    Warning: There are 8 unconstrained endpoints.
      u_slice/u_accumulator/weight[0]$_DFFE_PP_/D
      ...
      u_slice/u_accumulator/weight[7]$_SDFFCE_PN0P_/D
    Error: global_place.tcl, 24 Flow integrity: 8 unconstrained endpoints

The fan-in of ``weight`` starts at the ``scaled_score`` registers of the score unit, which are clocked through a
clock gate that synthesis had inferred::

    u_slice/u_score/_2573_ ICGx1_ASAP7_75t_R {ENA<-u_slice/_1126_/H TIEHIx1_ASAP7_75t_L} {SE<-u_slice/u_score/_2575_/L TIELOx1_ASAP7_75t_L}

The score unit loads ``scaled_score`` under an enable port, and the slice ties that port high. The partition is
synthesized with its hierarchy kept, so ``clockgate`` saw a register enable inside the module and inserted a
gate, and the constant appeared only at the parent. OpenSTA passes no clock edge through a gate whose enable is
held at 1, so the registers behind it were unclocked and their fan-out untimed.

Synthesis now runs with ``-hieropt`` (``SYNTH_OPT_HIER = 1``), which carries constants across the kept module
boundaries before clock gates are inferred. The constant enable then disappears and so does its gate.

=====  =====================  ======================  ==================
Run    Synthesis              Cells at synthesis      Flow check
=====  =====================  ======================  ==================
9      hierarchy kept         41,196                  8 unconstrained
10     with ``-hieropt``      35,513                  passed
=====  =====================  ======================  ==================

The constants that now cross the hierarchy also removed logic elsewhere, which is most of the 5,683 cells. The
partition then placed with a worst setup slack of +17.3 ps and no SLVT cell (run 10 in the table of runs).
