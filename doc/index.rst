Thirsk-WAU
==========

Thirsk-WAU is the dilated window attention unit of a lidar detection
accelerator, built in ASAP7 at 1.06 GHz. It scatters the pillar tokens of a
32 by 32 BEV tile into eight key and value banks, expands each query into a
local or dilated 8 by 8 window, and scores the occupied keys of the window
in four attention slices with an online softmax. Four copies of one hardened
partition hold the banks and slices, and a central spine holds the crossbar,
the window logic, the bitmap and the control.

:doc:`spec` gives the function, the arithmetic and the implementation, and
:doc:`interface` gives what you see at the ports and registers. Read
:doc:`integration` when you place the block on a chip, and
:doc:`implementation` for how the layout is built and signed off.
:doc:`design_review` lists the faults found in the plan and the test, if
any, that covers each, and :doc:`model` describes the reference model and the
rates it measures.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   implementation
   design_review
   model
