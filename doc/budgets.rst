=====================================
Vryheid-MBF tile port budgets
=====================================

1. Budgets
==========

The tile ``mbf_tile`` is constrained alone, with one input or output delay
per port group in each mode. A budget is the time that the top may take
outside the tile, counted from the mean clock arrival at the tile's
registers. The tile is placed four times, and one constraint set must hold
in every context: the end tiles meet the die edge on the pass-through bus,
the middle ones meet a neighbour tile, and each tile sits at a different
distance from its station and from the top's adder chain.

The first budgets were estimated from the floorplan. They were set again
once, after the first flat timing of both routed levels with extracted
parasitics (run R7), and are not changed again. Each new budget is the
worst of the four tile contexts, rounded up to 0.1 ns, plus 0.1 ns.

The worst context of a group is measured by ``flow/flat_timing.tcl``. For an
input, it is the latest arrival at the first cell inside the tile. For an
output, it is the time that the path may take after the last cell inside
the tile, with the setup uncertainty left out as the tile's own timing
counts it. Both count from the mean clock arrival at that tile's registers.
Tile 0 is ``u_tile0``, at the west end.

2. Functional mode
==================

The table below gives the ``func`` budgets at the 9.708 ns period. The worst
context is the worst of the slow and fast corners, which is always the slow
one.

.. table:: Budgets in ``func``

   ====================  =====  ======  ===================  ======  ===================  ====================  ====================  ====================  ====================  ====================  ====================
   ports                 dir    before  worst context (R7)   after   worst context (R10)  worst context (R15)   worst context (R17)   worst context (R26)   worst context (R27)   worst context (R30)   worst context (R31)
   ====================  =====  ======  ===================  ======  ===================  ====================  ====================  ====================  ====================  ====================  ====================
   ``adc_data``          in     4.4 ns  4.521 ns, tile 0     4.7 ns  4.506 ns, tile 3     4.637 ns, tile 0      4.562 ns, tile 3      4.394 ns, tile 1      4.384 ns, tile 1      4.387 ns, tile 1      4.387 ns, tile 1
   ``tx_code``           out    4.4 ns  4.141 ns, tile 3     4.3 ns  4.147 ns, tile 3     4.117 ns, tile 2      4.117 ns, tile 1      4.138 ns, tile 3      4.150 ns, tile 3      4.139 ns, tile 3      4.139 ns, tile 3
   ``pt_in_*``           in     5.4 ns  5.377 ns, tile 0     5.5 ns  5.386 ns, tile 0     5.379 ns, tile 0      5.379 ns, tile 0      5.388 ns, tile 0      5.379 ns, tile 0      5.381 ns, tile 0      5.381 ns, tile 0
   ``pt_out_*``          out    5.4 ns  5.015 ns, tile 3     5.2 ns  5.016 ns, tile 3     4.969 ns, tile 3      4.966 ns, tile 3      5.030 ns, tile 3      5.042 ns, tile 3      5.032 ns, tile 3      5.032 ns, tile 3
   ``seq_*``, ``dly_*``  in     1.2 ns  0.486 ns, tile 0     0.6 ns  0.524 ns, tile 0     **0.675 ns, tile 1**  **0.665 ns, tile 1**  0.469 ns, tile 2      0.472 ns, tile 2      0.478 ns, tile 2      0.478 ns, tile 2
   ``rst_n``             in     2.0 ns  2.555 ns, tile 1     2.7 ns  2.527 ns, tile 1     2.426 ns, tile 0      2.419 ns, tile 0      2.387 ns, tile 1      2.413 ns, tile 1      2.392 ns, tile 0      2.392 ns, tile 0
   ``sum_*``             out    3.0 ns  5.665 ns, tile 3     5.8 ns  5.707 ns, tile 3     4.953 ns, tile 1      4.944 ns, tile 1      3.947 ns, tile 3      3.947 ns, tile 3      3.952 ns, tile 1      3.952 ns, tile 1
   ``scan_*``            both   40%     no timed path        40%     no timed path        no timed path         no timed path         no timed path         no timed path         no timed path         no timed path
   ====================  =====  ======  ===================  ======  ===================  ====================  ====================  ====================  ====================  ====================  ====================

The column of R10 comes from the flat timing of the levels rebuilt with the
new budgets, in which every group of every tile lay within its budget. The
last column comes from the release run R15, on the tile outline for 52%
routed and the top flow that no longer over-repairs hold. There the station
commands of three tiles use 0.615 to 0.675 ns of their 0.6 ns budget, and
every other group lies within its budget. The miss is listed in
``signoff/pending`` with the three attempts that brought it down from
1.025 ns (R13).

The column of R17 comes from the top rebuilt on the same tile with its
slew-indexed models and hold repair under the shift constraints. The station
commands of ``u_tile0``, ``u_tile1`` and ``u_tile3`` use 0.634, 0.665 and
0.613 ns. A fourth attempt, run R18 on a tile whose port buffers were held at
their pins, brought the group to 0.410 ns at worst, because the commands'
port buffers had stood up to 638 um inside the tile's north edge and the
wire to them counted against the top. That tile failed sign-off on two SRAM
data-input slews, which R19 fixed, and its tree and the top's missed clock
limits, so it was not taken (``runs/r17_r18_models_shift_hold.rst``).

The column of R26 comes from the release run of commit aeb0f60, whose tile
holds its port buffers at their pins and whose top is evened out by the ECO
stage after routing. Every group of every tile lies within its budget. The
station commands use 0.349, 0.385, 0.469 and 0.393 ns of their 0.6 ns
(tiles 0 to 3), which leaves 0.131 ns at worst, more than the 0.06 ns that
the group moved between two builds of commit 4df96e2. Flat timing of R23
(commit b092a18, before the ECO stage) gave 0.308, 0.304, 0.528 and
0.409 ns. The two layouts differ in the tile's outline, the top's placement
and the ECO stage, so the changes of up to 0.08 ns a tile are not traced to
one of them (``runs/r24_r26_release_1_1.rst``).

The column of R27 comes from the release 1.1 run, a clean build of commit
2b202ef on the same scripts as R26. Every group of every tile lies within
its budget. The station commands use 0.348, 0.393, 0.472 and 0.394 ns of
their 0.6 ns, and no group moved by more than 0.026 ns from R26 (the reset of ``u_tile1``)
(``runs/r27_release_1_1.rst``).

The column of R30 comes from the top with the ``GROUP_DONE`` change, wired
on the repeatable base of R28 (commit ac038f2). Every group of every tile
lies within its budget, and the station commands use 0.367, 0.373, 0.478
and 0.446 ns of their 0.6 ns. The base differs from R27's in the mirroring
of its cells, and the change touches no tile port net, so the groups of a tile
moved by at most 0.071 ns from R27 (the tile sum of ``u_tile3``, 3.876 ns
of its 5.8 ns budget) and 0.075 ns in shift (the scan inputs of
``u_tile0``). The station commands of ``u_tile3`` moved by 0.052 ns
(``runs/r28_r30_group_done.rst``).

The column of R31 comes from the release 1.2 run, a clean build of commit
6e96bca that gave the same GDS as R28's base and R30's change. Its flat
timing reports equal those of R30 line for line, so every value is the
same, and every group of every tile lies within its budget
(``runs/r31_release_1_2.rst``).

Three first estimates were short. The ADC inputs pass a port buffer and the
wire from the die pin, which the estimate undercounted. The reset fans out
from the core reset synchronizer in the north strip to all four tiles. The
tile sum of ``u_tile3`` enters its station's 21-bit adder through delay
cells that the top's hold repair added, about 2 ns in all, where the
estimate allowed for the adder alone.

The delay cells on the tile sum of ``u_tile3`` turned out to be an
over-repair. The top's first hold repair runs after the clock tree, on
placement estimates of the wires, and the platform's clock wire resistance
of 2.49 ohm/um read the stations' registers up to 0.7 ns later than their
extracted tree of run R9 did. The repair therefore saw the tiles' registers
launch the sum well before the stations captured it, and added about 2 ns
of delay cells that flat timing on extracted wires showed to be unneeded
(+0.479 ns of hold left at the fast corner). The top flow now estimates its
clock wires at 0.5 ohm/um, which read the registers' mean arrival within
7 ps of extraction, and keeps the estimate-based hold repairs off the nets
into the tiles and from the die's inputs (section 11.1 of the
specification). The budget of the group stays as R7 set it, and in the
release run R15 the sum of ``u_tile3`` uses 4.876 ns, 0.92 ns inside it,
where R10 left 0.093 ns. The group's worst context is now ``u_tile1`` at
4.953 ns.

The middle tiles' ``pt_in_*`` and ``pt_out_*`` meet a neighbour tile and
use at most 2.340 ns (R15), so the budgets of that group are set by
``u_tile0`` and ``u_tile3`` at the die edge.

3. Scan shift
=============

The table below gives the ``shift`` budgets at the 40 ns shift period. The
first budgets were 40% of the period for every port. The pulser codes have
no timed path in shift, because the top holds ``tx_code`` at 0 there, so
they keep 40%.

.. table:: Budgets in ``shift``

   ====================  =====  =======  ===================  =======  ===================  ====================  ====================  ====================  ====================  ====================  ====================
   ports                 dir    before   worst context (R7)   after    worst context (R10)  worst context (R15)   worst context (R17)   worst context (R26)   worst context (R27)   worst context (R30)   worst context (R31)
   ====================  =====  =======  ===================  =======  ===================  ====================  ====================  ====================  ====================  ====================  ====================
   ``adc_data``          in     16.0 ns  16.621 ns, tile 0    16.8 ns  16.606 ns, tile 3    16.737 ns, tile 0     16.662 ns, tile 3     16.494 ns, tile 1     16.484 ns, tile 1     16.487 ns, tile 1     16.487 ns, tile 1
   ``tx_code``           out    16.0 ns  no timed path        16.0 ns  no timed path        no timed path         no timed path         no timed path         no timed path         no timed path         no timed path
   ``pt_in_*``           in     16.0 ns  16.477 ns, tile 0    16.6 ns  16.486 ns, tile 0    16.479 ns, tile 0     16.479 ns, tile 0     16.488 ns, tile 0     16.479 ns, tile 0     16.481 ns, tile 0     16.481 ns, tile 0
   ``pt_out_*``          out    16.0 ns  16.115 ns, tile 3    16.3 ns  16.116 ns, tile 3    16.069 ns, tile 3     16.066 ns, tile 3     16.130 ns, tile 3     16.142 ns, tile 3     16.132 ns, tile 3     16.132 ns, tile 3
   ``seq_*``, ``dly_*``  in     16.0 ns  0.486 ns, tile 0     0.6 ns   0.524 ns, tile 0     **0.675 ns, tile 1**  **0.665 ns, tile 1**  0.469 ns, tile 2      0.472 ns, tile 2      0.478 ns, tile 2      0.478 ns, tile 2
   ``rst_n``             in     16.0 ns  19.109 ns, tile 1    19.3 ns  19.062 ns, tile 1    18.919 ns, tile 0     18.916 ns, tile 0     18.606 ns, tile 1     18.617 ns, tile 1     18.603 ns, tile 0     18.603 ns, tile 0
   ``sum_*``             out    16.0 ns  5.665 ns, tile 3     5.8 ns   5.707 ns, tile 3     4.953 ns, tile 1      4.944 ns, tile 1      3.947 ns, tile 3      3.947 ns, tile 3      3.952 ns, tile 1      3.952 ns, tile 1
   ``scan_in``,          in     16.0 ns  17.917 ns, tile 0    18.1 ns  17.926 ns, tile 0    17.466 ns, tile 0     17.466 ns, tile 0     17.430 ns, tile 0     17.418 ns, tile 0     17.493 ns, tile 0     17.493 ns, tile 0
   ``scan_en``,
   ``scan_mode``
   ``scan_out``          out    16.0 ns  17.172 ns, tile 0    17.3 ns  17.145 ns, tile 0    17.164 ns, tile 0     17.139 ns, tile 0     17.154 ns, tile 0     17.166 ns, tile 0     17.174 ns, tile 0     17.174 ns, tile 0
   ====================  =====  =======  ===================  =======  ===================  ====================  ====================  ====================  ====================  ====================  ====================

In shift the die ports carry 40% of the period against the die's mean clock
arrival, so every group that reaches a die port exceeds 40% at the tile by
the port buffers and wire between them.
