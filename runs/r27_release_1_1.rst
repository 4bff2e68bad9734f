====================================================
R27 release 1.1 from one clean build, all parts pass
====================================================

1. Run
======

R27 built commit 2b202ef, the commit tagged ``v1.1``, from a fresh clone
with an empty build folder and an empty HOME, by ``make signoff
NUM_THREADS=8``, on one machine of 15 cores, started at 08:45. Beside it
ran, on one thread each: the stricter antenna deck on the flat GDS of R26's
top, and the strap-end IR probe on R26's top (section 4). Each level's
``signoff run --release`` ran in R27's own clone once that level's sign-off
part had finished, with the figures that R27 recorded in
``runs/signoff.csv``.

::

   tile-layout     pass    1336 s
   tile-signoff    pass    1565 s  SIGNOFF PASS
   tile-views      pass     451 s
   top-layout      pass    1919 s
   top-signoff     pass    6881 s  SIGNOFF PASS
   fourstate-sim   pass       1 s
   scan-shift-sim  pass     184 s
   flat-timing     pass    2003 s
   own-checks      pass      93 s
   power-groups    pass     185 s
   handoff         pass     524 s

   15,142 s in all (4 h 12 min), 8 threads

All eleven parts passed. The top's sign-off part gave ``SIGNOFF PASS
vryheid_mbf: 29 passed; not applicable: lock, frozen, rebuilt, faults,
record`` (``record`` is not applicable to a run that records), with ``drc``
at 6,874 s the longest check. The release verdicts, at commit 2b202ef on
R27's build:

::

   mbf_tile     SIGNOFF PASS mbf_tile: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   vryheid_mbf  SIGNOFF PASS vryheid_mbf: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in a clone outside the project's folder.

2. Figures against R26
======================

R26 built commit aeb0f60; commit 2b202ef differs from it in records,
documents, ``signoff/pending``, the CI's floorplan checks and the hand-off
read-back, and in no build step. The same scripts at the same thread count
on the same machine still gave a slightly different layout:

.. table:: R26 and R27

   ========================================  ==========  ==========
   figure                                    R26         R27
   ========================================  ==========  ==========
   tile placed cells                         19,850      19,853
   tile utilization, routed                  51.72%      51.72%
   tile setup, slow / hold, fast             +1.298 /    +1.302 /
                                             +0.073 ns   +0.070 ns
   tile power                                23.73 mW    23.73 mW
   top placed cells                          14,818      14,803
   top setup, slow / hold, fast              +1.471 /    +1.463 /
                                             +0.042 ns   +0.043 ns
   top port skew (bound 0.5 ns)              0.369 ns    0.368 ns
   top power                                 107.25 mW   107.27 mW
   top IR drop                               0.181%      0.179%
   flat func slow setup / hold               +1.316 /    +1.320 /
                                             +0.144 ns   +0.149 ns
   flat fast hold (func and shift)           +0.042 ns   +0.043 ns
   flat shift slow setup                     +16.515 ns  +16.656 ns
   station commands, tiles 0 to 3 (0.6 ns)   0.349 /     0.348 /
                                             0.385 /     0.393 /
                                             0.469 /     0.472 /
                                             0.393 ns    0.394 ns
   spread within a tile, slow (0.25 ns)      0.171 ns    0.174 ns
   top's own spread, slow (0.60 ns)          0.547 ns    0.546 ns
   north strip spread, slow / fast (0.35)    0.282 /     0.281 /
                                             0.128 ns    0.126 ns
   south pair to tiles, slow / fast (0.25)   0.087 /     0.093 /
                                             0.104 ns    0.107 ns
   ========================================  ==========  ==========

The tile routed three more cells and the top fifteen fewer. The ECO stage of
the top added the same 11 clock buffers and one hold cell in both runs. No
figure in the table moved by more than 0.008 ns, shift setup aside
(0.141 ns), against the up to 0.06 ns that a build on a
second machine moved (README). Every part of R26 that passed also passed
in R27. The cause of the difference between two runs at 8 threads was not
traced.

Flat timing put every tile port group within its budget and every model
group within its tolerance, in both modes at both corners; excerpts are in
``runs/excerpts/r27_*``. ``make check-clock-tree`` passed every row at both
corners; the smallest margin is 0.054 ns, the top's own spread at the slow
corner. ``make handoff`` read every copy back with each figure equal to
sign-off's.

3. Stricter antenna deck on the top
===================================

The copy of the kit's antenna deck that gives no credit for a diode joined
only by a higher metal (``signoff help closing``) ran on the flat GDS of
R26's top, tiles included, in 20 minutes on one thread, and reported no
gate over any ratio. With R24's and R26's tiles, it has now found none on
the release layout at either level. It was not run on R27's GDS.

4. Strap-end IR probe on the top
================================

``make strap-end-probe`` (new) writes the top's sign-off configuration with
one power source at each end of each TopMetal2 strap, read from the routed
DEF by ``flow/strap_end_probe.py``, and runs sign-off's ``power`` and ``ir``
checks on it into ``build/probe_ir``. On R26's top:

::

   PASS  ir           2 of 2 items passed, 131 s
           note: static, with ideal supplies: VDD at the 46 points of power.sources; VSS at the 48 points of power.sources
   drop/VDD  1.3829 % (at most 1.5), 16.6 mV at clock_leaf_122 (3318.68, 1478.43)
   drop/VSS  1.2637 % (at most 1.5), 15.2 mV at clock_spine_0 (3666, 1451.91)

Fed at their ends only, the straps keep the top within its 1.5% share, so
``signoff/pending`` loses its last row (``ir-strap-ends``) and is empty.
The earlier figure of 1.64% on VSS (top of commit b5d5f0b) was made with 46
sources on each net, whose configuration was not kept; the difference is
not traced. The script stops on a DEF without TopMetal2 stripes of either
net, as it did on a copy of R26's DEF with the stripes renamed to
TopMetal1.
