=====================================
Vryheid-MBF integration notes
=====================================

1. Block
========

``vryheid_mbf`` is one of the 16 beamformer blocks of the matrix-probe ASIC.
Each block serves one 4x4 subarray (16 elements). It sits north of the
front-end tiles, whose ADC and pulser ports abut its south edge, and it
passes the output words of the three blocks to its west along a chain of
pass-through buses. This note gives what chip integration must provide and
what it receives. The register-level behaviour is in the interface
specification.

2. Clocks and resets
====================

``clk`` (103 MHz) and ``pclk`` (50 MHz) are asynchronous. ``clk`` must run
while ``rst_n`` is low, because the core reset is synchronized at assertion.
Each reset must stay low for at least 16 ``clk`` cycles and at least 4
``pclk`` cycles, whichever is longer. The two resets may be asserted alone or
together in any order. While ``scan_mode`` is 1 both reset synchronizers are
bypassed, and the resets must then be held high by the tester.

3. Firing trigger
=================

All blocks of a probe share the trigger, and each block synchronizes it
itself. To make every block start on the same strobe, the trigger must be
launched by a register clocked by ``clk`` on edge 3 of a strobe period (the
strobe is in cycle 0) and reach every block before edge 5. Every block then
starts the firing on the strobe of cycle 8. A trigger that rises in cycle 0
starts on the strobe of cycle 4 in some blocks and cycle 8 in others, so the
launch cycle must not drift into cycle 0.

The strobes must run without a break at exactly four cycles and reach every
block in the same cycle. A missing or misplaced strobe abandons the group in
the blocks that see it. Those blocks run the rest of the group silent and
stay on the same Hadamard row as the others.

4. Pass-through chain
=====================

``pt_out_*`` of a block drives ``pt_in_*`` of the block to its east. Each
block adds exactly four cycles and never resets the bus, so the stream of the
blocks to the west continues through a reset of this block. The bus is timed
with 4.9 ns on each side of the link, which allows one tile-width of wire
between the output register of one block and the input register of the next.

5. Scan
=======

The block has 12 scan chains, shifted at 25 MHz. Chains 0 to 7 run through
the tiles (chain 2n+i through chain i of tile n), chains 8 to 10 through the
top's ``clk`` flip-flops and chain 11 through its ``pclk`` flip-flops. While
``scan_mode`` is 1 the pulser outputs stay at 00, so scan shift never drives
the pulsers.

6. Power
========

The top connects its grid on TopMetal2, which is reserved for power. The
static IR drop limit of 3% per rail is shared as 1.5% inside each tile and
1.5% in the top's grid, so the chip grid must deliver the supply to the
block's TopMetal2 straps within the chip's own share.

7. Software
===========

The profile is written into the shadow bank through the PROFILE window, and
a write of 1 to ``CONTROL.SWAP`` makes it active at the next group start, or
at once while idle. Trims, groups, mask, pulse length, zone delay and tile
number are copied at each group start. A group that must use new settings
needs them written before the trigger of its firing 0.

8. Hand-off
===========

``make handoff`` collects the views below into ``build/handoff`` once both
levels have passed their sign-off runs. The top's GDS holds the tile's
layout merged in, so it is the flat GDS of the block. Netlists and SPEF are
those that the sign-off runs wrote.

.. table:: Hand-off views

   ================  ======================================================
   level             files
   ================  ======================================================
   ``mbf_tile``      LEF abstract, Liberty at slow, typical and fast, GDS,
                     netlist, SPEF at each corner, ``func.sdc``,
                     ``shift.sdc``
   ``vryheid_mbf``   GDS with the tiles merged, netlist, SPEF at each
                     corner, ``func.sdc``, ``shift.sdc``
   ================  ======================================================

The constraints count port budgets from the mean clock arrival at the
registers, through ``at_mean_arrival`` from the sign-off tool's
``/opt/signoff/sdc.tcl``. A chip flow without that file must replace each
such delay by one on the clock with the mean latency that the sign-off
report gives. The tile port budgets and the worst context of each group
are in ``doc/budgets.rst``, which is handed off with the interface and
these notes.
