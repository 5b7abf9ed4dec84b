Router markers at stacked memories
==================================

Detailed routing of the partition in run 16 ended with 2 markers after 64 iterations, both of the same kind::

    violation type: Metal Spacing
        srcs: net:bank1_value_read\[0\] inst:u_bank1_key/u_macro
        bbox = (39.4300, 84.5760) - (39.4540, 84.6240) on Layer M4
    violation type: Metal Spacing
        srcs: net:bank0_value_read\[0\] inst:u_bank0_key/u_macro
        bbox = (17.2360, 84.5760) - (17.2600, 84.6240) on Layer M4

The key and value memories of a bank were stacked with no gap. ``rd_out[0]`` of ``fakeram_256x128`` lies
0.048 um above the memory's lower edge (its LEF pin is ``RECT 0.000 0.048 0.024 0.072``), and the memory's
obstruction covers its whole outline on M1 to M4. The wire into the value memory's lowest pin therefore runs
within the 0.024 um M4 spacing of the key memory below it, and no route exists.

``flow/scripts/macro_place.tcl`` now leaves six M4 tracks (0.288 um) between stacked memories. The column grows
from 168.0 to 168.288 um inside a 180.36 um core, and no other part of the floorplan moves. Run 17 is the same
partition with the gap.
