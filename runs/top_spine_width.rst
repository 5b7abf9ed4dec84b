Spine width
===========

With the spine 60 um wide (run 20), global routing of the top did not converge. After 40 minutes it was in
its 17th extra iteration to remove overflow (``GRT-0101``), with every layer derated by the platform's 25%
adjustment. The spine carries the bank and slice ports of the north partitions past the crossbar, the result
links of the south partitions to the drain, and the 443 pins of the south edge.

A trial with the same netlist and an 80 um spine (run 21) cleared all overflow after 3 extra iterations:

=====  ===========  ==================  ===========================================
Run    Spine (um)   Extra iterations    Final usage M2 / M3 / M4 / M5 / M6 / M7 (%)
=====  ===========  ==================  ===========================================
20     60           over 17, stopped    not reached
21     80           3                   17.9 / 46.2 / 20.2 / 39.3 / 18.5 / 28.2
=====  ===========  ==================  ===========================================

The spine is therefore 80 um wide (``SPINE_WIDTH`` in ``flow/wau_top/config.mk``). The die grows by 20 um in
width, and the channel between the partitions stays at its 10 um.
