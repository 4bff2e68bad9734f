=====================================
R2 tile placement
=====================================

1. Floorplan
============

The core was sized from the synthesized cell area, the area that scan
replacement adds and the four SRAMs, at 52% utilization. The vertical gap
between the SRAM pairs was sized for the 140 north pins on Metal4 plus 10 um
keep-outs. The lines below are from ``floorplan.log`` (commit 3ab1442).

::

   Tile cells          201250 um2 (scan twins add 21149 um2)
   Tile macros        1055785 um2
   Tile core       1792.32 x 1372.14 um, band 699.22 um, gap 223.36 um

2. Result
=========

Placement with scan flops reached a setup slack of +1.408 ns. The worst
path is the SRAM read into its register at the macro pins, at 7.66 ns. Hold
misses (worst -0.414 ns with ideal clocks) are all at SRAM address and data
pins, as planned. A trial global route showed no overflow (Metal2 25.7%,
Metal3 19.5% used).

.. table:: Placed tile

   ====================  ==============
   figure                value
   ====================  ==============
   utilization           52.75%
   setup WNS             +1.408 ns
   hold, ideal clocks    -0.414 ns
   SRAM pins short       119 of 308
   ====================  ==============

Two rows along each SRAM pin edge are reserved for the hold delay cells. With
ideal clocks 119 cells are needed; with the SRAM clock 0.3 ns late, 498. The
reserved rows hold about 1,000.

3. Open
=======

Tie cells for the unused reset pins of the flip-flops (1,457) were placed
partly in the reserved rows. The views written from this database have no
clock tree, so the top's timing of tile paths is an estimate.
