==================================================
R20 to R23 port buffers, balanced trees, spares
==================================================

1. Runs
=======

All four runs were made on one machine (15 cores), after the records of R19.
R20 to R22 were development runs in separate working trees and build
folders; R23 is the release run from a clean clone.

* **R20**, an uncommitted working tree: the tile with its port buffers held
  at their pins, the SRAM input buffering of R19 and the two tree fixes of
  section 3 (the tile scripts of commits 6bb6aae and 6b8e611 without the
  spare islands and with 0.10 ns of SRAM hold margin), through its layout and
  sign-off run.
* **R21**, the tile scripts of commit 22ed2d6: R20 with spare islands and
  0.15 ns of hold margin on the SRAM inputs, through its layout and sign-off
  run, in a build folder of its own.
* **R22**, the top scripts of commit 22ed2d6: the top with its new register
  tree and spare islands, on the views of R20, through layout and the
  sign-off groups ``parasitics``, ``clocks``, ``slack`` and ``electrical``.
  Those views were written from a tile database that the hold stage had
  rebuilt after R20's sign-off, with R20's parasitics, so 333 nets of the
  SRAM hold cells had no parasitics in them. R22 judged the top's tree and
  not its timing into the tiles.
* **R23**, commit b092a18: ``make signoff NUM_THREADS=8`` from a fresh
  clone with an empty build folder and an empty HOME (section 6).

2. Port buffers at their pins
=============================

In R15 global placement drew the tile's port buffers towards their loads,
up to 638 um inside the north edge, and the wire behind the station-command
pins counted against the top's 0.6 ns. ``flow/mbf_tile/place.tcl`` now holds
each of the 321 port buffers in the row segment nearest its pin while the
rest is placed, then legalizes it with the others, as R18 did. A logic gate
that drives an SRAM input over 85% of its slew limit gets an
``sg13g2_buf_4`` beside it for that pin alone, as R19 did.

R20 missed tile hold by 0.008 ns at the fast corner, at
``adc_q[6]`` into ``A_DIN[6]`` of the element 0 SRAM, which the hold stage
had left at 0.100 ns on the trial route. The tree fixes below move the
registers 0.05 ns closer to the SRAMs' clock, and the path moved by 0.108 ns
from the trial route to sign-off. The hold stage now holds SRAM inputs to
0.15 ns, which took 288 delay cells in R21 against 194 in R20, and R21 gave
tile hold +0.076 ns.

::

   R20  FAIL  slack  hold/func/fast_1p32V_m40C: -0.007969 ns, adc_q[6]$_DFF_P_/Q to
                     g_element[0].u_element/u_bank/u_macro/A_DIN[6]; 1 of 3222 endpoints miss
   R21  PASS  slack  setup +1.331 ns, hold +0.0758 ns

3. Tile clock spread
====================

The tree report of the pinned-buffer tile at the clock-tree stage gave
these sinks at the two ends (slow corner, placement estimates):

* earliest, 1.44 to 1.48 ns: ten registers that the tree builder hung
  directly on nets of its last inner stage, beside the leaf buffers there,
  so that they are one stage ahead of the rest. The R15 tile had the same
  kind at the same place in the order (1.45 to 1.47 ns).
* latest, 1.69 to 1.70 ns: leaves of eight read registers on the rows along
  the SRAM pin edges, whose ``sg13g2_buf_4`` took up to 0.21 ns against
  0.125 ns for a leaf of two. In R15 the latest were a leaf of eight
  registers of element 2 (1.695 ns).

The pinned buffers did not change this structure. They changed the
placement of the band and with it which registers share a leaf, so the
spread moved from 0.249 ns (R15 at the same stage) to 0.259 ns.
``flow/mbf_tile/cts.tcl`` now gives each register on an inner net a leaf
buffer of its own, and replaces every leaf ``sg13g2_buf_4`` whose delay
exceeds 0.16 ns at the slow corner by ``sg13g2_buf_8`` (185 of 226 leaves in
R21). The SRAM branch is left as the tree builder made it.

.. table:: Tile clock spread at the slow corner

   ===========================================  =========  =========
   stage                                        before     after
   ===========================================  =========  =========
   clock tree, placement estimates              0.259 ns   0.182 ns
   routed, the flow's own extraction (R20)      \-         0.163 ns
   routed, the flow's own extraction (R21)      \-         0.167 ns
   ===========================================  =========  =========

4. The top's register tree
==========================

The tree builder's register tree, rebuilt from commit 4df96e2 on this
machine, put the strip's registers 9 or 10 buffers from the die pin (708
and 685 sinks), and
1.435 to 1.757 ns at the slow corner on placement estimates. The earliest
were the trims of ``u_registers`` at the strip's centre, nine stages deep,
and the latest the sequencer's command registers at 2,430 to 2,500 um, ten
stages deep. The south pair hung on one more stage at 1.907 ns, behind an
unrepeated branch from the strip.

``flow/vryheid_mbf/cts.tcl`` now builds that tree itself. A root at the die's
centre drives a binary spine of ``sg13g2_buf_16`` stages of at most 950 um,
four halvings deep, to one tap for each sixteenth of the die width that has
sinks (16 in R22). Each tap drives a level of ``sg13g2_buf_8`` over
clusters of leaves, and each leaf ``sg13g2_buf_8`` a cluster of at most
eight registers or SRAMs, formed by halving the tap's sinks along their
longer side. Every sink lies eight buffers from the die pin, and the
balance's delay buffers come ahead of all of them. The tree builder
builds only the ``pclk`` tree.

The south pair is driven from the tap nearest the channel between tiles 1
and 2. A buffer at the channel's head drives one wire of twice the width and
spacing straight down the channel to a leaf buffer in the south row, and
delay buffers there would set the pair midway between the top's mean and the
tiles' mean (none were needed). In R22 the wire ran as one straight Metal2
segment from the strip to the south row, 717 ohm and 0.12 pF at the slow
corner extraction. The router chose Metal2 and not TopMetal1, since the flow
cannot set a layer for one net; the straight route leaves the wire's length
to the floorplan.

.. table:: Top clock figures, tree builder against the built tree

   ==================================  ====================  ===================
   figure                              tree builder          built tree
   ==================================  ====================  ===================
   buffers from the die pin            9 or 10 (south 11)    8, before the balance
   strip spread, placement estimate    0.322 ns              0.197 ns
   port skew, sign-off, func, slow     0.460 ns (4df96e2)    0.162 ns (R22)
   port skew, sign-off, func, fast     not read              0.065 ns (R22)
   ==================================  ====================  ===================

R22's balance put eight delay buffers ahead of the register root, which left
the tiles' registers 0.263 ns after the top's at the slow corner and
0.072 ns at the fast one. Its sign-off groups gave setup +1.458 ns and hold
+0.019 ns in ``func`` and +0.004 ns in ``shift`` at the fast corner, and
``clocks`` and ``electrical`` passed.

5. Spares
=========

Each level carries islands of NAND2, NOR2, an inverter, a 2-input mux, a
buffer, a reset flip-flop and two tie cells (integration notes, section 17).
The islands are placed after global placement on an even grid over the
tile's band and the top's north strip, the combinational cells and ties
dont_touch. The flip-flop's clock joins ``clk`` before the tree.

R21 and R22 failed sign-off on the spares alone: each tie net had its tie
cell's name, which the netlist writer gave to both, so every check that
reads the final netlist stopped (``gatesim``, ``equiv``, ``rtl``,
``structure``, ``crossings``, ``power``, ``ir``) and ``parasitics`` found
those nets unannotated. The nets are now named ``spare_<n>_tiehi_net`` and
``spare_<n>_tielo_net`` (commit b092a18).

::

   R21  FAIL  gatesim  final/build: yosys exited with 1: ... Cannot add cell `\spare_0_tiehi'
              because a signal with the same name was already created

6. R23, the release run
=======================

R23 built commit b092a18 from a fresh clone with an empty build folder and
an empty HOME, by ``make signoff NUM_THREADS=8``, started at 23:31 with
nothing else running on the machine. The stricter antenna probe (one core)
and the tile's ``signoff run --release`` ran beside it once the tile's parts
were done. The run had not finished when this record was written: the
top's sign-off run was in the kit's DRC deck, and the parts after it had not
started.

::

   tile-layout     pass    1834 s
   tile-signoff    pass    1967 s  SIGNOFF PASS
   tile-views      pass     422 s
   top-layout      pass    1868 s
   top-signoff     running; slack failed, every other group reported so far passed

.. table:: Tile figures, R15 and R23

   ===============================  ===========  ===========
   figure                           R15          R23
   ===============================  ===========  ===========
   setup, func, slow                +1.301 ns    +1.331 ns
   hold, fast                       +0.017 ns    +0.076 ns
   placed cells                     19,545       19,766
   utilization (sign-off)           51.88%       52.08%
   power, workload                  22.5 mW      23.7 mW
   ===============================  ===========  ===========

The tile's ``signoff run --release`` gave
``SIGNOFF PASS mbf_tile: 29 passed``. The spare islands took 24 islands of
112.49 um2 (2,700 um2, 1.12% of the cell area at placement), the hold stage
288 delay cells, and the routed tile came out at 52.08%, over the 52.0% that
the specification allows. The spares and the SRAM hold margin together added
about 0.2 points, and the tile's core was not grown for them.

The top's sign-off run failed ``slack`` by 1.4 ps at the fast corner in both
modes, at one tile input:

::

   fail hold/func/fast_1p32V_m40C: -0.001405 ns (at least 0), u_station0/seq_tx_code[1]$_SDFF_PN0_/Q
        to u_tile0/seq_tx_code[1]; 1 of 3716 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.001413 ns (at least 0), same path

The routed repair stage had not listed that endpoint, so it held more than
0.05 ns of hold on the route's extraction and lost it after the repair's
incremental route or at sign-off's lower RC. Whether the tile's new models,
with the port buffers at the pins, moved the hold constraint of the station
commands was not checked. The top's tree, built as in R22, needed
eight delay buffers and no south delay, and its south branch routed as in
R22 (one straight Metal2 wire of double width). R23 therefore does not sign
off the top, and the flat timing, own checks, power groups and hand-off of
R23 are not in this record.

7. Open at this record
======================

* Top hold at ``u_tile0/seq_tx_code[1]``, -0.0014 ns at the fast corner
  (R23). An ECO stage on the routed top, or a larger repair margin on the
  tile inputs, is the fix to try.
* Tile utilization 52.08% against 51.0% to 52.0% (R23), from the spares and
  the extra SRAM hold cells; the core must grow by about 0.2% of its area.
* The south branch runs on Metal2, not TopMetal1, since the flow cannot set
  a layer for one net.
* Flat timing, the own clock checks and the hand-off of the new layout were
  not run to completion, so the station-command budget has only R18's
  0.410 ns as evidence for the held port buffers.
* The top's ``signoff run --release`` and the release tag were not made.
* The stricter antenna probe on R23's tile was still running.
