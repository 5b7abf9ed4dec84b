Scan enable buffering
=====================

The first partition run with stitched chains (run 14) reached global placement with a setup WNS of -1,438.6 ps
and a TNS of -1,975,541 ps. Every failing path started at ``scan_en``::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: bank_address_reg[15]$_DFF_P_
       472.00  472.00 v input external delay
        54.83  527.96 v input5661/Y (BUFx2_ASAP7_75t_L)
        62.40  593.40 v load_slew1399/Y (BUFx16f_ASAP7_75t_R)
        49.89  648.24 v load_slew1398/Y (BUFx16f_ASAP7_75t_R)
        ...                      (164 buffers in one line)
     -1438.55   slack (VIOLATED)

``scan_en`` drives the scan enable of all 4,048 scan flops and the test pin of every clock gate. The timing-driven
global placement of this OpenROAD build keeps the buffers of its own ``repair_design`` pass (``RSZ-0038``,
1,244 buffers in 381 nets), and that pass buffers a net with thousands of loads as one chain of 164
``BUFx16f`` cells. ``repair_design -buffer_gain`` is deprecated in this build and failed with ``EST-0104``.

The fix is in ``flow/scripts/global_place.tcl`` and ``flow/scripts/scan.tcl``. During global placement the
scan nets are ``dont_touch`` and ``scan_en`` is a false path, so placement neither buffers nor weights them.
After placement ``scan_enable_tree`` cuts the loads into clusters of 20 along a serpentine, drives each from a
``BUFx4`` at its centre, and repeats with ``BUFx8`` and clusters of 12 until 16 loads or fewer remain.

=========  ================================  ===================  ==================
Run        Scan enable buffering             Buffers              WNS after global placement
=========  ================================  ===================  ==================
14         placement's ``repair_design``     164 in one chain     -1,438.6 ps
15         own tree                          223 in 3 levels      -10.4 ps
=========  ================================  ===================  ==================

The functional constraints hold ``scan_en`` at 0 since run 16, so sign-off times the scan enable in shift
only. The flow still times it, for hold, and drops its setup.
