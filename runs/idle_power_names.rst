Idle power on the final netlists
================================

The partition's final netlist holds 63,188 flat escaped names that contain the hierarchy divider, such as the
clock buffer ``\clkbuf_0_u_slice/_0565_`` and the nets of the flattened slice. Verilator writes them into the
SAIF as they stand, and OpenSTA 3.1.0 stops on the first of them with error 169. A small netlist with one such
buffer showed that the SAIF reader takes neither a ``/`` nor a backslash in a name, whether escaped, quoted or
under another ``DIVIDER`` header, while a period, ``$`` and ``[`` pass::

    Error: 169 c.saif line 14,

Leaving the names out of the activity annotated 32.7% of the pins, under the script's floor of 95%.

``scripts/idle_power.py`` now writes copies of both netlists and both typical SPEF files under
``build/measure/idle_power/renamed`` in which each such name has a period in place of the divider, the form
that synthesis already gives flattened names at the top. The simulation and OpenSTA both read these copies, so
the SAIF, the netlist and the parasitics use the same names. The script stops on a renamed name that meets one
already present in the netlist or in the SPEF name map, and on a renamed SPEF name that the netlist lacks. A
vectorless ``report_power`` with the parasitics gave the same figures on the original and the renamed files,
and neither read of the SPEF gave a warning. Reused activity must now come from the same gate-level model.

The run read the final netlists and typical parasitics of run 23 (partition) and run 24 (top) from their
sign-off folders. The gate-level model took 17 minutes to build with four jobs, and the whole run took 38 minutes. The workload
passed on the final netlists at 3.115 keys per cycle::

    busy: 109.440 mW standard cells, 65.220 mW macros left out, 100.0% of pins annotated, 637.0 to 9979.3 ns
    idle: 8.164 mW standard cells, 8.412 mW macros left out, 100.0% of pins annotated, 10177.8 to 12158.1 ns
    IDLE POWER PASS: idle 8.164 mW against full load 109.440 mW of standard-cell power: 7.5% (limit 15%)

================================  ==============  ==========  ==========  ===========
Netlists                          Pins annotated  Busy (mW)   Idle (mW)   Idle share
================================  ==============  ==========  ==========  ===========
synthesized, without parasitics   563,731 (100%)  not kept    1.854       3.6%
final, divider names left out     32.7%                                   not measured
final, names renamed              674,124 (100%)  109.440     8.164       7.5%
================================  ==============  ==========  ==========  ===========

The synthesized netlists have no clock tree, and the busy figure of that earlier run was not kept. The figures
are at the typical corner. The kit has one set of extraction rules, so the typical
parasitics are the same as the slow ones. The macros are left out of the share.
