=====================================
R8 tile rebuilt with the new budgets
=====================================

1. Flow
=======

The new port budgets of commit 3addfdc changed the tile's SDC, which every
tile stage hashes among its inputs, so ``make mbf_tile-views`` rebuilt the
tile from its floorplan through placement, the clock tree, hold repair,
routing and fill, and wrote new views one corner per session. The run took
15 minutes on 4 threads. The tile's netlist, floorplan and scripts were
unchanged.

2. Sign-off
===========

The whole recorded run, ``signoff run signoff/mbf_tile.toml --record``,
gave SIGNOFF PASS with 28 checks passing, in 13 minutes with 6 cores, most
of it in ``drc`` (738 s).

.. table:: Tile before and after the rebudget

   ===============================  ===========  ===========
   figure                           R5           R8
   ===============================  ===========  ===========
   setup, func, slow                +1.222 ns    +1.121 ns
   hold, func, fast                 +0.047 ns    +0.068 ns
   hold, func, slow                 +0.263 ns    +0.278 ns
   setup, shift, slow               +19.80 ns    +16.59 ns
   clock latency, slow              1.391 ns     1.391 ns
   clock skew                       0.164 ns     0.160 ns
   port register skew               0.130 ns     0.128 ns
   utilization                      54.0%        54.0%
   placed cells                     19,518       19,552
   router and DRC markers           0 and 0      0 and 0
   static IR drop                   0.08%        0.065%
   power, workload                  25.2 mW      25.1 mW
   ===============================  ===========  ===========

The worst setup path is the SRAM read into ``read_q`` in both runs, which
no budget touches, so its 0.1 ns loss comes from the rebuilt placement. In
shift the worst path starts at ``rst_n``, whose budget rose from 16.0 to
19.3 ns, and its slack fell by 3.2 ns.

3. Not checked
==============

The utilization of 54.0% is above the 52% target (``make
check-utilization``). It is listed in ``signoff/pending``.
