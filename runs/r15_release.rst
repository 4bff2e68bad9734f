=====================================
R15 and R16 release 1.0
=====================================

1. Run
======

The release run R15 built commit b5d5f0b from a fresh clone with an empty
build folder, by ``make signoff NUM_THREADS=8`` with an empty ``HOME``, once,
end to end. It took 2 h 2 min (7,334 s) on 8 threads, with other runs of the project
sharing the machine for its first hour. The parts and their results are
given below, as the run's summary printed them.

::

   tile-layout     pass    1109 s
   tile-signoff    pass     775 s  SIGNOFF PASS
   tile-views      pass      65 s
   top-layout      pass    1084 s
   top-signoff     FAIL    2879 s  SIGNOFF FAIL
   fourstate-sim   pass       1 s
   scan-shift-sim  pass      57 s
   flat-timing     FAIL     983 s
   own-checks      pass      51 s
   power-groups    pass     100 s
   handoff         pass     230 s

``signoff run --release`` was then run at both levels into folders of their
own (R16). The tile's ran once the tile's sign-off part had finished. The
top's first attempt ran beside the top's sign-off part, before that part had
written its record, and failed ``record`` besides ``slack``. It was run again
after the record was written.

::

   SIGNOFF PASS mbf_tile: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL vryheid_mbf (not signed off): 29 passed; failed: slack; not applicable: lock, frozen, rebuilt, faults

2. Tile
=======

The tile came out exactly as in R12, figure for figure, because the same
scripts ran at the same thread count: SIGNOFF PASS, setup +1.301 ns at the
slow corner, hold +0.017 ns at the fast one, 51.88% routed, DRC 0 and LVS
clean, IR drop 0.046%, 22.5 mW.

3. Top
======

The top's whole recorded sign-off run failed one item of ``slack``:

::

   FAIL  slack        41 of 42 items passed, 104 s
           fail hold/shift/fast_1p32V_m40C: -0.014431 ns (at least 0), trigger to
           u_sequencer/u_trigger_sync/g_bit[0].stage1_q$_DFF_P_/D; 1 of 3719 endpoints miss, by 0.01443 ns in all
   PASS  drc          3 of 3 items passed, 2876 s
   SIGNOFF FAIL vryheid_mbf (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, rebuilt, faults, record

The ``trigger`` input is asynchronous in ``func`` and has no hold check there.
In ``shift`` it counts from a register near the top's mean clock arrival,
and the first stage of its synchronizer is clocked 0.1 ns later. The top
flow repairs hold in ``func`` only, so no stage saw this path. R9 had
+0.004 ns on it. Hold repair under the shift constraints as well, or one
delay cell on the ``trigger`` input, would close it; neither was made
before the release.

.. table:: Top figures, R9 and R15

   ===============================  ===========  ===========
   figure                           R9           R15
   ===============================  ===========  ===========
   setup, func, slow                +0.661 ns    +1.520 ns
   hold, func, slow                 +0.210 ns    +0.115 ns
   hold, func, fast                 +0.067 ns    +0.044 ns
   hold, shift, fast                +0.004 ns    -0.014 ns
   clock latency, slow              2.452 ns     2.504 ns
   clock skew, slow                 0.518 ns     0.567 ns
   die                              7,320 x      7,320 x
                                    1,689.66 um  1,735.02 um
   placed cells                     14,228       14,852
   router and DRC markers           0 and 0      0 and 0
   static IR drop                   0.27%        0.109%
   power, workload                  115 mW       104.5 mW
   ===============================  ===========  ===========

The power fell with the tile's smaller clock tree and its own workload run
(22.5 mW a tile against 25.1 mW).

4. Flat timing and own checks
=============================

.. table:: Flat timing, R15

   =======  ======  ==========  ========
   mode     corner  setup       hold
   =======  ======  ==========  ========
   func     slow    +1.321 ns   +0.239 ns
   func     fast    +3.706 ns   +0.023 ns
   shift    slow    +16.611 ns  +0.239 ns
   shift    fast    +21.105 ns  +0.023 ns
   =======  ======  ==========  ========

``make flat-timing`` failed on two counts. The station commands of
``u_tile0``, ``u_tile1`` and ``u_tile3`` used 0.644, 0.675 and 0.615 ns of
their 0.6 ns budget, and the tile models read the station commands' setup up
to 0.092 ns above flat timing at the slow corner and the hold of the die
inputs up to 0.008 ns above it, outside the stated tolerance. Every other
group lies within its budget, and the tile sum of ``u_tile3`` uses 4.876 ns
of its 5.8 ns. The excerpts ``r15_flat_*``, ``r15_models_*`` and
``r15_clock_tree_*`` hold the tables.

.. table:: Own checks and simulations, R15

   ==============================  =====================================  ======
   check                           figure                                 result
   ==============================  =====================================  ======
   tile utilization, routed        51.88% in 51% to 52% (51.06% placed)   pass
   channels between tiles          29.76 um each, no cells                pass
   die insertion, slow             2.794 ns against 3.0 ns                pass
   tile insertion, slow            1.331 ns against 1.5 ns                pass
   spread within a tile            0.234 ns slow, 0.095 ns fast           pass
   spread of the tile means        0.049 ns slow, 0.029 ns fast           pass
   north strip spread              0.344 ns slow against 0.35 ns          pass
   south pair to the tiles         0.079 ns slow, 0.139 ns fast           pass
   top's own spread                0.567 ns slow against 0.60 ns          pass
   summed IR drop, VDD and VSS     0.128% and 0.156% against 3%           pass
   scan shift, 12 chains           every chain traced, pulser pins at 0   pass
   four-state after reset          every control output known             pass
   ==============================  =====================================  ======

Power by group at the typical corner came to 104.1 mW flat, and to 150.2 mW
with the bank SRAMs weighted by their measured idle, write and read duties
(``make power-groups``).

5. Hand-off
===========

``make handoff`` collected the set of both levels in 230 s and read every
file back. KLayout found the top-alone stream together with the tile's equal
to the flat stream on all 38 layers. OpenROAD read the abstract (1,800 x
1,425.06 um, 336 signal pins, the same pin set in all three models) and the
routed top, and OpenSTA linked, annotated and constrained both levels at
every corner in both modes, with no warning. The hold of the ``trigger``
input shows there too, at -0.016 ns in shift at the fast corner.

6. Against the README
=====================

Every figure of the README's table was taken from this run or from R16,
except the testbench figures of the top, which are those of its bench runs
inside the top's sign-off run of R15, and the synthesized sizes of R1.
