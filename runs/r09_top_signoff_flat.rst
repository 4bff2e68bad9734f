=========================================
 R9 and R10 top sign-off and flat timing
=========================================

1. Flow
=======

The views of the rebuilt tile (R8) differ from those of R5, so the top was
rebuilt from its floorplan through placement, the clock trees, hold repair,
routing and GDS (``make vryheid_mbf-gds``, commit 3addfdc), in 10 minutes on
4 to 6 threads. Synthesis was not repeated, because its inputs kept their
content. Routing ended with 0 router and 0 antenna violations, and the
flow's own extraction gave setup +0.971 ns at the slow corner and hold
+0.051 ns at the fast corner.

2. Sign-off of the top (R9)
===========================

The whole recorded run, ``signoff run signoff/vryheid_mbf.toml --record``,
gave SIGNOFF PASS with 30 checks passing, in 51 minutes with 12 cores, of
which ``drc`` took 2,853 s. The check ``levels`` read the tile's PASS run of
R8 on the same GDS.

::

   PASS  drc          3 of 3 items passed, 2853 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS vryheid_mbf: 30 passed; not applicable: frozen, rebuilt, faults, record

.. table:: Top before and after the rebuild

   ===============================  ===========  ===========
   figure                           R6           R9
   ===============================  ===========  ===========
   setup, func, slow                +0.644 ns    +0.661 ns
   hold, func, slow                 +0.235 ns    +0.210 ns
   hold, func, fast                 +0.069 ns    +0.067 ns
   hold, shift, fast                +0.006 ns    +0.004 ns
   clock latency, slow              2.452 ns     2.452 ns
   clock skew, slow                 0.515 ns     0.518 ns
   port register skew               0.413 ns     0.417 ns
   placed cells                     14,267       14,228
   router and DRC markers           0 and 0      0 and 0
   static IR drop                   0.27%        0.27%
   power, workload                  115 mW       115 mW
   ===============================  ===========  ===========

The worst hold path at the top is the ``trigger`` input into the first stage
of its synchronizer in shift at the fast corner, +0.004 ns against the
top's own mean clock arrival, which leaves out the tiles' registers. In flat
timing, whose mean includes them, the least hold slack is +0.069 ns.

3. Flat timing (R10)
====================

``make flat-timing`` on the outputs of R8 and R9 met every target, and
every tile port group lay within its new budget in all four contexts. The
least margin is that of ``sum_*`` of ``u_tile3``, 5.707 ns against 5.8 ns.

.. table:: Flat timing, R10

   =======  ======  ==========  ========
   mode     corner  setup       hold
   =======  ======  ==========  ========
   func     slow    +0.661 ns   +0.226 ns
   func     fast    +3.766 ns   +0.069 ns
   shift    slow    +15.522 ns  +0.226 ns
   shift    fast    +20.826 ns  +0.069 ns
   =======  ======  ==========  ========

The script was seen to fail once, on a copy of the tile SDC with the
``adc_data`` budget cut to 4.0 ns, where it flagged the group in all four
tiles and exited with an error.

4. Own checks and simulations
=============================

The results of ``make own-checks``, ``make scan-shift-sim`` and ``make
fourstate-sim`` on R8 and R9 are listed below.

.. table:: Own checks, R8 and R9

   ==============================  =====================================  ======
   check                           figure                                 result
   ==============================  =====================================  ======
   tile utilization, routed        54.00% against 52%                     fail
   channels between tiles          29.76 um each, no cells                pass
   die insertion, slow             2.692 ns against 3.0 ns                pass
   tile insertion, slow            1.216 ns against 1.5 ns                pass
   spread within a tile            0.160 ns slow, 0.082 ns fast           pass
   spread of the tile means        0.045 ns slow, 0.018 ns fast           pass
   ``pclk`` spread                 0.008 ns slow, 0.006 ns fast           pass
   summed IR drop, VDD and VSS     0.33% and 0.15% against 3%             pass
   scan shift, 12 chains           every chain traced, pulser pins at 0   pass
   four-state after reset          every control output known             pass
   ==============================  =====================================  ======

The top's own ``clk`` registers spread over 0.518 ns at the slow corner. No
limit is set for that figure, and sign-off holds the registers on port
paths within its own bound.

5. Probe with a stricter antenna deck
=====================================

A copy of the kit's antenna deck that gives no credit for a diode joined only
by a higher metal was run on the top's GDS in 8 minutes. It found one gate
in each of the two east element SRAMs of the tile, beside their ``A_CLK``
and ``A_MEN`` pins, at cumulative ratios of 203.3 and 216.4 against 200,
with 180 of it on Metal4. The net was not traced further. The kit's own deck
and sign-off pass. The finding is listed in ``signoff/pending``.

6. Not checked
==============

The top's GDS holds the tile's layout merged in, so it is also the flat GDS;
no stream of the top without the tile's layout is written.
