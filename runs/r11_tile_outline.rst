==============================================
R11 and R12 tile on the outline for 52% routed
==============================================

1. Changes
==========

The floorplan of commit 5b64a9c sizes the tile's core for the routed tile.
It adds the growth of each cell class measured on R8 to the synthesized
cells and takes the fewest rows that hold 52%, which gives a core of
1,792.32 x 1,417.50 um (375 rows) in a 1,800 x 1,425.06 um outline. The
register tree's leaves were cut from ``sg13g2_buf_16`` to ``sg13g2_buf_4``
and its inner stages to ``sg13g2_buf_8``, because the tree builder took the
largest buffer for every stage. A trial of that tree on R8's placement gave
the figures below.

.. table:: Clock tree of R8's placement

   ===========================  ==============  ================  ==================
   tree                         clock cells     hold cells (CTS)  register latency
   ===========================  ==============  ================  ==================
   all ``sg13g2_buf_16`` (R8)   16,012 um2      462               1.653 ns
   buffer list of _8 and _4     7,789 um2       552               1.377 ns
   leaves and inner stages cut  6,439 um2       423               1.755 ns
   ===========================  ==============  ================  ==================

With a buffer list the tree builder also built the SRAM branch of smaller
buffers, which then clocked the SRAMs after the registers and asked for more
hold cells. Cutting the stages after the tree keeps the SRAM branch and the
root.

2. R11, first rebuild
=====================

``make mbf_tile-gds`` rebuilt the tile from its floorplan. The route stage
stopped after its fifth round of antenna repair with one net of
``g_element[0]`` still at a cumulative ratio of 270.6 against 200, because
each new route took the wire around the new diode. The stage now allows
eight rounds, with a ratio margin of 50 from the third one, and the next
route ended with 0 antenna violations and 0 router markers after six rounds.

The whole recorded sign-off run of R11 failed one check:

::

   FAIL  electrical   17 of 19 items passed, 41 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst g_element[2].u_element/u_bank/u_macro/A_DIN[53]
           0.6472 ns (at most 0.5952), g_element[2].u_element/u_bank/u_macro/A_DIN[52] 0.6193 ns (at most 0.5952)

Both pins were driven by placement buffers (``sg13g2_buf_1``) about 230 um
west of the pin, over 0.073 pF of wire. The trial route read 0.583 and
0.558 ns there, below the limit, and sign-off scales the capacitance by 1.12
at the slow corner. The hold stage now upsizes to ``sg13g2_buf_4`` every
buffer that drives an SRAM input above 85% of its limit on the trial route.
It found three.

3. R12, rebuild from hold repair
================================

The rebuild from the hold stage took 14 minutes on 8 threads. The whole
recorded run, ``signoff run signoff/mbf_tile.toml -j 8 --record`` at commit
5b64a9c, gave SIGNOFF PASS with 29 checks, in 15 minutes.

::

   PASS  drc          3 of 3 items passed, 830 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS mbf_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Tile before and after the new outline

   ===============================  ===========  ===========
   figure                           R8           R12
   ===============================  ===========  ===========
   setup, func, slow                +1.121 ns    +1.301 ns
   hold, func, fast                 +0.068 ns    +0.017 ns
   hold, func, slow                 +0.278 ns    +0.267 ns
   setup, shift, slow               +16.59 ns    +16.62 ns
   clock latency, slow              1.391 ns     1.505 ns
   clock skew                       0.160 ns     0.234 ns
   port register skew               0.128 ns     0.181 ns
   core                             2,459,314    2,540,614 um2
   utilization, placed              52.75%       51.06%
   utilization, routed              54.00%       51.88%
   clock tree cells                 16,012       6,526 um2
   hold delay cells                 758          707
   placed cells                     19,552       19,545
   router and DRC markers           0 and 0      0 and 0
   static IR drop                   0.065%       0.046%
   power, workload                  25.1 mW      22.5 mW
   ===============================  ===========  ===========

The smaller tree costs 0.11 ns of latency and 0.07 ns of skew, and saves
2.6 mW. The power of R12 comes from the tile's own testbench, whose
workload replaced that of the top-level bench. The least hold slack, at the
fast corner, is the input of ``g_element[1]``'s SRAM from ``read_q[0]``,
whose clock branch carries nine balancing buffers.
