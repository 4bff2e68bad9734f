=====================================
R1 tile synthesis and fine phases
=====================================

1. Purpose
==========

The first synthesis of the full tile sets ``FINE_PHASES``, which moves the
tile's size more than any other parameter. The planned value 8 was
synthesized first, with the kit's slow Liberty, hierarchical synthesis and
the area script of ABC (``make mbf_tile-synth``, commit 7fcc785).

2. Result
=========

The lines below are from ``synth_stat.txt``.

::

      1457 7.14E+04   sg13g2_dfrbpq_1
     15480 1.26E+06 cells

The tile has 15,480 cells including its four SRAMs, 806 of them buffers, and
201,250 um2 of standard cells. This is within 3% of the planned 15,000, so
P = 8 was kept. P = 4 would remove about one bit from every interpolation
stage (about 700 cells) and P = 16 would add about as many, moving the count
away from the plan in both cases.

The top's own logic synthesized to 8,235 cells (353 buffers, 1,482
flip-flops, 135,133 um2), against an estimate of 13,000. The estimate counted
port buffers, hold cells and tie cells that only appear at placement, where
the count is 12,197.

3. Not checked
==============

P = 4 and P = 16 were not synthesized. The figures above for them are
estimates from the widths of the interpolation stages.
