=====================================
Vryheid-MBF specification
=====================================

1. Design
=========

Vryheid-MBF is the receive micro-beamformer and Hadamard transmit scheduler
for one 4x4 subarray tile of a matrix-probe ASIC, built in IHP SG13G2 for a
core clock of 103 MHz. The ASIC carries 16 such blocks (256 elements), and a
probe uses four ASICs for a 32x32 array.

The block is built at two levels. The element tile ``mbf_tile`` serves four
elements and is hardened once and placed four times (``u_tile0`` to
``u_tile3``, west to east). The top ``vryheid_mbf`` holds the firing
sequencer, the delay profile and trims, four stations that broadcast commands
and sum the tiles, the output stage and the APB3 slave.

Firings come in groups of four. Firing f of a group uses row f of the
Sylvester Hadamard code H4. Every 12-bit ADC sample of an element is added to
or subtracted from four 16-bit partial sums, one per virtual transmit k, with
the sign H4[f][k]. Firing 0 writes the sums without reading them. After
firing 3 the sums of each element are the decoded echoes of the four virtual
transmits. During firing 3 they are also read back at each element's delay,
interpolated at its fine phase and summed over the 16 elements, and the block
emits one 64-bit word (four 16-bit channels) every four cycles.

The table below gives H4, row f and column k. A plus sign means add.

.. table:: Hadamard code H4

   =======  =====  =====  =====  =====
   firing   k = 0  k = 1  k = 2  k = 3
   =======  =====  =====  =====  =====
   0        \+     \+     \+     \+
   1        \+     \-     \+     \-
   2        \+     \+     \-     \-
   3        \+     \-     \-     \+
   =======  =====  =====  =====  =====

2. Main parameters
==================

The main sizes are listed below. ``FINE_PHASES`` (P) is the sizing parameter.
It is a power of two from 4 to 16 and is held in ``rtl/mbf_pkg.sv``. The value
8 was planned. L stands for log2(P).

.. table:: Main parameters

   ======================  ===============================================
   item                    value
   ======================  ===============================================
   core clock ``clk``      103 MHz, period 9.708 ns
   APB clock ``pclk``      50 MHz at most, asynchronous to ``clk``
   scan shift              25 MHz on ``clk`` and ``pclk``
   sample period           4 cycles of ``clk`` (25.75 MS/s)
   elements                16, four per tile, element e in tile e / 4
   depth zone              1,024 samples, one SRAM word per sample
   depth step              16 samples, 64 steps per zone
   delay code              8 bits, unit 1/32 sample
   coarse delay            code[7:5], 0 to 7 samples
   fine phase              code[4:0] truncated to its upper L bits
   trim                    8 bits signed, per element
   zone delay              1 to 255 samples after the firing's first strobe
   pulse length            0 to 255 cycles
   ======================  ===============================================

The requirements estimate about 15,000 cells for the tile and 13,000 for the
top. The fine phases are interpolated in the tile, so ``FINE_PHASES`` moves
the tile's size and leaves the top's alone. The top synthesized to 8,235
cells of its own, well under its estimate, and is neither padded nor cut.
The measured sizes are given below.

.. table:: Size

   ===========  =============  =====================  =====================
   level        estimate       synthesized            routed
   ===========  =============  =====================  =====================
   tile         15,000 cells   15,480 cells (R1)      19,545 cells (R15)
   top          13,000 cells   8,235 cells (R1)       14,852 cells (R15)
   ===========  =============  =====================  =====================

3. Clocks, cycles and resets
============================

3.1 Cycle numbering
-------------------

Cycle n is the clock period that starts at rising edge n of ``clk``. A signal
is "in cycle n" when it is the value that edge n+1 samples. All timing below
counts from a strobe cycle, which is cycle 0.

3.2 Clocks and modes
--------------------

``clk`` runs the whole datapath, both tiers of the design and the APB
registers. ``pclk`` runs only the APB bus side of the slave. The two clocks
are asynchronous and meet only in the APB handshake and the reset
synchronizers (section 9).

The block has two modes. In ``func`` both ``scan_en`` and ``scan_mode`` are
0. In ``shift`` both are 1, every flip-flop but the ``GROUP_DONE`` flag
(section 14) is on a scan chain, and both clocks shift at 25 MHz. Each chain
holds the flip-flops of one clock domain. ``scan_mode`` bypasses the reset
synchronizers and holds the pulser outputs at 00.

3.3 Resets
----------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low and asynchronous at the pins.

``rst_n`` passes a two-stage synchronizer clocked by ``clk`` on both its fall
and its rise, so the whole ``clk`` domain enters and leaves reset on a clock
edge, two edges after the pin changes (three if the change misses the first
stage's setup time). The tiles register that reset once more and follow one
cycle later. Both clocks must run during either reset. Otherwise ``pclk``
may be stopped, held low, between or during transfers. Only the pulser outputs ``tx_code`` and ``tx_fire`` are cleared at
once: the pin value is gated by ``rst_n`` after the last register. This
avoids an asynchronous clear that could change SRAM enables, SRAM addresses or
``beam_valid`` close to a clock edge.

The table below states what each reset does when it is asserted alone.

.. table:: Effect of each reset alone

   ==========================  ==============================================  ====================================
   item                        ``rst_n`` low                                   ``presetn`` low
   ==========================  ==============================================  ====================================
   ``tx_code``, ``tx_fire``    00 and 0 at once, for as long as ``rst_n`` is   not affected
                               low and until the core has left reset
   ``beam_*``                  0 from the third edge after the fall, the       not affected
                               fourth if the fall misses setup
   sequencer, firing index     idle, next firing is firing 0                   not affected, the group runs on
   APB registers               reset values (section 8)                        not affected
   sticky flags                0 (``OVERRUN``, ``STROBE_ERROR`` and            kept, and set as usual while
                               ``GROUP_DONE``)                                 ``presetn`` is low
   swap request                cleared, bank 0 active                          not affected
   profile SRAM contents       kept                                            kept
   pass-through bus            forwarded, exactly four cycles                  not affected
   APB access                  completes with PSLVERR = 1 and has no effect    no access is started, PREADY is 0
   trigger, ``adc_strobe``     ignored                                         not affected
   ==========================  ==============================================  ====================================

The minimum length of each reset is the longer of 16 ``clk`` cycles and 4
``pclk`` cycles (155 ns at the nominal clocks). This covers the two-stage
synchronizer of the own domain, the synchronizer through which the other
domain sees the reset, and the four-phase handshake that must settle before
the reset ends (section 9).

A trigger that is already high when the core leaves reset is not a rising
edge. It must fall and rise again to start a firing. At the pins, a trigger
rise or a strobe before the cycle in which ``rst_n`` rises is not seen, one
two or more cycles after that cycle is seen, and one in that cycle or the
next may be seen or not.

4. Firing sequencer
===================

4.1 Strobe phase
----------------

The front end drives ``adc_strobe`` high for one cycle every four cycles, and
holds each sample on ``adc_data`` for the four cycles that start in its strobe
cycle. While no firing is pending or active, each strobe sets the tracked
phase, so the expected strobe cycles continue every four cycles from the most
recent strobe. Commands for the tiles are issued from the tracked phase,
before the strobe that they belong to arrives. After a reset no strobe is
expected until one has been seen, so the earliest firing starts on the
strobe after the first one that the core sees out of reset. A trigger that
rises before then stays pending.

4.2 Start of a firing
---------------------

``trigger`` is asynchronous and passes a two-stage synchronizer in the
``clk`` domain. A trigger that rises in cycle r, with the firing index at
firing f, starts firing f at the first expected strobe in cycle r+4 or later.
That strobe is the firing's first strobe, and is cycle 0 for the rest of this
section. A firing is pending from the synchronized rise, in cycle r+2 (r+3
if the rise misses the first stage's setup time), until cycle 0, and active
from cycle 0 to the end of its zone.

A trigger that rises while a firing is pending or active is ignored and sets
the sticky flag ``OVERRUN``. The trigger must stay high for at least three
cycles and low for at least three cycles.

The group starts at the first strobe of firing 0. At that point the
configuration registers (pulse length, zone delay, groups, mask, tile number
and trims) are copied into working registers, and a pending swap of the
profile banks takes effect. A write that the APB completed before the trigger
of firing 0 rose is therefore used by that group. Writes later in the group
are used from the next group on.

4.3 Pulse
---------

Element e fires with the polarity H4[f][g(e)], where g(e) is its virtual
transmit group (register ``GROUPS``). Polarity plus drives code 01 and minus
drives code 10. A masked element (register ``MASK``) stays at 00. Code 11 is
never driven. With a pulse length of N cycles, ``tx_fire`` is 1 and every
unmasked element drives its code in cycles 3 to N+2. With N = 0 no pulse is
sent. ``tx_fire`` and the codes change on the same edge.

4.4 Zone
--------

The zone delay Z (register ``TIMING``) is counted from the firing's first
strobe. Zone sample t, for t from 0 to 1,023, is the sample of the strobe in
cycle 4(Z+t). The pulse and the zone are independent: a pulse longer than 4Z
cycles overlaps the first samples of the zone, which are recorded as usual.
The firing ends after the last cycle of sample 1,023, in cycle 4(Z+1023)+3.
The zone always ends by count, whatever the strobes do.

4.5 Strobe supervision
----------------------

In every cycle from cycle 0 to the end of the zone, ``adc_strobe`` must be 1
in the expected strobe cycles (multiples of 4) and 0 in all others. The
first cycle e that breaks this rule, with a strobe missing or misplaced, sets
the sticky flag ``STROBE_ERROR`` and abandons the group:

* no word is emitted for zone samples whose strobe cycle is 4 floor(e/4) or
  later, and words of earlier samples are emitted as usual;
* the pulse, if it is still running, is cut short and every code is 00 from
  cycle e+4 on;
* the firing runs on to the end of its zone by count, and every later firing
  of the group runs silent.

A silent firing is started by a trigger and timed like any other, but it
drives no pulse, records nothing and emits no word. Its strobes are still
supervised. Every later break, in the same firing or in a silent one, sets
``STROBE_ERROR`` again. After firing 3 of the abandoned group the
next trigger starts firing 0 of a new group. A missing strobe thus costs
exactly one group, and every block that received the same triggers stays on
the same Hadamard row.

4.6 End of a group
------------------

The sticky flag ``GROUP_DONE`` is set when firing 3 of a group ends, after
the last cycle of its zone, and reads 1 from the next cycle on. An abandoned
group sets it in the same cycle as a normal one, because its silent firings
also end by count, and ``STROBE_ERROR`` tells the two apart. Firmware should
wait for this flag rather than poll ``BUSY`` at the end of a group, because
``BUSY`` reads 1 again as soon as the next trigger is pending. A write of 1
clears the flag, but not in the cycle in which it is set, so no group end is
lost.

5. Element tile
===============

5.1 Sample schedule
-------------------

For each zone sample the top sends a command to the tiles. It is registered
at each tile's north port at edge -1 of the sample's strobe cycle 0, and
carries the firing index, the zone address t and whether t is the first
sample of a depth step. The tile registers ``adc_data`` at its south edge on
every edge, so the registered sample is valid in cycles 1 to 4 and is used in
cycle 2.

Each element has its own 1024x64 single-port SRAM. Word t holds the four
partial sums of zone sample t, channel k in bits 16k+15:16k. Every bank
follows the four-slot schedule below, where a slot is the edge at which the
SRAM samples its inputs.

.. table:: Bank schedule of one sample at address t, delay d

   ===========  ===========  =========================  ==================================
   slot (edge)  firing 0     firings 1 and 2            firing 3
   ===========  ===========  =========================  ==================================
   0 (1)        idle         read t                     read t
   1 (2)        idle         idle                       read t-d-1, first sample of a step
   2 (3)        write t      write t                    write t
   3 (4)        idle         idle                       read t-d
   ===========  ===========  =========================  ==================================

The written value is the read value plus the signed sample times H4[f][k] in
each channel, or the signed sample times H4[f][k] alone in firing 0. The SRAM
read data is registered at the macro pins and used in the next cycle. The add
is combinational from that register and the registered sample into the write
data of slot 2. Because the delayed read of slot 3 follows the write of slot
2, a delay of zero reads the value just written, and no forwarding path
exists. Within a depth step the interpolation partner x[t-d-1] is the
previous sample's delayed read. At the first sample of each step slot 1 reads
it afresh, so every output is exact for any profile. Addresses below zero
read as zero. A bank is busy three cycles in four during firing 3, and four
in four at a step's first sample.

5.2 Delay codes
---------------

The code of element e at depth step s is the profile byte plus the element's
trim, saturated to 0 to 255:

   code = min(255, max(0, profile[s][e] + trim[e]))

The coarse delay is d = code[7:5] and the fine phase is
f = code[4:0] >> (5 - L). The tile keeps a pending and an active code for
each element. The top loads the pending codes of step s+1 (step 0 after step
63) during step s, and each tile moves them to the active codes at the first
sample of the next step.

5.3 Arithmetic
--------------

With x[u] the decoded word of an element at zone address u (zero for u < 0),
each channel of an element's interpolated value is

   yP = x[t-d] P + (x[t-d-1] - x[t-d]) f

which is y = x[t-d] + (x[t-d-1] - x[t-d]) f / P kept exactly in units of 1/P.
The tile sums yP over its four elements per channel. The top sums the four
tiles and rounds:

   out = (S + 2^(L+1)) >>> (L+2)

which is the rounded quarter of the sum of y over the 16 elements, with ties
rounded up. The widths below follow from the ranges. Figures for P = 8 are
in parentheses.

.. table:: Widths

   =====================================  ============  ====================
   value                                  width         range
   =====================================  ============  ====================
   sample                                 12            -2048 to 2047
   partial sum                            16            -8192 to 8190
   element value yP                       14 + L (17)   -8192P to 8190P
   tile sum per channel (``sum_data``)    16 + L (19)   four elements
   block sum per channel                  18 + L (21)   four tiles
   output channel                         16            -32768 to 32760
   =====================================  ============  ====================

No stage can overflow.

5.4 Pass-through and pulser path
--------------------------------

The 70-bit pass-through word has one register in each tile, loaded on every
edge and never reset, so a word crosses the block in exactly four cycles and
keeps flowing through a reset of this block. Its parity bit is passed on
unchanged. Each tile carries its four elements' pulser codes from the north
edge to a register at its south edge. While ``scan_mode`` is 1 the tile's code
outputs are forced to 00 after that register.

6. Top logic
============

6.1 Delay profile
-----------------

The profile is held in two 256x32 single-port SRAMs, one active and one
shadow. Word 4s + n holds the codes of tile n at depth step s, byte j for
element 4n + j. APB reaches only the shadow bank and the profile reader only
the active bank, so the two never meet on one SRAM. During each step the
reader fetches the four words of the next step, adds the working trims with
saturation, and loads each tile's word into the station above that tile.

A write of 1 to ``CONTROL.SWAP`` requests a swap. The swap takes effect at
the next group start, or at once when the block is idle (no firing pending or
active, and the next firing is firing 0 of a new group). A swap requested
while a group runs stays pending until the next group start, also through the
idle time between groups. While a swap is
pending every access to the profile window completes with PSLVERR = 1 and has
no effect.

6.2 Stations and summing chain
------------------------------

Four stations sit in the north strip, one above each tile. Each holds that
tile's copy of the sample command, its pulser codes and its pending delay
word, and one stage of the summing chain. A tile holds its sum for four
cycles. The chain adds west to east, one station a cycle, so the path from
each tile's north port to its station stays short. After station 3 the sum is
rounded and registered at the east edge.

6.3 Output stream
-----------------

In firing 3 the word of zone sample t is on ``beam_data`` with ``beam_valid``
high in cycle 4(Z+t)+13 only. ``beam_data``, ``beam_tile`` and
``beam_parity`` keep their value until the next word. ``beam_parity`` makes
the 69 bits of data and tile number even. Every word of a group carries the
tile number copied at that group's start, even when a new group has started
before the last word leaves.

7. Decode latency
=================

The latency below counts clock edges after the strobe cycle of a sample in
firing 3 at zero delay. The word is at the pins in the cycle that the output
register's edge starts. The bound is 15.

.. table:: Decode latency

   ========================================  =======
   stage                                     edge
   ========================================  =======
   command registered at the tile            -1
   tile ADC register                         1
   SRAM write of the decoded value (slot 2)  3
   delayed read (slot 3) and its register    4 to 5
   interpolation, two stages                 6 to 7
   tile sum, registered at the north port    8
   stations 0 to 3                           9 to 12
   rounding and output register              13
   ========================================  =======

The decode latency is therefore 13 cycles. The pulser codes pass three
registers (sequencer, station, tile south register) and ``tx_fire`` three
(sequencer, north strip, south margin row).

8. Registers
============

The register map, access rules and the outcome of every conflict are given
in ``interface.rst``.

9. APB crossing
===============

The APB registers and the shadow bank live in the ``clk`` domain and are
reached over a four-phase level handshake. The ``pclk`` side captures address,
write data and direction into registers that no reset clears, then raises a
request. The ``clk`` side captures them when it sees the request rise,
provided it has seen the request low since its own reset ended, performs the
access, and raises an acknowledge that carries the read data and the error
flag. The ``pclk`` side then ends the access, drops the request, and starts no
new request until it has seen the acknowledge fall.

Each reset forces only its own side's handshake output low. The ``pclk`` side
sees ``rst_n`` through a synchronizer, and on it drops the request and ends the
access with PSLVERR = 1. A write is therefore done whole if the ``clk`` side
captured it, and dropped whole otherwise. No reset creates an access that the
bus did not make.

10. Floorplan
=============

The die is a row of the four tiles in one orientation (R0), with a strip of
top logic along the north edge and rows of top logic about 15 um deep along
the south, west and east edges. Those rows hold a buffer for every die port
and the antenna cells beside the tile inputs. The channels between tiles are
for routing only and at most 30 um wide.

.. table:: Floorplan estimate

   ================================  =========================================
   item                              estimate
   ================================  =========================================
   tile core at 52% utilization      about 1,780 x 1,480 um
   channel between tiles             30 um
   south, west and east margin rows  15 um
   north strip                       about 7,240 x 290 um, profile SRAMs at
                                     the centre
   die                               about 7,240 x 1,800 um (4.0 to 1)
   ================================  =========================================

The tile's core is sized for the routed tile at 51.7% utilization, counting
cells and SRAMs over the core. The specification asks for 52% and sign-off
accepts 51.0% to 52.0%; sizing for the middle of that window keeps a
rebuild's spread of about 0.1 point inside it, where sizing for 52% gave
52.08% in run R23. The floorplan measures the synthesized cells and adds the
growth of each class of cell that the later stages bring, as measured on the
routed tile of run R8, with the spares and hold cells measured on run R23. The width is fixed by the SRAMs and
the vertical corridor between them, so the growth sets the number of rows.

.. table:: Tile growth after synthesis

   ========================================  ===============================  ==========
   class                                     allowance                        R8 (um2)
   ========================================  ===============================  ==========
   scan twins of the flip-flops              measured per flip-flop           21,149
   ties and placement buffers                9.5% of the synthesized cells    19,130
   clock tree, ``sg13g2_buf_8`` and _4       4.42 um2 a register              6,439 [#]_
   hold delay cells                          3,470 um2 a bank SRAM [#]_       11,899
   repair and antenna cells after the tree   1.45% of the synthesized cells   2,913
   spare islands                             1.1% of the placed cells         none
   ========================================  ===============================  ==========

.. [#] 2,975 um2 a bank SRAM in R8, with SRAM inputs held to 0.10 ns of hold.
   Run R23 held them to 0.15 ns and placed spare islands, and routed
   267,417 um2 of cells against an estimate of 262,775 um2 without those two
   allowances: the spares took about 2,650 um2 and the wider margin about
   500 um2 a bank.

.. [#] The clock tree of run R8 was built of ``sg13g2_buf_16`` only and took
   16,012 um2. Its leaves drive at most eight registers within 60 um, so they
   were cut to ``sg13g2_buf_4`` and the inner stages of the register tree to
   ``sg13g2_buf_8``. The figure is that of the R8 tree rebuilt so. The root
   and the SRAM branch keep ``sg13g2_buf_16``, which keeps the SRAMs clocked
   ahead of the registers and saves hold delay cells at their inputs.

The floorplan takes the fewest rows that hold the estimate at 51.7%, which
gives a core of 1,792.32 x 1,428.84 um inside a 1,800 x 1,436.40 um outline
(2,585,520 um2, the goal allows 2,600,000 um2), three rows more than the
outline of R15 to R23. The die follows at 7,320 x 1,746.36 um
(12,783,355 um2, 4.19 to 1, the goal allows 12,840,000 um2). The
routed tile must lie between 51% and 52%, which ``make check-utilization``
holds. The tree, the hold cells and the repair after the tree add about one
point after placement (0.82 in R15, 0.96 in R24), so the floorplan check
holds the placed tile between 50% and 52%. It held it between 51% and 53%
until the core was sized for 51.7% routed; the placed tile of R24 is at
50.76%.

The areas below were measured on the routed databases of the release run
R15 by ``make check-utilization``. Cells are standard cells without filler
and decap cells. At the top, the four tiles count as macros.

.. table:: Measured areas

   ==================  ============  ==============  ==============  ===========
   database            cells (um2)   macros (um2)    core (um2)      utilization
   ==================  ============  ==============  ==============  ===========
   tile, placed        241,566       1,055,785       2,540,614       51.06%
   tile, routed        262,362       1,055,785       2,540,614       51.88%
   top, routed         242,790       10,359,409      12,700,346      83.48%
   ==================  ============  ==============  ==============  ===========

In each tile the four 1024x64 SRAMs (784.5 x 336.5 um) sit in the corners.
The north pair is in R0 with pins facing south, the south pair in MX with
pins facing north, and element logic lies along each pin edge in the central
band. The SRAMs block Metal1 to Metal4, so the vertical gap between the west
and east pairs is the only vertical corridor, and every north and south pin
of the tile lies within its span. The pass-through register sits at the
centre of the band, and the bus crosses on Metal3 and Metal5.

The routed tile of run R26 is shown below, made by ``make
mbf_tile-final-image`` and reduced to 600 pixels with ImageMagick.

.. figure:: images/mbf_tile_final.png
   :width: 600px

   Routed ``mbf_tile``, north at the top

The pins of each edge are listed below.

.. table:: Die pins by edge

   =====  =====================================================================
   edge   pins
   =====  =====================================================================
   south  ``adc_data``, ``adc_strobe``, ``tx_code``, ``tx_fire``
   west   ``pt_in_*``
   east   ``pt_out_*``, ``beam_*``
   north  ``apb_*``, ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``trigger``,
          ``scan_*``
   =====  =====================================================================

Each south, west and east die pin sits opposite the tile pin that it feeds.
``adc_strobe`` and ``tx_fire`` lie at the south end of the channel between
tiles 1 and 2.

Tiles route signals on Metal1 to Metal5 and carry their grid on Metal5 (a
macro grid over the SRAMs' Metal4 supply pins) and TopMetal1. The top routes
signals up to TopMetal1 and uses TopMetal2 for power only. The static IR drop
limit of 3% per rail is shared as 1.5% in the tile and 1.5% at the top.

11. Timing
==========

Both levels are timed at the slow corner (1.08 V, 125 C) with 5% on-chip
variation, setup uncertainty 300 ps and hold uncertainty 50 ps, and for hold
also at the fast corner. Port budgets in ``func`` are given below. Every
input is driven by ``sg13g2_buf_4`` and every output loads 20 fF.

.. table:: Die port budgets in ``func``

   ===================================  ================  ==================
   ports                                clock             budget
   ===================================  ================  ==================
   ``adc_*``                            ``clk``           input 3.9 ns
   ``tx_*``                             ``clk``           output 3.9 ns
   ``pt_in_*``                          ``clk``           input 4.9 ns
   ``pt_out_*``                         ``clk``           output 4.9 ns
   ``beam_*``                           ``clk``           output 4.4 ns
   ``apb_*``                            ``pclk``          10 ns
   ``scan_*``                           own clock         40% of the period
   ``rst_n``, ``presetn``, ``trigger``  none              asynchronous
   ===================================  ================  ==================

In ``shift`` every port has 40% of the 40 ns shift period.

11.1 Clock trees
----------------

Each tile has its own ``clk`` tree, rooted at the tile's clock pin in the
centre of its north edge. The tree builder clusters at most eight sinks per
leaf buffer, because the kit limits every pin to a fanout of 8. The four
element SRAMs hang on a separate short branch from the same pin. Two steps
after the tree builder hold the tile's spread. A register that the builder
left on a net of its last inner stage, one stage ahead of the rest, gets a
leaf buffer of its own. A leaf ``sg13g2_buf_4`` whose delay exceeds 0.16 ns
at the slow corner, as on the rows of read registers along an SRAM edge, is
replaced by ``sg13g2_buf_8``.

At the top, the tiles and the registers of ``clk`` have trees of their own,
both built by the flow rather than by the tree builder. The register tree is
a binary spine of ``sg13g2_buf_16`` stages of at most 950 um along the north
strip, from a root at the die's centre to one tap for each sixteenth of the
die width. Under each tap, two levels of ``sg13g2_buf_8`` drive clusters of
at most eight sinks, formed by halving the tap's sinks along their longer
side. Every register and profile SRAM therefore lies the same number of
stages and nearly the same wire from the root. The tiles are fed by a spine
of ``sg13g2_buf_16`` stages along the first row of the north strip. It starts
midway between the clock pins of the outer tiles and splits into equal legs
of at most 450 um a stage, so that all four tiles see the same number of
stages and nearly the same wire. The tree builder builds only the ``pclk``
tree. The tiles' insertion delay comes from their timing views, so the top
tree is balanced against the latency that the views give.

The tile port budgets were set from flat timing of run R9, in which the
tiles' registers were clocked 0.30 ns after the top's own at the slow corner
and 0.10 ns after at the fast one. The station commands into the tiles
(0.6 ns) need that lead, so the top tree is balanced to a mean offset of
0.20 ns over the two corners, not to zero. The balance and the first hold
repair use placement estimates of the clock wires. The platform's clock
wire resistance of 2.49 ohm/um read the top's registers 0.36 ns late against
the extracted tree of run R9, and the stations up to 0.7 ns late, so the top
flow estimates clock wires at 0.5 ohm/um, which read the registers' mean
within 7 ps of extraction.

The two top registers in the south margin row (the ``adc_strobe`` register
and the last ``tx_fire`` stage) sit at the foot of the channel between tiles
1 and 2, 1.4 mm from the north strip. The channel holds no cells, so their
clock runs as one wire of twice the width and spacing from a buffer at the
channel's head, driven by the nearest tap, to a leaf buffer in the south
row. Delay buffers at the head set their arrival midway between the mean of
the top's own registers and the tiles' mean, averaged over both corners.
That keeps ``tx_fire`` launched close to the tiles' ``tx_code`` and the pair
within the sign-off clock check's reach of the top's mean. The pair is held
to the tiles' mean and the strip to its own spread.

The tree stage balances the strip and the south pair on placement
estimates, and the routed tree reads differently. In run R23, on sign-off's
extraction at the slow corner, leaves with one to three sinks and those
nearest the root came out up to 0.38 ns ahead of the latest station leaves,
against the strip's limit of 0.35 ns, and the south pair came out at the
strip's mean, 0.345 ns ahead of the tiles' registers, where the tree stage
had placed it midway. The routed top is therefore evened out once more by
an ECO stage (``flow/vryheid_mbf/eco.tcl``), on its own extraction of the
repaired database:

- a leaf whose earliest register lies more than 0.27 ns ahead of the
  strip's latest, at the slow corner, gets a ``sg13g2_buf_4`` in front of
  it, up to three;
- the south pair's leaf gets ``sg13g2_buf_4`` stages until the pair lies
  within 0.16 ns of the tiles' registers at the slow corner, stopping before
  it passes them by 0.12 ns at the fast one;
- then every endpoint short of 0.03 ns of hold, in either mode at either
  corner, gets a ``sg13g2_buf_1`` in front of it, or a
  ``sg13g2_dlygate4sd1_1`` where the buffer is not enough, since most such
  endpoints are tile inputs whose top wire counts against a port budget;
  the changed nets are then routed again.

On R23's repaired top, a first version of that stage (a window of 0.30 ns,
and the pair aimed midway) gave a strip spread of 0.326 ns and a south pair
0.089 ns from the tiles at the slow corner, 0.151 and 0.013 ns at the fast
one, with sign-off's parasitics (run R25). In the release run R26 the stage as
described gave, on sign-off's parasitics, a strip spread of 0.282 ns and
0.128 ns, and a south pair 0.087 ns and 0.104 ns after the tiles'
registers, at the slow and fast corners.

Port budgets count from the mean clock arrival at the registers, so
insertion delay alone costs no budget. The clock trees are held to the
limits below, measured flat across both levels with extracted parasitics.
Insertion is counted from the die's ``clk`` pin to the mean of the
registers, and a spread is the latest register arrival minus the earliest.
SRAM clock pins count as registers.

.. table:: Clock tree limits

   ======================================  ===========  =========  ==========
   figure                                  corner       limit      reason
   ======================================  ===========  =========  ==========
   die insertion, ``clk``                  slow         3.0 ns     OCV
   tile insertion, tile pin to registers   slow         1.5 ns     OCV
   spread within one tile                  slow, fast   0.25 ns    hold
   spread of the four tile means           slow, fast   0.15 ns    budgets
   spread of ``pclk``                      slow, fast   0.25 ns    hold
   spread of the north strip's registers   slow, fast   0.35 ns    hold
   south pair against the tiles' mean      slow, fast   0.25 ns    pulser skew
   spread of all the top's own registers   slow, fast   0.60 ns    sum of both
   ======================================  ===========  =========  ==========

The derates of 5% act on the parts of a launch and capture path that are not
shared, so 3.0 ns of insertion can cost up to 0.3 ns between registers that
part at the root. A spread within a tile above 0.25 ns would leave hold repair
on every short path of the tile. One tile netlist and one budget set serve
all four instances, which holds only while the four tiles see the same clock
arrival, within 0.15 ns. The strip holds the stations, the sequencer and the
registers, whose short paths each gain a delay cell for every 0.3 ns or so
of spread, so 0.35 ns keeps the strip's hold repair to about one cell a
path. The south pair's offset from the tiles' registers is the launch skew
between ``tx_fire`` and ``tx_code`` at the pulser pins, and is held to the
tile spread limit.

11.2 Tile port budgets
----------------------

The tile is constrained alone with one budget per port group, counted from
the mean clock arrival at its registers. The first budgets were estimates
from the floorplan. They were set again once, from the worst of the four
tile contexts in the first flat timing of the routed levels, and are not
changed again. The table of both, with the worst flat context of each group,
is kept in ``doc/budgets.rst``.

11.3 Tile timing models
-----------------------

The top is laid out and signed off with the tile as its abstract and one
Liberty model per corner, each written in a session of its own from the
routed tile and its sign-off parasitics. One model serves both modes, so it
is written with ``scan_en`` and ``scan_mode`` free and carries the arcs of
both. The writer gives each constraint as a single value, taken without the
timing derates and at the ideal slew of an undriven port, for the clock as
well as the data. Both slews move a constraint: at the slow corner a data
slew of 0.7 ns moves it by about 0.3 ns, and the clock slew of 0.063 ns that
the top delivers to the tiles' clock pins (run R15) by about 0.04 ns. Each
constraint is therefore replaced by a table over the clock pin's slew
(0.01 to 0.16 ns) and the data pin's slew (0.01 to 1.2 ns), whose entries
are the constraint of the worst derated path from the port with both ports
held at those slews. The clock-to-output arcs are kept as written, so they
read the outputs up to 0.04 ns early at the slow corner.

``make flat-timing`` compares, for each tile port group, mode and corner, the
worst setup and hold slack through the models with flat timing, both taking
the die ports from the same reference registers. A model may read a slack at
most 0.10 ns below flat timing, at most 0.05 ns above it in setup and never
above it in hold (0.002 ns for rounding). Two cases lie outside that by
their nature. Each is held to a bound of its own in the direction it leaves,
and to the tolerance in the other:

- the reset group in ``func``, whose model carries the path that scan mode's
  bypass opens from ``rst_n`` straight to the synchronous clear logic at the D
  input of every flip-flop, and reads setup up to 3.50 ns low at the slow
  corner and 1.20 ns low at the fast one;
- the reset group in ``shift``, which enters from the ``pclk`` side under a
  maximum delay that ignores clock latency, while the model folds the tile's
  clock insertion into its constraint and reads setup up to 1.40 ns high at
  the slow corner and 0.60 ns high at the fast one.

12. Memories
============

Every memory is a single-port SRAM of the kit behind a wrapper that ties
``A_DLY`` to 1, the BIST inputs to 0 and the bit mask to ones.

.. table:: Memories

   ==============  ================================  =====  ===============================
   memory          macro                             count  use
   ==============  ================================  =====  ===============================
   element bank    RM_IHPSG13_1P_1024x64_c2_bm_bist  16     four partial sums per sample
   delay profile   RM_IHPSG13_1P_256x32_c2_bm_bist   2      active and shadow, 64 steps x 16
   ==============  ================================  =====  ===============================

SRAM address and data registers have no reset, and SRAM enables are cleared
synchronously, so that no reset moves a macro input inside its hold window.

13. RTL freeze
==============

The RTL was frozen at commit 8d0db63, after the first full pass of both
levels through sign-off and flat timing called for no RTL change. Line and
branch coverage were then 99.4% and 96.7% at the top and 100% and 95.5% in
the tile. A later RTL change needs a reason from a report, a review or a
failing test.

One RTL change has been made since freeze, the flag ``GROUP_DONE`` in
``STATUS`` bit 10 (section 4.6). It was requested because firmware needs to
know when the last firing of a group has ended, and ``BUSY`` cannot tell it
without a race. The change adds one flip-flop with its set and clear logic to
the registers and one decode of the end of firing 3 to the sequencer, and
changes no other signal. It is made as a metal-only engineering change on
the release 1.1 layout. The frozen RTL stays as it is, so that the release
database can still be rebuilt, and the RTL change is kept as a patch in
``eco/`` that is applied to a copy of the frozen RTL.

14. Test
========

Every flip-flop of both levels that holds design state is on one of the
die's scan chains, with one exception. The unused spare flip-flops are on no
chain either (integration notes, section 17). The ``GROUP_DONE`` flag of section 4.6 was added after release
1.1 as a metal-only change and is held by a spare ``sg13g2_dfrbp_1``, which
has no scan input. That flip-flop is on no chain, so it can be neither
loaded nor read by scan. Its reset pin stays tied high, and ``rst_n``
clears it through its D input like the other sticky flags.

The change uses 11 spare cells with 37 signal pins, which give at most 74
stuck-at faults. The bound below counts all of them as undetected by scan,
although the read path into the scanned read data register is partly
observable.

.. table:: Stuck-at faults of the change

   ===============================  ==========  ===========
   scope                            faults      share
   ===============================  ==========  ===========
   the change (11 cells)            74          \-
   top level without the tiles      73,556      0.101%
   die, four tiles included         521,252     0.014%
   ===============================  ==========  ===========

The counts are two faults on every signal pin of the routed netlists, tie,
fill and antenna cells and the unused spares left out. They were read from
the changed top of run R30 and the tile of run R28. No test pattern
generator was run, so the effect is a bound and not a measured coverage.

