==================================================
R24 to R26 tile outline, routed-top ECO, release
==================================================

1. Runs
=======

All three runs were made on one machine (15 cores), after the records of R23.

* **R24**, the tile scripts of commit aeb0f60 in the development build
  folder: the tile on its new outline, through its layout and sign-off run
  (``signoff run signoff/mbf_tile.toml -j 6``). The first attempt stopped in
  the hold stage (section 2); the stage was fixed and the run went on from
  it.
* **R25**, the top scripts of commit aeb0f60 and two earlier versions of
  ``flow/vryheid_mbf/eco.tcl``, on the repaired top database of R23 in R23's
  clone (commit b092a18, with the R23 tile views): three runs of the new ECO
  stage, the finish stage, and sign-off's ``parasitics``, ``slack``,
  ``clocks`` and ``electrical`` groups in a folder of their own, with
  ``flow/checks/clock_tree.tcl`` and flat timing on that folder.
* **R26**, commit aeb0f60: ``make signoff NUM_THREADS=8`` from a fresh clone
  with an empty build folder and an empty HOME (section 5).

Flat timing of R23 (``flow/flat_timing.tcl`` on R23's sign-off folders, run
in R23's clone after that session) is recorded in section 3, since R23's own
run did not reach it.

2. Tile outline (R24)
=====================

R23 routed the tile at 52.08% against the 51.0% to 52.0% that sign-off
accepts. The floorplan's estimate had said 51.90%: it counted neither the
spare islands nor the wider SRAM hold margin that R21 brought, and it sized
the core for 52.0%, the upper end of the window. R23 routed 267,417 um2 of
cells against the estimate's 262,775 um2.

``flow/mbf_tile/floorplan.tcl`` now counts the spare islands at the share
that ``place.tcl`` gives them (1.1% of the cells at placement, about
2,650 um2), raises the hold allowance from 2,975 to 3,470 um2 a bank SRAM
for the 0.15 ns margin, and sizes the core for 51.7%. That takes three more
rows:

.. table:: Tile outline, R23 and R24

   ===========================  ======================  ======================
   figure                       R23                     R24
   ===========================  ======================  ======================
   core                         1,792.32 x 1,417.50 um  1,792.32 x 1,428.84 um
   die                          1,800 x 1,425.06 um     1,800 x 1,436.40 um
   die area (goal 2,600,000)    2,565,108 um2           2,585,520 um2
   estimate, routed             51.90%                  51.67%
   sign-off, routed             52.08%                  51.72%
   cells, placed                19,766                  19,856
   cell area                    267,417 um2             268,658 um2
   ===========================  ======================  ======================

The top's die grows with it, from 7,320 x 1,735.02 um to 7,320 x 1,746.36 um
(12,783,355 um2 against the goal of 12,840,000 um2).

The first attempt stopped in ``flow/mbf_tile/hold.tcl``, where a logic gate
that drives an SRAM input gets a buffer beside it:

::

   Error: hold.tcl, 69 invalid command name "NULL"

The gate's name carried escaped brackets, and ``findInst`` on the name that
OpenSTA gives found no instance. No gate of R21 or R23 had such a name. The
stage now takes the gate's box from its database instance
(``sta::sta_to_db_inst``), and the run went on from the hold stage: one gate
buffered, three buffers upsized.

R24's sign-off run gave ``SIGNOFF PASS mbf_tile: 30 passed``, with setup
+1.310 ns, hold +0.075 ns, 23.73 mW and a routed utilization of 51.72%.

The stricter antenna deck of ``signoff help closing`` (no credit for a diode
that only a higher metal joins) ran on R24's GDS in 10 minutes on 15 threads
and reported no gate over any ratio. On the R15 tile it had found three
gates at 214.2 to 217.0 against 200, and none on the R18 tile.

3. The routed top (R23 and R25)
===============================

3.1 What R23 gave
-----------------

R23's top sign-off run failed ``slack`` by 1.4 ps at the fast corner in both
modes, at ``u_station0/seq_tx_code[1]`` into ``u_tile0``. The repair stage
had not listed that endpoint: on the first route's extraction it held more
than the repair's 0.05 ns. On the flow's extraction of the final top it held
+0.0043 ns, so the repair's own incremental route took most of the margin,
and sign-off's fast-corner extraction 5.7 ps more. The repaired top held 93
endpoints below 0.03 ns in ``func`` on the flow's extraction, nearly all of
them inputs of ``u_tile0`` and ``u_tile1``.

``make check-clock-tree`` on R23's sign-off folders failed two rows at the
slow corner and passed at the fast one:

::

   north strip spread         0.379      0.35  over
   south pair to tiles        0.345      0.25  over
   CHECK FAIL clock_tree: slow: north strip spread 0.379 ns above 0.35 ns; south pair to tiles 0.345 ns above 0.25 ns

On sign-off's slow parasitics the strip's earliest leaves were those with
one to three sinks (a spare flip-flop alone on ``clock_leaf_7`` at 2.370 ns,
two sequencer registers on ``clock_leaf_41`` at 2.402 ns) and the leaves
nearest the root; the latest were the leaves of ``u_station2`` at about
4,600 to 4,750 um, 2.77 ns. The tree stage had measured the strip at
0.197 ns on placement estimates. The south pair came out at 2.492 ns, at the
strip's mean (2.509 ns), where the tree stage had aimed it midway between
the strip and the tiles' registers (2.837 ns). The double-width channel wire
reads about half the capacitance of the estimate, so the estimate placed the
pair late.

Flat timing of R23 put every tile port group within its budget, and the
station commands at 0.308, 0.304, 0.528 and 0.409 ns of their 0.6 ns at the
slow corner (tiles 0 to 3), against 0.634 to 0.665 ns in R17: holding the
port buffers at their pins took the group back within budget, with at least
0.072 ns to spare. Flat hold at the fast corner was +0.002 ns.

3.2 The ECO stage
-----------------

``flow/vryheid_mbf/eco.tcl`` runs between the repair and finish stages. It
extracts the repaired top in a session of its own (``extract.tcl``), then:

* puts a ``sg13g2_buf_4`` in front of each strip leaf whose earliest
  register lies more than 0.27 ns ahead of the strip's latest at the slow
  corner, up to three;
* puts ``sg13g2_buf_4`` stages in front of the south pair's leaf until the
  pair lies within 0.16 ns of the tiles' registers at the slow corner, and
  stops before it passes them by 0.12 ns at the fast one;
* puts a ``sg13g2_buf_1`` in front of each endpoint short of 0.03 ns of hold
  in either mode at either corner, or a ``sg13g2_dlygate4sd1_1`` where the
  buffer's gain, read in ``func`` on the unrouted new net, is not enough;
* routes the changed nets incrementally, and reports the tree and the hold
  endpoints again on a new extraction.

The first R25 run extracted in the ECO's own session and stopped in the
detailed route on wires that extraction had left behind:

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(4573.44, 0.42) end=(4573.92, 4.62), layer Metal2 on net tx_code[19]

The extraction therefore runs in a session of its own, as the route stage's
does. The second run used a leaf window of 0.30 ns and aimed the south pair
midway, as the tree stage does; the third, the rules above.

.. table:: R23's repaired top through the ECO stage (R25)

   ====================================  ==========  =============  ==========
   figure                                R23         R25, second    R25, third
   ====================================  ==========  =============  ==========
   clock buffers added                   \-          5              10
   hold cells added                      \-          94             97
   nets routed again                     \-          354            385
   stage time                            \-          7 min          8 min
   strip spread, slow, flow extraction   0.349 ns    0.300 ns       0.271 ns
   south pair to tiles, slow, flow       0.416 ns    0.161 ns       0.037 ns
   south pair to tiles, fast, flow       0.098 ns    -0.011 ns      -0.064 ns
   worst hold, flow extraction           -0.012 ns   +0.020 ns      +0.019 ns
   sign-off hold, fast (func, shift)     -0.0014 ns  +0.020 ns      not run
   sign-off setup, slow                  +1.449 ns   +1.449 ns      not run
   sign-off port skew                    not read    0.238 ns       not run
   strip spread, slow, clock check       0.379 ns    0.326 ns       not run
   south pair to tiles, slow, check      0.345 ns    0.089 ns       not run
   top's own spread, slow, check         0.379 ns    0.438 ns       not run
   station commands, worst, flat         0.528 ns    0.528 ns       not run
   flat hold, fast                       +0.002 ns   +0.024 ns      not run
   ====================================  ==========  =============  ==========

A negative south-pair figure means the pair is clocked after the tiles'
registers. In the second run's sign-off groups ``parasitics``, ``slack``,
``clocks`` and ``electrical`` passed, and the clock check passed every row
at both corners. Its strip spread left 0.024 ns to the limit, less than the
0.03 ns that the release asks, hence the narrower window of the third run.
The delay cell that ``u_tile0/seq_tx_code[1]`` took did not move the
station-command group, whose latest arrival is on other pins.

4. R26, the release run
=======================

R26 built commit aeb0f60 from a fresh clone with an empty build folder and
an empty HOME, by ``make signoff NUM_THREADS=8``, started at 03:29. Beside
it ran, at lower priority or on fewer threads: the development tile's
sign-off run (R24), two CI runs on clean clones, the stricter antenna deck
on R26's tile, and, once each level's sign-off part had finished, that
level's ``signoff run --release``.

::

   tile-layout     pass    1490 s
   tile-signoff    pass    1771 s  SIGNOFF PASS
   tile-views      pass     361 s
   top-layout      pass    2131 s
   top-signoff     FAIL    7420 s  SIGNOFF FAIL
   fourstate-sim   pass       1 s
   scan-shift-sim  pass     201 s
   flat-timing     pass    1662 s
   own-checks      pass     103 s
   power-groups    pass     200 s
   handoff         FAIL     418 s

   15,758 s in all (4 h 23 min), 8 threads

The top's sign-off part met every check but reported ``slack`` as failed:

::

   FAIL  slack        42 of 44 items passed, 317 s
           fail pending/hold/func/fast_1p32V_m40C: nothing fails under the pending row vryheid_mbf:slack:hold/func/fast_1p32V_m40C: remove the row
           fail pending/hold/shift/fast_1p32V_m40C: nothing fails under the pending row vryheid_mbf:slack:hold/shift/fast_1p32V_m40C: remove the row

``signoff/pending`` at commit aeb0f60 still held the two rows of R23's hold
miss, which the ECO stage had closed: the top holds +0.0416 ns of hold at
the fast corner in both modes. Commit 714859f removes those rows and the
other rows that R26 closes. Nothing that the build reads changed, so the
release verdicts below were run on R26's build in a clone of that commit,
with the figures that R26 recorded in ``runs/signoff.csv``:

::

   mbf_tile     SIGNOFF PASS mbf_tile: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   vryheid_mbf  SIGNOFF PASS vryheid_mbf: 30 passed; not applicable: lock, frozen, rebuilt, faults

The top's first ``--release`` run started before R26 had recorded the top's
figures, read the figures of R17, and failed ``record`` alone (cell area,
power and wire length more than 2% off); it was run again once they were
recorded. ``lock`` is not applicable in a clone outside the project's
folder. The tile's ``--release`` run on aeb0f60 itself, on R26's own clone,
also gave SIGNOFF PASS (29 passed).

The ``handoff`` part failed in the read-back of the tile's constraint
copies, on the first of twelve:

::

   Warning 361: timing_views.tcl line 1, net 'NULL' not found.
   handoff: timing_mbf_tile_slow_func failed, see build/handoff/checks/timing_mbf_tile_slow_func.log
   [INFO] mbf_tile func slow: worst setup 1.297673 ns, sign-off 1.297673 ns, difference 0.000000 ns

The read-back looks up the net and loads of each driver without parasitics.
The outputs of the tile's spare cells have no net, so the lookup gave
the tool's warnings, and the harness fails a check on any warning. The check
now takes an output without a net as unloaded and still fails a name that
is no pin of the netlist; ``make handoff`` on R26's build then passed
(after the fix, in R26's clone), with every one of the 24 setup and
hold figures of both levels' copies equal to sign-off's to 1e-6 ns.

.. table:: Figures of R23 and R26

   ====================================  ============  ============
   figure                                R23           R26
   ====================================  ============  ============
   tile setup, func, slow                +1.331 ns     +1.298 ns
   tile hold, fast                       +0.076 ns     +0.073 ns
   tile cells, placed                    19,766        19,850
   tile utilization (sign-off)           52.08%        51.72%
   tile power, workload                  23.7 mW       23.73 mW
   top setup, func, slow                 +1.449 ns     +1.471 ns
   top hold, fast, func and shift        -0.0014 ns    +0.0416 ns
   top port skew (sign-off clocks)      not read      0.369 ns
   top cells, placed                    not read      14,818
   top power, workload, typical         not read      107.25 mW
   top IR drop, VSS                     not read      0.181%
   flat setup, func, slow                +1.349 ns     +1.316 ns
   flat hold, func, fast                 +0.002 ns     +0.042 ns
   station commands, worst tile          0.528 ns      0.469 ns
   strip spread, slow (check)            0.379 ns      0.282 ns
   south pair to tiles, slow (check)     0.345 ns      0.087 ns
   top's own spread, slow (check)        0.379 ns      0.547 ns
   spread within a tile, slow (check)    0.192 ns      0.171 ns
   ====================================  ============  ============

The R23 flat and clock figures come from section 3.1. The tile of R26
differs from that of R24, built by the same scripts on the same machine and
thread count, by 6 placed cells and 0.012 ns of setup.

The ECO stage of R26 put ``sg13g2_buf_4`` in front of eight strip leaves
(``clock_leaf_7``, ``_10`` to ``_14``, ``_35`` and ``_41``) and three in
front of the south pair's leaf, and one delay cell for hold, at the
``trigger`` synchronizer's first stage in ``shift``, and routed 60 nets
again. On the flow's extraction of the result, the strip spread went from
0.362 to 0.260 ns at the slow corner, the south pair from 0.360 ns ahead of
the tiles' registers to 0.017 ns behind them (0.107 ns behind at the fast
corner), and no endpoint was left below 0.03 ns of hold in either mode.

.. table:: ``make check-clock-tree`` on R26 (limits of the specification, section 11.1)

   ==============================  ==========  ==========  =======
   figure                          slow        fast        limit
   ==============================  ==========  ==========  =======
   die insertion                   2.835 ns    1.195 ns    3.0 ns (slow)
   tile insertion                  1.318 ns    \-          1.5 ns (slow)
   spread within a tile            0.171 ns    0.043 ns    0.25 ns
   spread of the tile means        0.050 ns    0.014 ns    0.15 ns
   north strip spread              0.282 ns    0.128 ns    0.35 ns
   south pair to the tiles         0.087 ns    0.104 ns    0.25 ns
   top's own spread                0.547 ns    0.250 ns    0.60 ns
   ``pclk`` spread                 0.009 ns    0.008 ns    0.25 ns
   ==============================  ==========  ==========  =======

Every row keeps at least 0.053 ns to its limit (the top's own spread at the
slow corner), more than the 0.03 ns that the release asks.

The south pair's branch runs from ``clock_channel_251`` (``sg13g2_buf_16``)
at the channel's head straight down the channel, as in R22: 684 ohm and
0.122 pF on sign-off's slow extraction, with 0.109 ns of slew at its foot,
where the ECO stage's three ``sg13g2_buf_4`` and the south leaf follow. The
pair is clocked at 2.977 ns at the slow corner and 1.338 ns at the fast
one, 0.087 and 0.104 ns after the tiles' registers, with 0.035 ns of slew at
its clock pins. Sign-off's clock check gives a port skew of 0.369 ns against
0.5 ns.

5. Differences from the README of R23
=====================================

* Tile setup fell from +1.331 to +1.298 ns and its cells rose by 84: the
  three rows more change the placement, and the tree and repair follow it.
* The top's hold rose from -0.0014 to +0.042 ns. R26's repair stage left no
  endpoint below 0.03 ns in ``func`` on the flow's extraction (R23: 93), so
  the ECO stage's hold part added one cell; the rest of the gain comes from
  the new placement and the delayed strip leaves.
* The top's own spread rose from 0.379 to 0.547 ns at the slow corner,
  since the south pair now sits 0.087 ns ahead of the tiles' registers
  instead of at the strip's mean; the strip itself fell from 0.379 to
  0.282 ns.
* The die grew by three tile rows (11.34 um), to 12,783,355 um2.
* Sign-off's port skew at the top is 0.369 ns against 0.5 ns (R22: 0.162 ns;
  R25's second ECO run: 0.238 ns). The south pair, whose registers drive
  ``adc_strobe`` and ``tx_fire``, is now clocked near the tiles' registers
  rather than near the strip's mean, and the port budgets count from the
  die's mean arrival. It keeps 0.131 ns to the bound, more than the 0.1 ns
  that the release asks.
* Power rose from 150.16 to 152.94 mW (flat, typical, SRAMs weighted;
  R15) with the spares, the tile's ``sg13g2_buf_8`` leaves and the top's
  own tree. The top's worst ``VSS`` drop now lies at the register tree's
  root at the die centre.
* The coverage and mutant figures equal those of R15.

6. Open at the release
======================

Only the probe of the TopMetal2 straps fed at their ends stays in
``signoff/pending``. Not done in this release: a rebuild on a second
machine, so the one-machine spread of the README stays that of commit
4df96e2; the stricter antenna deck on the top's flat GDS.
