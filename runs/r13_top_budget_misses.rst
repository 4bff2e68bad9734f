=========================================
R13 top rebuilt on the new tile outline
=========================================

1. Flow
=======

The views of the R12 tile changed the top's inputs, and the top flow of
commit ec69317 changed its clock estimate and balance target, so ``make
vryheid_mbf-gds`` rebuilt the top from synthesis. The die follows the tile at
7,320 x 1,735.02 um (4.22 to 1). The tree builder's balance stopped at
+0.269 ns at the slow corner and +0.077 ns at the fast one, estimated. The
flow's own extraction gave setup +1.237 ns at the slow corner and hold
+0.053 ns at the fast one.

The whole sign-off run of the top was started and stopped in its DRC, once
flat timing had shown the misses below. The tile of R12 with this top was
timed flat from the parasitics that the stopped run had extracted.

2. Flat timing
==============

Setup and hold were positive everywhere: +0.656 ns and +0.182 ns in
``func`` at the slow corner, +0.023 ns of hold at the fast one. The clock
offset of the tiles' registers from the top's own was +0.32 ns at the slow
corner and +0.07 ns at the fast one, as in R9 (+0.30 and +0.10). Four port
groups were over their R7 budgets.

.. table:: Groups over budget in R13, ``func``, slow corner

   ====================  =======  =========  =======================================
   group                 budget   worst      cause
   ====================  =======  =========  =======================================
   ``adc_data``          4.7 ns   4.847 ns   delay cell at the die input, 0.59 ns
   ``pt_in_*``, tile 0   5.5 ns   5.811 ns   delay cell at the die input, 0.59 ns
   ``seq_*``, ``dly_*``  0.6 ns   1.025 ns   station register at 1.14 ns of slew
   ``rst_n``, tile 1     2.7 ns   2.867 ns   fan-out buffer at 1.12 ns of slew
   ====================  =======  =========  =======================================

The delay cells at the die inputs were put in by the hold repairs of the
tree and global-route stages, which run on estimated wires. On the
extracted wires the same inputs kept +0.086 ns of hold at the fast corner
without them. The slow slews come from an ``sg13g2_sdfrbpq_1`` in
``u_station3`` driving 0.18 pF to the pin of ``u_tile3``, and an
``sg13g2_buf_1`` of the core reset tree driving 0.18 pF to ``u_tile1``,
where the tile's own hold cell on ``rst_n`` then took 0.99 ns. Both are
within the kit's transition limits, so no repair touched them.

The tile sum of ``u_tile3``, whose group had 0.093 ns left in R10, used
4.606 ns of its 5.8 ns, with one delay cell where R9 had three.

3. Fix
======

Commit 42ac636 holds the nets into the tiles and from the die's inputs
untouched in the two estimate-based hold repairs, and leaves them to the
repair on extracted wires after the first route. The top flow also buffers
every net to 0.6 ns of slew. The excerpt ``excerpts/r13_flat_func_slow.txt``
holds the flat table of this run.
