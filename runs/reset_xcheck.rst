Four-state run after reset
==========================

``scripts/xcheck.sh`` simulates the top in Icarus from an all-unknown start, applies both resets for their
minimum lengths, and fails if any control output is unknown at a clock edge after the bitmap clear.

Its first run on the RTL failed. The drain's ``result_empty`` register was loaded only with a result, so it stayed
unknown after reset while ``result_valid`` was 0 (801 unknown samples after the clear). ``result_empty`` is now
reset with ``result_valid``. An earlier normalizer also held an unpacked array that Icarus could not assign whole, and the
current one holds that value in a packed vector. The run then passed::

    xcheck: control outputs first all known at clk edge 6, 0 unknown samples after the clear
    XCHECK PASS
