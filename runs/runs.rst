=====================================
Vryheid-MBF runs
=====================================

1. Run table
============

Each row is one run of the flow that decided something. Timing is at the
slow corner with 5% OCV and 300 ps setup uncertainty, with ideal clocks before
the clock tree. Hold is at the slow corner. Overflow is from a global route.
The commit is the one whose files the run used. R3 ran on scripts that were
changed before they were committed.

.. table:: Runs

   ====  ============  =======  ============  ========  =======  ========  ========  =====  ===========================
   run   level         commit   stage         WNS (ns)  TNS      hold      overflow  DRC    area
   ====  ============  =======  ============  ========  =======  ========  ========  =====  ===========================
   R1    mbf_tile      7fcc785  synthesis     \-        \-       \-        \-        \-     15,480 cells, 201,250 um2
   R2    mbf_tile      3ab1442  placement     +1.408    0.000    -0.414    0         \-     52.75% of 2,459,314 um2
   R3    vryheid_mbf   \-       placement     +1.184    0.000    \-        1,723     \-     83% of the core
   R4    vryheid_mbf   c44e6c5  placement     +1.184    0.000    \-        0         \-     83% of the core
   R5    mbf_tile      5c457b8  sign-off      +1.222    0.000    +0.047    0         0      54.0%, 19,518 cells
   R6    vryheid_mbf   \-       routed        +0.957    0.000    +0.051    0         0      7,320 x 1,690 um die
   ====  ============  =======  ============  ========  =======  ========  ========  =====  ===========================

Records of the runs are in ``r01_tile_synthesis.rst``,
``r02_tile_placement.rst``, ``r03_top_placement.rst`` and
``r05_tile_route_signoff.rst``. R6 is the first routed top, timed by the
flow's own extraction (``reports/final.rpt``) and not yet by sign-off; its
figures are estimates, and its stages are those of the commit that adds
this row.
