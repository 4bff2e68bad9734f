===========================================
R14 top without estimate-based input hold
===========================================

1. Flow
=======

Commit 42ac636 rebuilt the top from its floorplan with the nets into the
tiles and from the die's inputs held out of the two estimate-based hold
repairs, and every net buffered to 0.6 ns of slew. The tree builder's
repair after the tree added 137 hold buffers (218 in R13), and the repair on
extracted wires after the first route added 113 delay cells. The flow's
own extraction gave setup +1.791 ns at the slow corner and hold +0.038 ns at
the fast one. No sign-off run was made of this top. Its parasitics were
extracted by ``signoff run signoff/vryheid_mbf.toml --only parasitics``
(with an output folder of its own) for flat timing.

2. Flat timing
==============

.. table:: Flat timing, R13 and R14

   ======================  ==========  ==========
   figure                  R13         R14
   ======================  ==========  ==========
   setup, func, slow       +0.656 ns   +1.321 ns
   hold, func, slow        +0.182 ns   +0.147 ns
   hold, func, fast        +0.023 ns   +0.023 ns
   setup, shift, slow      +14.315 ns  +17.422 ns
   ======================  ==========  ==========

.. table:: Groups against their R7 budgets, ``func``, slow corner, worst tile

   ====================  =======  =========  =========
   group                 budget   R13        R14
   ====================  =======  =========  =========
   ``adc_data``          4.7 ns   4.847 ns   4.530 ns
   ``tx_code``           4.3 ns   4.167 ns   4.167 ns
   ``pt_in_*``           5.5 ns   5.811 ns   5.400 ns
   ``pt_out_*``          5.2 ns   5.002 ns   5.053 ns
   ``seq_*``, ``dly_*``  0.6 ns   1.025 ns   0.697 ns
   ``rst_n``             2.7 ns   2.867 ns   2.050 ns
   ``sum_*``             5.8 ns   4.606 ns   5.732 ns
   ====================  =======  =========  =========

The die inputs and the reset came back within budget. The station commands
of ``u_tile0`` and ``u_tile1`` stayed over, at 0.697 and 0.617 ns. The worst,
``dly_code[6]`` of ``u_tile0``, leaves ``u_station0`` through an
``sg13g2_buf_8`` onto 0.164 pF of wire, because its register sits at the
far side of the 400 um station.

3. Models
=========

The comparison of the tile models with flat timing left the command group
0.136 to 0.165 ns pessimistic in setup at the slow corner, now that the top
keeps the pins' slews below 0.6 ns while the models took those inputs behind
an ``sg13g2_buf_1``. At the die inputs of ``adc_data`` and ``pt_in_*`` one
tile each read 0.004 and 0.006 ns of hold more than flat timing, and the
reset hold of one tile 0.101 ns less.

4. Fix
======

Commit dbde57a keeps the station registers that drive tile pins to a region
at the foot of each station, above the tile's north pin corridor, and commit
18992f1 takes every input's setup constraint of the models behind
``sg13g2_buf_4``. The release run was built from b5d5f0b, which holds both.
