==============================================================
R31 release 1.2 from one clean build, the changed top included
==============================================================

1. Run
======

R31 built commit 6e96bca from a fresh clone with an empty build folder and
an empty HOME, by ``make signoff NUM_THREADS=8``, on one machine of 15
cores, started at 23:54. The build made the base of both levels from the
release 1.1 RTL and then wired the ``GROUP_DONE`` change on the routed top
from its spares (``eco/group_done.tcl``), and every part after the base
layout judged the changed top.

::

   tile-layout     pass    2018 s
   tile-signoff    pass    1817 s  SIGNOFF PASS
   tile-views      pass     497 s
   top-layout      pass    2279 s
   eco-layout      pass     334 s
   eco-signoff     pass    7515 s  SIGNOFF PASS
   fourstate-sim   pass       1 s
   scan-shift-sim  pass     203 s
   flat-timing     pass    2003 s
   own-checks      pass     117 s
   power-groups    pass     234 s
   handoff         pass     756 s

   17,774 s in all (4 h 56 min), 8 threads

Beside it ran, on the same build: each level's ``signoff run --release``
(the tile's at 4 threads once its sign-off part had passed, the changed
top's at 6 threads once its layout part had passed, side by side with the
top's sign-off part), the stricter antenna deck on the changed flat GDS (1
thread), the tile testbench work of section 5 (3 threads, during the tile's
layout) and a tile sign-off run of the later commit 8e05dc7 on R31's tile
layout (3 threads). Later, the CI script ran at the lowest priority on a
clone of 8e05dc7, and the parts after the top's sign-off were run once more
on a copy of the build (section 4). Their load slowed the parts beside
them. The top's sign-off part took 7,515 s, of which ``drc`` took 7,503 s,
most of it in the deck's extra rules, which run on one core each.

2. Verdicts
===========

The two sign-off parts of ``make signoff``:

::

   mbf_tile         SIGNOFF PASS mbf_tile: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   vryheid_mbf_eco  SIGNOFF PASS vryheid_mbf_eco: 30 passed; not applicable: lock, rebuilt, faults, record

``record`` is not applicable to a run that records. ``lock`` is not
applicable in a clone outside the project's folder. The release verdicts,
on R31's build at commit 6e96bca:

::

   mbf_tile         SIGNOFF PASS mbf_tile: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   vryheid_mbf_eco  SIGNOFF PASS vryheid_mbf_eco: 31 passed; not applicable: lock, rebuilt, faults

The tile's release run compared its figures with those that its sign-off
part had just recorded. The changed top's release run started before its
sign-off part had recorded, so it compared its figures with R30's rows
committed in ``runs/signoff.csv``. R31's figures equal R30's in every row
that the part recorded, and ``record`` passed 19 of 19 items. Both
release runs took the short DRC set (590 KLayout rules, 1,025 s for the
tile and 1,468 s for the changed top); the sign-off parts ran the extra
rules too (862 rules for the tile, 1,812 s).

3. Layout
=========

Every stream equals that of R28's base and R30's change, so the base that a
clean build reaches is the one on which the change was designed, and the
change wires the same way on it (SHA-256):

.. table:: GDS checksums of R31

   =====================  ================================================================  =============
   stream                 R31                                                               equals
   =====================  ================================================================  =============
   ``mbf_tile``           3eff2345907638ba7016962b180e1bd08de69ec4004db9c1109308472e7c7b0d  R28 (both)
   top base, flat         3ae4acc0976344a43ac9710fce4f01a378193568c171f1ed34429bc24f3b5960  R28 (both)
   top base alone         e12083b879ad5677c8c5f8215de893df8494280bfeb989dee82dd75230e86cd9  R28 (both)
   changed top, flat      cc14e55bf3f7fe3bf679a3238f0ce85db96e9ea4fad0d09048ea830108e3b1b7  R30 (both)
   changed top alone      667a2a8c0546f955000c1eb7076a1b4b2b8ddf2cbfca68528bdc250ff8197605  R30 (both)
   =====================  ================================================================  =============

The tile is not changed, so its final stream is its base. The base is not
release 1.1's layout (R27): the tile has 19,854 placed cells against 19,853
and the top 14,810 against 14,803, because mirroring is now decided in a
fresh one-thread session (``runs/r28_r30_group_done.rst``, section 1). R27's
streams carried time stamps, so their checksums can't be compared with these
in any case. The spare tables of the integration notes (section 17) were
written again from R31's DEFs by ``make spare-table RUN=R31`` and are the
same as R30's, as is the layout picture of the changed top.

The change uses the 11 spare cells of R30 in islands 6 to 9, with the
functions given in ``runs/r28_r30_group_done.rst``, section 4.

``frozen`` of the release run gave ``cells_added=0 cells_removed=0
cells_resized=0 cells_moved=0 nets_rerouted=37``, and its seven items (base
layers, pins, pin order, outline, ports, and the held layers TopVia2 and
TopMetal2) showed no change. ``equiv`` proved the changed netlist equal to
the synthesis of the changed RTL (207 outputs, 1,483 registers, 1,032 macro
inputs) and ``rtl`` to the changed RTL itself. The ECO stage's own reports
equal R30's: 17 nets routed again, new paths' setup +2.564 ns and hold
+0.384 ns at the incremental global route, +1.889 ns and +0.404 ns on the
flow's extraction after detailed routing, and no antenna round.

4. Figures
==========

The table below gives the figures of release 1.2 against release 1.1.
Every report of R31's flat timing part and both clock-tree reports of its
own checks part (22 files) equal R30's byte for byte. The same parts had
also been run on a copy of R31's build while the top's sign-off part was
still in ``drc``. There they gave the same reports, and the summed IR drop
and the hand-off read-back failed, as they must, because the sign-off
report that they read did not exist yet.

.. table:: Release 1.1 (R27) and release 1.2 (R31)

   ========================================  ==========  ==========
   figure                                    R27         R31
   ========================================  ==========  ==========
   tile placed cells                         19,853      19,854
   tile utilization, routed                  51.72%      51.72%
   tile setup, slow / hold, fast             +1.302 /    +1.309 /
                                             +0.070 ns   +0.077 ns
   tile power                                23.73 mW    23.73 mW
   top synthesized cells                     8,235       8,261
   top placed cells                          14,803      14,810
   top setup, slow / hold, fast              +1.463 /    +1.499 /
                                             +0.043 ns   +0.041 ns
   top port skew (bound 0.5 ns)              0.368 ns    0.357 ns
   top power                                 107.27 mW   107.29 mW
   top IR drop                               0.179%      0.187%
   top mutants, all / control                93.3% /     93.3% /
                                             90%         90%
   top coverage, lines / branches            99.4% /     99.4% /
                                             96.7%       96.7%
   flat func slow setup / hold               +1.320 /    +1.327 /
                                             +0.149 ns   +0.145 ns
   flat fast hold (func and shift)           +0.043 ns   +0.041 ns
   flat shift slow setup                     +16.656 ns  +16.386 ns
   station commands, tiles 0 to 3 (0.6 ns)   0.348 /     0.367 /
                                             0.393 /     0.373 /
                                             0.472 /     0.478 /
                                             0.394 ns    0.446 ns
   top's own spread, slow (0.60 ns)          0.546 ns    0.532 ns
   north strip spread, slow (0.35 ns)        0.281 ns    0.290 ns
   south pair to the tiles, slow / fast      0.093 /     0.079 /
                                             0.107 ns    0.105 ns
   IR drop, tile and top added, VDD / VSS    0.137% /    0.138% /
                                             0.242%      0.250%
   ========================================  ==========  ==========

The top's mutants and coverage are those of the changed RTL. The smallest
clock-tree margin is 0.060 ns (north strip, slow), as in R30.

The stricter antenna deck found no gate over its ratio (1,317 s, 0 items) in R31's changed flat GDS.

5. After the release
====================

Commit 8e05dc7, after 6e96bca, adds the check of the tile's bank schedule at
its SRAM pins (``doc/verification.rst``, section 3.2). It changes the tile's
testbench, its package, a bank macro model of the project's own and the
tile's sign-off configuration, and no RTL, constraint or flow file. A full
tile sign-off run of that commit on R31's tile layout (``signoff run
signoff/mbf_tile.toml -j 3``, 2,382 s) gave ``SIGNOFF PASS mbf_tile: 29
passed; not applicable: lock, frozen, rebuilt, levels, faults``, with
``record`` passing against the tile's rows committed at that commit
(R27's figures, within 2% of R31's). The top's release
run above was made on commit 6e96bca, whose tile configuration has no bank
model.
