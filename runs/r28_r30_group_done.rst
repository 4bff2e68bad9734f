=============================================================
R28 to R30 repeatable base layout and the GROUP_DONE change
=============================================================

1. Run-to-run difference
========================

R26 and R27 built the same scripts at 8 threads on one machine and differed
by 3 tile cells and 15 top cells. Their tile databases were compared by
checksum stage by stage. Synthesis, floorplan, pins, scan, power grid,
placement and scan stitching gave equal files, and the clock tree stage
(``cts.odb``) was the first to differ. Its logs differ in one place:

::

   R26  [INFO DPL-0020] Mirrored 8068 instances    HPWL after  927535.6 u
   R27  [INFO DPL-0020] Mirrored 8067 instances    HPWL after  927532.7 u

The stage was then run twice side by side from R27's ``stitch.odb`` at 8
threads, with a database written after each step. Both runs gave equal
databases after the tree, the buffer resizing, the first legalization, the
setup and hold repairs and the second legalization, and different ones
after ``optimize_mirroring``. The same ``optimize_mirroring`` in a fresh
session that reads only the database before it gave one database in three
runs at 1 thread and three at 8.

The mirroring pass keeps its nets in a map keyed by the ``dbNet`` pointer
(``NetBoxMap`` in OpenROAD's ``OptMirror.h``), so it visits nets in an order
set by their addresses on the heap. A uniform shift of the heap keeps that
order, but the multithreaded repair before it leaves the relative addresses
different from run to run, and with them which cells mirror first. This is
a fault of the tool, shown by the case above. It is pinned around cheaply:
``optimize_mirroring_apart`` (``flow/common/kit.tcl``) writes the database,
lets a fresh one-thread session (``flow/common/mirror.tcl``) decide the
mirroring, and applies its list of turned cells. The four stages that mirror
(tile placement, tile tree, tile hold and top tree) use it. Two side-by-side
runs of the tile tree stage with it gave equal databases, both equal to the
fresh session's result.

The GDS streams also carried the time of writing, so equal layouts gave
different checksums. Both stream scripts now write without time stamps.

2. R28, two clean builds of one commit
======================================

R28 built commit e42ca44 twice from fresh clones, side by side, each with an
empty build folder and an empty HOME, by ``make part-tile-layout
part-tile-signoff part-tile-views part-top-layout NUM_THREADS=8``. Each took
110 minutes. Both tile sign-off runs gave ``SIGNOFF PASS mbf_tile: 29
passed`` with equal figures (setup +1.309 ns at the slow corner, hold
+0.077 ns at the fast, 19,854 placed cells, 23.73 mW).

.. table:: GDS checksums of the two builds of R28 (SHA-256)

   =====================  ================================================================  =====
   stream                 both builds                                                       equal
   =====================  ================================================================  =====
   ``mbf_tile``           3eff2345907638ba7016962b180e1bd08de69ec4004db9c1109308472e7c7b0d  yes
   top, tiles included    3ae4acc0976344a43ac9710fce4f01a378193568c171f1ed34429bc24f3b5960  yes
   top alone              e12083b879ad5677c8c5f8215de893df8494280bfeb989dee82dd75230e86cd9  yes
   =====================  ================================================================  =====

Every final database, DEF, netlist and timing view was equal too. Four
intermediate files were not: the tile's ``grt.odb`` and ``hold.odb`` by 397
bytes each, and the top's ``floorplan.odb`` and ``pins.odb``. The stages
after each of them gave equal databases, so the difference does not reach
the layout; it was not traced further. The SPEF files differ only in their
``*DATE`` line.

The base is therefore repeatable, but it is not the layout of release 1.1.
The mirroring of the fresh session differs from that of R27's sessions, so
the R28 tile has 19,854 placed cells against R27's 19,853, and the top
14,810 against 14,803. The change of section 3 is made on R28's base.

3. R29, first wiring of GROUP_DONE
==================================

``eco/group_done.tcl`` reads the routed top, takes for each gate of the
change the nearest island whose cell of that kind is still free, moves the
gate's inputs from the island's tie nets to the logic, and routes the
touched nets incrementally on Metal2 to TopMetal1. The first trial, on
R27's top, left two neighbours that detailed routing had moved with long
Metal3 runs over the antenna ratio (305 and 419 against 200).
``repair_antennas -jumper_only`` found them but left them as they were,
since it judges only nets that keep their detailed wires. Routing the two
nets again on Metal4 and above cleared them, so the stage now does that for
up to three rounds.

On R28's base the first wiring gave the figures in the table below. The
read multiplexer of STATUS bit 10 took island 9, 420 um east of the read
data register, because the register's island 8 had given its multiplexer
to the clear logic. The profile SRAM's read path, the top's longest, then
ran out to island 9 and back.

4. R30, final wiring
====================

The read path now takes its islands first, anchored on the read data
register, so that its three gates sit in island 8 beside it.

.. table:: First and final wiring of GROUP_DONE on R28's base

   ============================================  ==========  ==========
   figure                                        R29         R30
   ============================================  ==========  ==========
   new paths' setup, slow, at global route       +1.736 ns   +2.564 ns
   new paths' hold, fast, at global route        +0.509 ns   +0.384 ns
   new paths' setup, slow, extracted (flow)      +0.508 ns   +1.889 ns
   new paths' hold, fast, extracted (flow)       +0.478 ns   +0.404 ns
   nets routed again for the antenna rule        1           0
   ============================================  ==========  ==========

The spare cells that R30 uses, with their function:

.. table:: Spare cells of the change (R30)

   =================  ======================================================
   cell               function
   =================  ======================================================
   ``spare_6_nand2``  NOT firing 3, from the two firing index bits
   ``spare_6_nor2``   end of firing 3, which sets the flag
   ``spare_7_nand2``  a clear or the core reset
   ``spare_7_nor2``   the flag, held unless a clear or the reset removes it
   ``spare_7_mux2``   next state, the core reset when set, else the hold
   ``spare_8_flop``   the flag, read from its inverted output
   ``spare_8_nand2``  NOT (STATUS index AND register read)
   ``spare_8_nor2``   flag read at STATUS
   ``spare_8_mux2``   read data bit 10, 1 when the flag is read
   ``spare_9_nand2``  NOT (STATUS index AND register write)
   ``spare_9_mux2``   NOT (write to STATUS AND write data bit 10)
   =================  ======================================================

The 17 existing nets that were routed again are the two firing index bits,
the end-of-zone signal, the STATUS index, the register read and write
decodes, write data bit 10, the old D input of read data bit 10, the core
reset copy that the change taps (``u_registers/_1166_``, chosen with room
under the fanout limit of 8), and the tie nets of islands 6 to 9. The tie
nets lost loads. The change added 11 nets (``group_done_*``).

The change was wired a second time, on the other build of R28, and gave
the same databases and streams (SHA-256):

::

   top, tiles included  cc14e55bf3f7fe3bf679a3238f0ce85db96e9ea4fad0d09048ea830108e3b1b7
   top alone            667a2a8c0546f955000c1eb7076a1b4b2b8ddf2cbfca68528bdc250ff8197605

The tile is not changed, so its final stream is that of the base.

5. Checks of the changed top
============================

Sign-off's ``equiv``, ``rtl``, ``frozen``, ``parasitics``, ``power`` and
``ir`` checks ran first on their own (``--only``), so that the project's
scripts could read the extraction while the full run went on:

::

   PASS  equiv        6 of 6 items passed, 68 s
   PASS  frozen       7 of 7 items passed, 72 s
   PASS  parasitics   3 of 3 items passed, 84 s
   PASS  rtl          6 of 6 items passed, 118 s
   PASS  power        4 of 4 items passed, 126 s
   PASS  ir           2 of 2 items passed, 228 s

``equiv`` proved the changed netlist against the synthesis of the changed
RTL (``build/eco/synth.v``) and ``rtl`` against the changed RTL itself.
``frozen`` gave ``cells_added=0 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=37``: the 17 touched nets, the 11 new ones and
9 neighbours that detailed routing moved (R29 had 43, with 15 neighbours).
``frozen`` lists the layers that
must stay, TopVia2 and TopMetal2. Listing Metal1 to TopMetal1 there, the
layers that the change may use, failed every one of them on the change's
own wires, because sign-off reads that list as the held layers.

The project's scripts on the same extraction, at commit ac038f2:

.. table:: Project checks on R30

   ======================================  ======================================
   check                                   result
   ======================================  ======================================
   four-state simulation, changed RTL      FOURSTATE PASS
   scan shift, routed changed top          12 chains, SCAN SHIFT PASS
   flat timing, func slow setup / hold     +1.327 / +0.145 ns
   flat timing, fast hold, func / shift    +0.041 / +0.041 ns
   flat timing, shift slow setup           +16.386 ns
   tile port groups                        every group of every tile within budget
   tile models against flat timing         every group within tolerance
   clock tree, slow corner                 every row within its limit, top's
                                           own spread 0.532 ns (0.60), north
                                           strip 0.290 ns (0.35)
   IR drop, tile and top added             VDD 0.138%, VSS 0.250% (3%)
   power, typical corner                   107.29 mW top, 23.73 mW a tile
   stricter antenna deck, flat GDS         no gate over its ratio
   ======================================  ======================================

The smallest clock-tree margin is 0.060 ns (north strip), above the 0.05 ns
that release 1.1 kept. Excerpts are in ``runs/excerpts/r30_*``.

6. Full sign-off of the changed top
===================================

``make eco-signoff`` on the same build, at commit ac038f2 with 8 threads,
ran every check of ``signoff/vryheid_mbf_eco.toml``:

::

   PASS  drc          3 of 3 items passed, 8129 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS vryheid_mbf_eco: 30 passed; not applicable: lock, rebuilt, faults, record

.. table:: Sign-off figures of the changed top (R30) and of release 1.1 (R27)

   ======================================  ===============  ===============
   figure                                  R27              R30
   ======================================  ===============  ===============
   setup, slow / hold, fast                +1.463 / +0.043  +1.499 / +0.041
   placed cells                            14,803           14,810
   port skew, clk (0.5 ns)                 0.368 ns         0.357 ns
   power, typical                          107.27 mW        107.29 mW
   IR drop, worst rail (1.5%)              0.179%           0.187%
   mutants, all / control                  93.3% / 90%      93.3% / 90%
   coverage, lines / branches              99.4% / 96.7%    99.4% / 96.7%
   ======================================  ===============  ===============

The top's mutants and coverage are now those of the changed RTL. ``lock``
is not applicable in a clone outside the project's folder. The run was not
made with ``--release``, which needs the figures recorded from a release
build, and it is not release 1.2: that needs one ``make signoff`` from a
fresh clone.

``make part-handoff`` then wrote the hand-off set from the changed top
(top GDS with and without the tiles, flat GDS check, netlist, parasitics
and constraint copies) and read every view back (``handoff: every view
read back``).
