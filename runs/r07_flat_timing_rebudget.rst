=====================================
R7 flat timing and the tile rebudget
=====================================

1. Run
======

``flow/flat_timing.tcl`` read the netlists and extracted parasitics of the
tile's recorded sign-off run (R5) and the top's first whole sign-off run
(R6), linked them in OpenSTA with each tile's SPEF read under its instance
path, and timed both modes at the slow and fast corners. For every port
group of every tile it reports the worst time spent outside the tile,
counted from the mean clock arrival at that tile's registers, as the tile's
budgets are.

2. Result
=========

Flat timing had no negative slack in any context.

.. table:: Flat timing, R7

   =======  ======  ==========  ========
   mode     corner  setup       hold
   =======  ======  ==========  ========
   func     slow    +0.644 ns   +0.235 ns
   func     fast    +3.688 ns   +0.053 ns
   shift    slow    +15.494 ns  +0.235 ns
   shift    fast    +20.797 ns  +0.053 ns
   =======  ======  ==========  ========

Three port groups exceeded their first budgets in ``func``, in these lines
from ``build/flat/func_slow.txt``.

::

   over  adc      tile 0 in    4.521 ns  4.40 ns   3.739 ns   0.482 ns  u_tile0/adc_data[35]
   over  reset    tile 1 in    2.555 ns  2.00 ns   5.516 ns   2.710 ns  u_tile1/rst_n
   over  sum      tile 3 out   5.665 ns  3.00 ns   3.059 ns   1.099 ns  u_tile3/sum_data[19]

In ``shift``, every group that reaches a die port exceeded the 40% that the
tile had been given, by the port buffer and wire between die and tile.

3. Rebudget
===========

Every group was set once to its worst context, rounded up to 0.1 ns, plus
0.1 ns, in both modes. The table of budgets before and after is in
``doc/budgets.rst``, and the new values are in the tile's SDC and
``signoff/mbf_tile.toml`` (commit 3addfdc).

The tile's stages hash the SDC among their inputs, so the new budgets
rebuilt the tile from its floorplan (R8), and the new tile views rebuilt the
top from its floorplan (R9).

4. Not checked
==============

The first script had two faults that were found on this run and fixed
before the figures above were taken: it read the path's pins in the wrong
order, and it took the required time from a path object that carries none.
The figures above come from the corrected script only.
