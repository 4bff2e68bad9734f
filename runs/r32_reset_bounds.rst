===========================================================
R32 reset bounds of the tile models on release 1.2's layout
===========================================================

1. Run
======

R32 rebuilt release 1.2's layout in a fresh clone with an empty build folder
and an empty HOME, on one machine of 15 cores, 8 threads a part, started at
12:00, to run the comparison of the tile models with flat timing with the
reset group's bounds. The tile layout part ran at commit 1a7a94e. The clone
was then moved to b9a4877, and flat timing was run again at c73b401. Between
release 1.2 (6e96bca) and c73b401 no RTL, constraint, flow stage, ECO script
or top configuration changed: the differences are records, documents, a
Makefile comment, the tile's testbench with its bank model
(``signoff/mbf_tile.toml`` names it), ``flow/model_compare.py`` and
``flow/handoff/model_table.py``.

::

   tile-layout     pass    1063 s                    at 1a7a94e
   tile-signoff    pass    1035 s  SIGNOFF PASS      at b9a4877
   tile-views      pass     210 s
   top-layout      pass    1084 s
   eco-layout      pass     162 s
   eco-signoff     pass    3381 s  SIGNOFF PASS      (drc 3,374 s)
   flat-timing     pass    1070 s                    parasitics of a run of its own, at b9a4877
   flat-timing     pass    1243 s                    the same, at c73b401
   flat-timing     pass    1375 s                    part-flat-timing, sign-off part's folder, at fc7a1b2

Flat timing read the changed top's netlist and parasitics from ``signoff run
signoff/vryheid_mbf_eco.toml --only parasitics --out
build/signoff/eco_timing`` (34 s, 4 threads), so that it could start beside
the full sign-off part. That run's netlist equals the sign-off part's, and
its three SPEF files differ from the sign-off part's only in the ``*DATE``
line. Once the sign-off part had passed, ``make part-flat-timing``, as
``make signoff`` runs it, read that part's folder. All three flat timing
runs wrote the same reports, byte for byte.

The other parts of ``make signoff`` (four-state, scan shift, own checks,
power groups, hand-off) were not run: nothing they read changed.

2. Layout and verdicts
======================

Every stream equals R31's (SHA-256):

.. table:: GDS checksums of R32

   =====================  ================================================================  =====
   stream                 R32                                                               R31
   =====================  ================================================================  =====
   ``mbf_tile``           3eff2345907638ba7016962b180e1bd08de69ec4004db9c1109308472e7c7b0d  equal
   top base, flat         3ae4acc0976344a43ac9710fce4f01a378193568c171f1ed34429bc24f3b5960  equal
   top base alone         e12083b879ad5677c8c5f8215de893df8494280bfeb989dee82dd75230e86cd9  equal
   changed top, flat      cc14e55bf3f7fe3bf679a3238f0ce85db96e9ea4fad0d09048ea830108e3b1b7  equal
   changed top alone      667a2a8c0546f955000c1eb7076a1b4b2b8ddf2cbfca68528bdc250ff8197605  equal
   =====================  ================================================================  =====

::

   mbf_tile         SIGNOFF PASS mbf_tile: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   vryheid_mbf_eco  SIGNOFF PASS vryheid_mbf_eco: 30 passed; not applicable: lock, rebuilt, faults, record

Both parts recorded figures equal to the rows committed in
``runs/signoff.csv``, which therefore did not change. The tile's part ran
its bench with the bank model of commit 8e05dc7. ``frozen`` of the changed
top passed 7 of 7 items.

Flat timing equals R31's: func slow +1.327 / +0.145 ns, func fast hold
+0.041 ns, shift slow +16.386 ns, station commands 0.367 / 0.373 / 0.478 /
0.446 ns of 0.6 ns.

3. Reset group through the models
=================================

The model's slack minus the flat slack of the reset group's setup, over the
four tiles, in ns. R26 and R27 come from their committed excerpts; the
comparison was not recorded for R28 to R31, whose layout is R32's.

.. table:: Reset group setup, model minus flat

   ===========  ================  ================  ================  =======================
   context      R26               R27               R32               bound of c73b401
   ===========  ================  ================  ================  =======================
   func slow    -3.257 to -3.256  -3.106 to -3.105  -3.379 to -3.377  3.50 below
   func fast    -1.055 to -1.054  -1.013 to -1.011  -1.093 to -1.092  1.20 below
   shift slow   +1.232 to +1.234  +1.234 to +1.235  +1.234 to +1.237  1.40 above
   shift fast   +0.525 to +0.526  +0.529 to +0.531  +0.522 to +0.524  0.60 above
   ===========  ================  ================  ================  =======================

In ``func`` at the slow corner R32 reads 0.27 ns further below flat timing
than R27. The flat slack hardly moved (tile 0: 5.691 ns against 5.699), the
model's moved by 0.28 ns (2.314 against 2.594): the model's ``rst_n``
setup arc follows the path that scan mode's bypass opens from ``rst_n`` to
the clear logic of every flip-flop, a large fan-out whose wiring changed with
the mirroring of R28's base. The first bounds set at 8567a07 (3.40 ns) would
have left 0.02 ns; c73b401 set 3.50 ns, R32's size plus 0.12 ns. The other
three bounds stand 0.11, 0.16 and 0.08 ns above R32's sizes.

Every other group lies within the tolerance in all four contexts; the
tables are ``excerpts/r32_models_*.txt``. The largest excess over flat
timing outside the reset group is +0.036 ns in setup (tile output groups,
slow corner).

4. Fail once
============

On R32's views, at c73b401, by the recipe in the Makefile above
``flat-timing``: the tile models were copied with the ``rst_n`` setup tables
moved by 0.5 ns, the top was timed through them, and the comparison was
run against R32's flat reference tables.

::

   rst_n setup +0.5 ns, func slow    reset -3.877 to -3.879   4 groups outside, exit 1
   rst_n setup +0.5 ns, func fast    reset -1.592 to -1.593   4 groups outside, exit 1
   rst_n setup -0.5 ns, shift slow   reset +1.734 to +1.737   4 groups outside, exit 1
   rst_n setup -0.5 ns, shift fast   reset +1.022 to +1.024   4 groups outside, exit 1

A corner with no bound (``typ``) stops the script with exit 2, seen on
tables built from R27's excerpts.

5. Not done
===========

- ``signoff run --release`` was not run again; release 1.2's verdicts are
  R31's.
- The cause of the 0.28 ns move of the model's ``rst_n`` arc between R27's
  and R28's layouts was not traced path by path.
