=====================================
R3 and R4 top placement
=====================================

1. Floorplan
============

The die follows from the tile's measured outline (1,800 x 1,379.7 um), the
30 um channels, the 15 um margin rows and a north strip sized for the
profile SRAMs and the logic between them (commit c44e6c5).

::

   floorplan: die 7320.00 x 1689.66 um (4.33 to 1), channel 29.76 um, north strip 294.84 um

The die is 4.33 to 1, against about 4 to 1 in the plan, because the tile came
out wider and less tall than the first estimate at the same utilization.

2. Congestion
=============

The first trial global route (R3) overflowed on Metal3 in 1,723 places along
the east margin row. Tie cells and repair buffers created after the output
stage's fence was placed had been legalized into the narrow row beside the
``beam_*`` and ``pt_out_*`` pins. Cells created inside a fence now join it,
and the second route (R4) had no overflow (Metal3 23%, Metal5 11% used).

3. Result
=========

.. table:: Placed top

   ========================  ===========
   figure                    value
   ========================  ===========
   setup WNS                 +1.184 ns
   worst clk path            +1.275 ns
   worst pclk path           +6.85 ns
   cells of own logic        12,197
   ========================  ===========

The worst path is the asynchronous bound from ``rst_n`` to ``tx_code``. Tile
internals are timed only through the tile's Liberty model.

4. Open
=======

Antenna cells cannot sit beside the ``pt_in`` pins of tiles 1 to 3, because
the channels carry no rows. Hold was not analysed at this stage.
