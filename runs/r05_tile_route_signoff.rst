=====================================
R5 tile routing and sign-off
=====================================

1. Flow
=======

The placed tile was taken through chain stitching, the clock tree, hold
repair on a trial route, global and detailed routing, fill and GDS
(``make mbf_tile-final``, stages of commit 5c457b8). The clock tree clusters
at most eight sinks per leaf, as the kit's fanout limit requires. Hold was
repaired from the parasitics of a trial route with both corners loaded, so
the delay cells land in the rows reserved along the SRAM pin edges.

The lines below are from ``hold.rpt``.

::

   Hold on the trial route before repair, slow and fast
   clk                                    -0.089
   clk                                    -0.068

   After 208 delay cells, without parasitics on their wires

2. Sign-off
===========

The whole sign-off run of the routed tile (``signoff run
signoff/mbf_tile.toml``) passed every check but ``record``, which needs a
first run with ``--record``. The recorded run that followed gave SIGNOFF
PASS, and its figures are in ``runs/signoff.csv``. The first run before it failed ``equiv`` and
``rtl`` because scan was not declared as inserted, and ``structure`` because
the two dropped bits of each delay byte were not listed. Both were
configuration faults and were fixed in ``signoff/mbf_tile.toml``.

.. table:: Routed tile at sign-off

   ===============================  ===========
   figure                           value
   ===============================  ===========
   setup, func, slow                +1.222 ns
   hold, func, fast                 +0.047 ns
   hold, func, slow                 +0.263 ns
   setup, shift, slow               +19.80 ns
   clock latency, slow              1.391 ns
   clock skew                       0.164 ns
   port register skew               0.130 ns
   utilization                      54.0%
   placed cells                     19,518
   router and DRC markers           0 and 0
   static IR drop                   0.08%
   power, workload                  25.2 mW
   mutants caught                   96.7%, 80% control
   coverage, lines and branches     100%, 95.5%
   ===============================  ===========

The utilization rose from 52.75% at placement to 54.0% with the clock tree,
the hold cells and the scan buffers.

3. Not checked
==============

The IR drop figure is the tile's own, fed at its TopMetal1 pins; the drop of
the top's grid comes on top and is not yet computed.
