Rows in the channels between partitions
=======================================

The channels between the north and south partitions were first kept free by a hard placement blockage over
each. Global placement respected it, but detailed placement of the top (run 4) then failed its own check::

    [WARNING DPL-0004] Placed in rows check failed (198).
    [ERROR DPL-0033] detailed placement checks failed.

The 198 cells were tap and end cap cells (``TAP_TAPCELL_ROW_695_3738`` and so on) that ``tapcell`` had put into
the channel rows, which run under the blockage. ``tapcell`` does not look at placement blockages.

The blockages are gone. The rows that lie inside a channel are cut back to the spine's width before the taps are
inserted, so the channels hold no rows, taps or cells, and the spine's rows are unchanged.

==========================  ==================================
Channel treatment           Top detailed placement
==========================  ==================================
Hard placement blockage     DPL-0033, 198 taps outside rows
Rows cut back to the spine  legal
==========================  ==================================
