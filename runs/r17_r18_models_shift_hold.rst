===========================================
R17 to R19 models, shift hold, port buffers
===========================================

1. Runs
=======

Both runs followed the release run R15 (commit b5d5f0b) and ran on 6 and 8
threads side by side on one machine.

* **R17**, commit 19661c5: the R15 tile, unchanged, with its models written
  again by the new ``flow/mbf_tile/views.tcl``; the top rebuilt from
  synthesis with hold repair under the shift constraints; then the top's
  whole recorded sign-off run, ``make flat-timing``, ``make own-checks``,
  ``make scan-shift-sim``, ``make fourstate-sim``, ``make power-groups`` and
  ``make handoff``. The tile's sign-off result of R15 stands, since no input
  of the tile's layout or sign-off changed.
* **R18**, experimental commit 3b7a646, not merged: R17's scripts plus a
  tile placement that holds each port buffer at its pin, through
  ``make signoff NUM_THREADS=8`` in a separate working tree. It was the
  fourth attempt at the station-command budget.

::

   R17  tile-views      pass     602 s
        top-layout      pass     996 s
        top-signoff     pass    2568 s  SIGNOFF PASS
        flat-timing     FAIL     965 s
        fourstate-sim   pass       1 s
        scan-shift-sim  pass      52 s
        own-checks      pass      47 s
        power-groups    pass      93 s
        handoff         pass     207 s

   R18  tile-layout     pass     611 s
        tile-signoff    FAIL     747 s  SIGNOFF FAIL
        tile-views      pass    1074 s
        top-layout      pass    1249 s
        top-signoff     FAIL    2542 s  SIGNOFF FAIL
        fourstate-sim   pass       0 s
        scan-shift-sim  pass      66 s
        flat-timing     pass     925 s
        own-checks      FAIL      50 s
        power-groups    pass     101 s
        handoff         stopped, once the run had decided

2. Changes in R17
=================

Tile models (commit 0d4296e). The writer gives each setup and hold
constraint of the tile's inputs as one value, at the ideal slew of an
undriven port for both the clock and the data. A probe of the R15 tile at the
slow corner showed both slews moving the constraints: a data slew of 0.7 ns
moved them by about 0.3 ns, and a clock slew of 0.063 ns, which the top
delivers to the tiles' clock pins, by about 0.04 ns. Each constraint is now a
table over the clock pin's slew (0.01 to 0.16 ns) and the data pin's slew
(0.01 to 1.2 ns), filled from the worst derated path at each pair. Writing
the three models takes about 10 minutes in place of 1.

Shift hold (commit 19661c5). A session of its own reads the routed top
under ``shift.sdc`` and lists the endpoints with less than 0.05 ns of hold at
either corner. It listed 184 endpoints, of which only the ``trigger``
synchronizer's first stage (-0.052 ns on the route's extraction) was missing
from the functional list, and the repair stage put one delay cell in front
of it.

3. Results of R17
=================

The top's whole recorded sign-off run gave SIGNOFF PASS:

::

   SIGNOFF PASS vryheid_mbf: 30 passed; not applicable: frozen, rebuilt, faults, record

.. table:: Top figures, R15 and R17

   ===============================  ===========  ===========
   figure                           R15          R17
   ===============================  ===========  ===========
   setup, func, slow                +1.520 ns    +1.517 ns
   hold, func, slow                 +0.115 ns    +0.096 ns
   hold, func, fast                 +0.044 ns    +0.038 ns
   hold, shift, fast                -0.014 ns    +0.038 ns
   placed cells                     14,852       14,854
   static IR drop                   0.109%       0.109%
   power, workload                  104.5 mW     104.5 mW
   ===============================  ===========  ===========

The worst hold of the top in R17 is ``pt_in_data[36]`` into ``u_tile0`` in
both modes, read through the new models, whose hold constraints now follow
the slew at the tile pin.

.. table:: Flat timing, R17

   =======  ======  ==========  ========
   mode     corner  setup       hold
   =======  ======  ==========  ========
   func     slow    +1.321 ns   +0.236 ns
   func     fast    +3.707 ns   +0.023 ns
   shift    slow    +16.586 ns  +0.236 ns
   shift    fast    +21.096 ns  +0.023 ns
   =======  ======  ==========  ========

The tile models lie within the tolerance of the specification, section
11.3, for every group in both modes at both corners (R15: eight groups
outside at the slow corner). The groups that start at a die port or a
station (``adc``, ``north``, ``scan_in`` and ``pt_in`` of ``u_tile0``) read
within 0.010 ns of flat timing. The groups that start at a tile's output
read setup up to 0.039 ns above flat timing at the slow corner, since the
clock-to-output arcs still assume an ideal clock slew.

``make flat-timing`` failed on the station-command budget alone:
``u_tile0``, ``u_tile1`` and ``u_tile3`` use 0.634, 0.665 and 0.613 ns of
their 0.6 ns. Every other group lies within its budget. All own checks
passed, with the clock figures of R15 within 4 ps (north strip 0.345 ns,
south pair 0.075 ns, the top's own spread 0.568 ns). The scan shift
simulation traced all 12 chains, the four-state simulation passed, and the
hand-off set read back with the top-alone stream equal to the flat stream
on all 38 layers. Excerpts: ``r17_flat_*``, ``r17_models_*`` and
``r17_clock_tree_*``.

4. R18: port buffers at their pins
==================================

In R15 the port buffers of the tile stood up to 638 um from their pins
(``dly_code[2]``), 75.6 um on average, because global placement drew them
towards their loads. The station commands' wire inside the tile therefore
counted against the top's 0.6 ns. R18 held each port buffer at its pin while
the other cells were placed, then legalized it: 9.9 um on average and
20.9 um at most, for the same placed cell area and setup slack.

Flat timing of R18 passed every check: every tile port group within its
budget (station commands 0.410 ns at worst), the models within tolerance,
and positive slack in both modes at both corners (+1.338/+0.182 ns func
slow, +0.064 ns fast hold). It was not taken, for three misses:

* The tile failed sign-off ``electrical``: two SRAM data inputs of the
  element 1 bank reached 0.743 and 0.627 ns of slew against 0.595 ns. Each
  is driven by an ``xnor2_1`` or ``xor2_1`` 120 um away, which the hold
  stage's SRAM driver upsizing leaves alone. A buffer beside such a driver
  was added to ``flow/mbf_tile/hold.tcl`` on the experimental branch but not
  run to sign-off.
* The tile's clock spread grew from 0.234 to 0.256 ns at the slow corner,
  over the specification's 0.25 ns.
* In the rebuilt top, the two south registers were clocked 0.25 ns after
  the tiles' mean (0.079 ns in R15), so sign-off failed ``port_skew`` at
  ``strobe_q`` (0.633 ns against 0.5 ns). The top's own spread (0.779 ns)
  and the north strip (0.387 ns) also exceeded their limits. The top's
  balance loop ran the same ten steps as in R17, to within 31 ps, so the
  late pair comes from the register tree that the tree builder made; its
  cause was not traced.

The branch also holds the SRAM input buffering of ``hold.tcl``
(commit cb44bae), which run R19 tried (section 5).

The top's clock path to ``strobe_q`` is the same chain of buffers in R17 and
R18. Its last branch runs 1,450 um from ``clkbuf_5_5_0_clk`` in the north
strip to one buffer at the die's south edge, without a repeater, so the
pair's arrival follows how that one wire is routed. A repeated or upper-layer
route of that branch is the fix to try. The tile's spread of 0.256 ns was not
traced.

5. R19: the R18 tile with its SRAM inputs buffered
==================================================

R19 ran the tile of R18 again from its hold stage with commit cb44bae, then
its whole recorded sign-off run, in the same working tree on 8 threads. The
hold stage upsized three SRAM drivers and put a buffer beside three others
(``xor2_1`` and ``xnor2_1``). The tile gave SIGNOFF PASS, with setup
+1.312 ns at the slow corner, hold +0.050 ns, 22.5 mW and 51.82% routed
utilization (``make check-utilization`` passes). Its views and the top were
not built again, so its clock spread and the top's clock figures on it are
not known.

::

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The stricter antenna probe (``doc/integration.rst``, section 16) found no
gate over the limit on R18's tile, against three on the R15 tile.

Excerpts: ``r18_flat_func_slow.txt`` and ``r18_clock_tree_slow.txt``.
