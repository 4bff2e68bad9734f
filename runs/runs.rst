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
   R5    mbf_tile      5c457b8  sign-off      +1.222    0.000    +0.263    0         0      54.0%, 19,518 cells
   R6    vryheid_mbf   b7d7278  sign-off      +0.644    0.000    +0.235    0         0      83.0%, 7,320 x 1,690 um die
   R7    both, flat    3addfdc  flat timing   +0.644    0.000    +0.235    \-        \-     R5 tile in R6 top
   R8    mbf_tile      3addfdc  sign-off      +1.121    0.000    +0.278    0         0      54.0%, 19,552 cells
   R9    vryheid_mbf   3addfdc  sign-off      +0.661    0.000    +0.210    0         0      83.0%, 14,228 cells
   R10   both, flat    3addfdc  flat timing   +0.661    0.000    +0.226    \-        \-     R8 tile in R9 top
   R11   mbf_tile      5b64a9c  sign-off      \-        \-       \-        0         0      failed: two SRAM input slews
   R12   mbf_tile      5b64a9c  sign-off      +1.301    0.000    +0.267    0         0      51.88%, 19,545 cells
   R13   vryheid_mbf   ec69317  flat timing   +0.656    0.000    +0.182    \-        \-     four groups over budget
   R14   vryheid_mbf   42ac636  flat timing   +1.321    0.000    +0.147    \-        \-     north group over budget
   R15   both          b5d5f0b  release       +1.520    0.000    -0.014    0         0      tile 51.88%, top 14,852 cells
   R16   both          b5d5f0b  --release     +1.520    0.000    -0.014    \-        0      tile PASS, top FAIL (hold)
   R17   vryheid_mbf   19661c5  sign-off      +1.517    0.000    +0.038    0         0      top PASS, 14,854 cells
   R18   both          3b7a646  sign-off      +1.485    0.000    +0.039    0         0      failed: SRAM slews, port skew
   R19   mbf_tile      cb44bae  sign-off      +1.312    0.000    +0.050    0         0      51.82%, tile PASS (not taken)
   R20   mbf_tile      \-       sign-off      +1.291    0.000    -0.008    0         0      failed: one SRAM input hold
   R21   mbf_tile      22ed2d6  sign-off      +1.331    0.000    +0.076    0         \-     failed: spare net names
   R22   vryheid_mbf   22ed2d6  sign-off      +1.458    0.000    +0.004    \-        \-     four groups; port skew 0.162 ns
   R23   both          b092a18  release       +1.331    0.000    -0.001    0         \-     tile PASS, top hold -1.4 ps
   R24   mbf_tile      aeb0f60  sign-off      +1.310    0.000    +0.075    0         0      51.72%, 19,856 cells, PASS
   R25   vryheid_mbf   \-       sign-off      +1.449    0.000    +0.020    \-        \-     ECO stage on R23's top, four groups
   R26   both          aeb0f60  release       +1.298    0.000    +0.042    0         0      both PASS (--release), 51.72%
   R27   both          2b202ef  release       +1.302    0.000    +0.043    0         0      all 11 parts pass; --release PASS
   R28   both          e42ca44  layout, x2    +1.309    0.000    +0.077    0         0      tile PASS twice, equal GDS
   R29   vryheid_mbf   f860fa1  ECO           +0.508    \-       +0.478    0         \-     first wiring, read via island 9
   R30   vryheid_mbf   ac038f2  ECO sign-off  +1.889    \-       +0.404    0         \-     11 spares, frozen PASS
   R31   both          6e96bca  release       +1.309    0.000    +0.041    0         0      all 12 parts pass; --release PASS
   R32   both          c73b401  flat timing   +1.309    0.000    +0.041    0         0      R31's GDS; reset bounds pass
   ====  ============  =======  ============  ========  =======  ========  ========  =====  ===========================

Records of the runs are in ``r01_tile_synthesis.rst``,
``r02_tile_placement.rst``, ``r03_top_placement.rst``,
``r05_tile_route_signoff.rst``, ``r06_top_route_signoff.rst``,
``r07_flat_timing_rebudget.rst``, ``r08_tile_rebudget_signoff.rst``,
``r09_top_signoff_flat.rst``, which also covers R10,
``r11_tile_outline.rst`` (R11 and R12), ``r13_top_budget_misses.rst``,
``r14_top_hold_slew.rst``, ``r15_release.rst`` (R15 and R16) and
``r17_r18_models_shift_hold.rst`` (R17 to R19) and
``r20_r23_release_1_1.rst`` (R20 to R23) and ``r24_r26_release_1_1.rst``
(R24 to R26) and ``r27_release_1_1.rst`` (R27) and
``r28_r30_group_done.rst`` (R28 to R30) and ``r31_release_1_2.rst``
(R31) and ``r32_reset_bounds.rst`` (R32). For R29 and R30 the WNS and hold
columns are those of the new paths of the change on the flow's extraction.
For R31 and R32 the WNS is the tile's
and the hold the changed top's, both from sign-off; R32's layout parts ran
at 1a7a94e and b9a4877, on the same inputs. For R15 to R18 the hold
column is the top's worst, at the fast corner. R18 and R19 ran on
experimental commits that were not merged; their record describes the
changes. From R5 on, timing is
the sign-off run's, with propagated clocks and extracted parasitics. R7 was
timed with the flat timing script of commit 3addfdc on the outputs of R5
and R6. The recorded figures of R8 and R9 are in ``signoff.csv``.
