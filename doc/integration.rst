=====================================
Vryheid-MBF integration notes
=====================================

1. Block
========

``vryheid_mbf`` is one of the 16 beamformer blocks of the matrix-probe ASIC.
Each block serves one 4x4 subarray (16 elements). It sits north of the
front-end tiles, whose ADC and pulser ports abut its south edge, and it
passes the output words of the three blocks to its west along a chain of
pass-through buses. These notes give what chip integration must provide and
what it receives. The register-level behaviour is in the Vryheid-MBF
interface.

Every figure names the run it comes from. Run R15 is the release build of
both levels from one clean checkout by ``make signoff``, with the sign-off
run of each level, flat timing, the clock tree and IR checks and the power
analysis. In R15 the tile passed sign-off and the top did not (section 8).
Run R17 kept the R15 tile, wrote its models again with slew-indexed
constraints and rebuilt the top with hold repair in both modes. Both levels
pass sign-off there. The pin tables, budgets, flat timing and model
comparison below come from R17. The clock, power and IR figures come from
R15; the R17 top differs from it by two cells, and its clock-tree figures
lie within 4 ps of R15's and its IR drop and power are equal to R15's to
the stated digits.
Figures marked as estimates rest on a hand calculation, a typical-only view
or an abstract model, and section 16 lists them.

2. Die pins
===========

The die is a 4.19 to 1 rectangle with the four tiles in a row. Signal pins
lie on Metal2 along the north and south edges and on Metal3 along the west
and east edges. Each south pin sits opposite the tile pin that it feeds, so
the front-end tile under each element tile meets its own group of
``adc_data`` and ``tx_code`` pins. The west and east pass-through pins lie at
the same heights, so neighbouring blocks abut on the bus.

The tables are written by ``flow/handoff/pin_table.py`` from the routed top's
DEF (``make pin-table RUN=R15``) and must be written again after every
rebuild of the top.

.. begin generated pin tables
.. Written by flow/handoff/pin_table.py from build/vryheid_mbf/final.def (R26). Do not edit by hand.

The die is 7,320.00 x 1,746.36 um with its origin at the south-west corner.
The tables below were written from the routed top of run R26, and positions
are pin centres along the edge in um.

.. table:: Signal pins per edge

   =====  ====  ======
   edge   pins  layers
   =====  ====  ======
   south  226   Metal2
   west   70    Metal3
   east   140   Metal3
   north  112   Metal2
   =====  ====  ======

Each bus is listed below with its pins in the order of their positions.

.. table:: Signal pins by edge and layer

   =====  ======  =====================  =====  ====================  ==========
   edge   layer   pins                   count  position (um)         pitch (um)
   =====  ======  =====================  =====  ====================  ==========
   south  Metal2  ``adc_data[47:0]``     48     823.20 to 1,001.28    3.36
   south  Metal2  ``tx_code[7:0]``       8      863.52 to 1,008.00    3.36
   south  Metal2  ``adc_data[95:48]``    48     2,652.96 to 2,831.04  3.36
   south  Metal2  ``tx_code[15:8]``      8      2,693.28 to 2,837.76  3.36
   south  Metal2  ``adc_strobe``         1      3,658.08              \-
   south  Metal2  ``tx_fire``            1      3,661.92              \-
   south  Metal2  ``adc_data[143:96]``   48     4,482.72 to 4,660.80  3.36
   south  Metal2  ``tx_code[23:16]``     8      4,523.04 to 4,667.52  3.36
   south  Metal2  ``adc_data[191:144]``  48     6,312.48 to 6,490.56  3.36
   south  Metal2  ``tx_code[31:24]``     8      6,352.80 to 6,497.28  3.36
   west   Metal3  ``pt_in_data[63:0]``   64     646.38 to 805.14      2.52
   west   Metal3  ``pt_in_tile[3:0]``    4      807.66 to 815.22      2.52
   west   Metal3  ``pt_in_valid``        1      817.74                \-
   west   Metal3  ``pt_in_parity``       1      820.26                \-
   east   Metal3  ``pt_out_data[63:0]``  64     646.38 to 805.14      2.52
   east   Metal3  ``pt_out_tile[3:0]``   4      807.66 to 815.22      2.52
   east   Metal3  ``pt_out_valid``       1      817.74                \-
   east   Metal3  ``pt_out_parity``      1      820.26                \-
   east   Metal3  ``beam_data[63:0]``    64     1,540.14 to 1,645.98  1.68
   east   Metal3  ``beam_parity``        1      1,647.66              \-
   east   Metal3  ``beam_tile[3:0]``     4      1,649.34 to 1,654.38  1.68
   east   Metal3  ``beam_valid``         1      1,656.06              \-
   north  Metal2  ``pclk``               1      3,045.60              \-
   north  Metal2  ``presetn``            1      3,047.52              \-
   north  Metal2  ``apb_paddr[11:0]``    12     3,049.44 to 3,070.56  1.92
   north  Metal2  ``apb_penable``        1      3,072.48              \-
   north  Metal2  ``apb_prdata[31:0]``   32     3,074.40 to 3,133.92  1.92
   north  Metal2  ``apb_pready``         1      3,135.84              \-
   north  Metal2  ``apb_psel``           1      3,137.76              \-
   north  Metal2  ``apb_pslverr``        1      3,139.68              \-
   north  Metal2  ``apb_pwdata[31:0]``   32     3,141.60 to 3,201.12  1.92
   north  Metal2  ``apb_pwrite``         1      3,203.04              \-
   north  Metal2  ``rst_n``              1      3,657.12              \-
   north  Metal2  ``clk``                1      3,660.00              \-
   north  Metal2  ``trigger``            1      3,662.88              \-
   north  Metal2  ``scan_en``            1      4,116.96              \-
   north  Metal2  ``scan_mode``          1      4,118.88              \-
   north  Metal2  ``scan_in[11:0]``      12     4,120.80 to 4,141.92  1.92
   north  Metal2  ``scan_out[11:0]``     12     4,143.84 to 4,164.96  1.92
   =====  ======  =====================  =====  ====================  ==========

The supply pins are straps that cross the whole die, as listed below.

.. table:: Supply pins

   =======  =========  =========  ======  ==========  ==========  ====================  ================
   net      layer      direction  straps  width (um)  pitch (um)  centres (um)          extent (um)
   =======  =========  =========  ======  ==========  ==========  ====================  ================
   ``VDD``  TopMetal2  east-west  23      3           75.6        y = 9.00 to 1,672.20  0.00 to 7,320.00
   ``VSS``  TopMetal2  east-west  24      3           75.6        y = 2.00 to 1,740.80  0.00 to 7,320.00
   =======  =========  =========  ======  ==========  ==========  ====================  ================
.. end generated pin tables

3. Clocks
=========

``clk`` (103 MHz) and ``pclk`` (50 MHz) are asynchronous. Both shift at
25 MHz in scan. ``clk`` drives two ``sg13g2_buf_16`` at the pin, one for the
register tree of the north strip and one for the spine that feeds the four
tiles. ``pclk`` drives one ``sg13g2_buf_16``. The chip clock tree should
treat each clock pin as a sink with the insertion delay below and balance
the ``clk`` pins of all blocks, because the pass-through links and the
trigger assume that neighbouring blocks see the same clock edge.

The insertion delays are listed below. Insertion counts from the die pin
to the registers, SRAM clock pins included. The die port budgets count from
the mean of the top's own registers, which the top's sign-off run measures
with the tiles as timing models. Flat timing adds the tiles' registers to
the mean.

.. table:: Clock insertion at the die pins

   =================================  ==============  ==============  ==============  ==============
   figure                             ``clk`` slow    ``clk`` fast    ``pclk`` slow   ``pclk`` fast
   =================================  ==============  ==============  ==============  ==============
   mean of the top's registers (R15)  2.504 ns        1.132 ns        0.438 ns        0.190 ns
   mean of all registers (R15)        2.794 ns        1.213 ns        0.438 ns        0.190 ns
   earliest to latest (R15)           2.375 to 2.942  1.050 to 1.371  0.436 to 0.441  0.187 to 0.193
   =================================  ==============  ==============  ==============  ==============

The four tiles are fed alike by the spine. Their arrivals, measured flat in
run R15, are listed below. A flat session cannot time the tile's clock
pin, so its arrival is that of the earliest leaf pin inside the tile.

.. table:: Clock arrival at the tiles (R15)

   =======  =========================  =======================  =======================
   tile     arrival at tile pin, slow  mean at registers, slow  mean at registers, fast
   =======  =========================  =======================  =======================
   u_tile0  1.531 ns                   2.861 ns                 1.234 ns
   u_tile1  1.551 ns                   2.880 ns                 1.242 ns
   u_tile2  1.550 ns                   2.880 ns                 1.240 ns
   u_tile3  1.501 ns                   2.832 ns                 1.213 ns
   =======  =========================  =======================  =======================

In run R15 the insertion inside a tile, from its clock pin to the mean of its
registers, is 1.329 to 1.331 ns at the slow corner and 0.564 ns at the fast
corner. The spread within each tile is 0.234 ns slow and 0.095 ns fast, and
the four tile means lie within 0.049 ns slow and 0.029 ns fast. Every figure
is within the limits of the Vryheid-MBF specification, section 11.1.

4. Firing trigger
=================

All blocks of a probe share the trigger, and each block synchronizes it
itself. To make every block start on the same strobe, the trigger must be
launched by a register clocked by ``clk`` on edge 3 of a strobe period (the
strobe is in cycle 0) and reach the synchronizer of every block before edge
5. Every block then starts the firing on the strobe of cycle 8. A trigger
that rises in cycle 0 starts on the strobe of cycle 4 in some blocks and
cycle 8 in others, so the launch cycle must not drift into cycle 0.

Inside the block the path from the ``trigger`` pin to the first synchronizer
stage is bounded to 9.708 ns. The chip wire from the launch register to
every block's pin therefore has one ``clk`` period, less the skew between
the launch register and the block.

The strobes must run without a break at exactly four cycles and reach every
block in the same cycle. A missing or misplaced strobe abandons the group in
the blocks that see it. Those blocks run the rest of the group silent and
stay on the same Hadamard row as the others.

5. Resets
=========

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low and asynchronous at the pins, and each passes a two-stage
synchronizer of its own domain. ``clk`` must run while ``rst_n`` is low,
because the core reset is synchronized at assertion as well as at release.
The pulser outputs ``tx_code`` and ``tx_fire`` are forced to 0 by ``rst_n``
at once, without a clock.

Each reset must stay low for at least 16 ``clk`` cycles and at least 4
``pclk`` cycles, whichever is longer (155 ns at the nominal clocks). The two
resets may be asserted alone or together in any order. The effect of each
reset alone is given in the Vryheid-MBF specification, section 3.3. Inside
the block the paths from ``rst_n`` and ``presetn`` are bounded to one period
of their own clock. While ``scan_mode`` is 1 both reset synchronizers are
bypassed, and the resets must then be held high by the tester.

6. Pass-through chain
=====================

``pt_out_*`` of a block drives ``pt_in_*`` of the block to its east. Each
block adds exactly four cycles and never resets the bus, so the stream of the
blocks to the west continues through a reset of this block. The bus is timed
with 4.9 ns on each side of the link, which allows one tile-width of wire
between the output register of one block and the input register of the next.
In the flat timing of run R15 the paths from ``pt_in_*`` to the register in
``u_tile0`` kept 2.945 ns of setup slack, and those from the register in
``u_tile3`` to ``pt_out_*`` kept 2.158 ns.

7. Scan
=======

The block has 12 scan chains, shifted at 25 MHz. Chains 0 to 7 run through
the tiles (chain 2n+i through chain i of tile n), chains 8 to 10 through the
top's ``clk`` flip-flops and chain 11 through its ``pclk`` flip-flops. While
``scan_mode`` is 1 the pulser outputs stay at 00, so scan shift never drives
the pulsers.

8. Constraints
==============

The block is constrained in two modes. ``func`` holds ``scan_en`` and
``scan_mode`` at 0, and ``shift`` holds them at 1 and runs both clocks at
40 ns. Each level has one file per mode.

.. table:: Constraint files

   ==========================================  ================================================
   file                                        scope
   ==========================================  ================================================
   ``constraints/vryheid_mbf/func.sdc``        die ports, both clocks, crossings, functional
   ``constraints/vryheid_mbf/shift.sdc``       die ports in scan shift, 40% of the period
   ``constraints/mbf_tile/func.sdc``           tile port budgets in ``func``
   ``constraints/mbf_tile/shift.sdc``          tile port budgets in ``shift``
   ==========================================  ================================================

Every die input is driven by ``sg13g2_buf_4`` and every output loads 20 fF.
Timing is at the slow corner (1.08 V, 125 C) with 5% on-chip variation,
setup uncertainty 300 ps and hold uncertainty 50 ps, and hold also at the
fast corner. The clocks cross only through two-stage synchronizers, and
each crossing is bounded to one period of the capturing clock with hold
dropped.

Port delays count from the mean clock arrival at the registers, through
``at_mean_arrival`` from the sign-off tool's ``/opt/signoff/sdc.tcl``, so
insertion delay alone costs no budget. The hand-off set also holds copies
of each file for every corner in which each such call is replaced by the
register clock pin that it chose (``<level>_<mode>_<corner>.sdc``), so a
chip flow needs no file of the sign-off tool.

The tile is constrained alone with one budget per port group, also counted
from the mean clock arrival at its own registers. Where a tile group meets a
die port, the tile budget is the die budget plus the port buffer and the wire
of the top between die pin and tile pin. The table below relates the two in
``func``. The worst context is the largest time used outside the tile by any
of the four instances in the flat timing of run R26, which is always at the
slow corner.

.. table:: Die and tile budgets in func

   ====================  =====  ===========  ===========  ===================
   ports                 dir    die budget   tile budget  worst context (R26)
   ====================  =====  ===========  ===========  ===================
   ``adc_data``          in     3.9 ns       4.7 ns       4.394 ns, tile 1
   ``tx_code``           out    3.9 ns       4.3 ns       4.138 ns, tile 3
   ``pt_in_*``           in     4.9 ns       5.5 ns       5.388 ns, tile 0
   ``pt_out_*``          out    4.9 ns       5.2 ns       5.030 ns, tile 3
   ``beam_*``            out    4.4 ns       no tile      \-
   ``apb_*``             both   10 ns        no tile      \-
   ``seq_*``, ``dly_*``  in     no die port  0.6 ns       0.469 ns, tile 2
   ``rst_n``             in     async        2.7 ns       2.387 ns, tile 1
   ``sum_*``             out    no die port  5.8 ns       3.947 ns, tile 3
   ====================  =====  ===========  ===========  ===================

Where a tile meets a neighbour tile on ``pt_in_*`` or ``pt_out_*``, it uses
at most 2.301 ns in R26, so those budgets are set by the end tiles at the
die edge. The budgets were set once from the first flat timing and are not
changed again. Their history and the ``shift`` budgets are in the
Vryheid-MBF tile port budgets.

In run R26 every group of every tile is within its budget. The station
commands (``seq_*``, ``dly_*``) take 0.349, 0.385, 0.469 and 0.393 ns of
their 0.6 ns outside tiles 0 to 3, since the tile holds their port buffers
at its north edge. In R17, with the buffers up to 638 um inside that edge,
they took up to 0.665 ns, and ``make flat-timing`` failed on them.

Flat timing of run R17 kept positive setup and hold slack in both modes at
both corners. The table below lists the worst slack of the whole block in
each mode and corner.

.. table:: Flat timing (R17)

   =======  ======  ==========  =========
   mode     corner  setup       hold
   =======  ======  ==========  =========
   func     slow    +1.321 ns   +0.236 ns
   func     fast    +3.707 ns   +0.023 ns
   shift    slow    +16.586 ns  +0.236 ns
   shift    fast    +21.096 ns  +0.023 ns
   =======  ======  ==========  =========

The top repairs hold under the ``shift`` constraints as well as under
``func``, in a session of its own for each mode. In R15, before that, the top
missed hold in ``shift`` at the fast corner by 0.014 ns at the first
synchronizer stage behind ``trigger``, which has no hold check in ``func``.
In R17 the top's own sign-off run passed, with no hold slack below
+0.038 ns in either mode.

9. Tile models
==============

The tile is handed off as one abstract and three timing models, written by
``make mbf_tile-views`` from the routed tile, one corner per session. Each
model times the tile with propagated clocks on the parasitics of the tile's
sign-off run at that corner, with ``scan_en`` and ``scan_mode`` free, so one
model serves both modes. The clock port is read without a driver, since the
writer would count it into every arc. The writer leaves the timing derates
out of the input constraints and takes them at ideal slews, so each of them
is replaced by a table over the slew at the tile's clock pin (0.01 to
0.16 ns) and the slew at the data pin (0.01 to 1.2 ns). Each entry is the
constraint of the worst derated path from the port with both ports held at
those slews. The top's routed clock reaches the tiles' clock pins at about
0.06 ns of slew at the slow corner and 0.03 ns at the fast one. The
clock-to-output arcs are kept as the writer gives them, at the ideal clock
slew, so they read the outputs up to 0.04 ns early at the slow corner
(section 10).

.. table:: Tile models

   ======================  ====================  ====================  ==========  =====================
   file                    standard cells        SRAM                  modes       use
   ======================  ====================  ====================  ==========  =====================
   ``mbf_tile.lef``        \-                    \-                    both        placement, routing
   ``mbf_tile_slow.lib``   ``slow_1p08V_125C``   ``slow_1p08V_125C``   both        setup and hold, slow
   ``mbf_tile_typ.lib``    ``typ_1p20V_25C``     ``typ_1p20V_25C``     both        typical timing, power
   ``mbf_tile_fast.lib``   ``fast_1p32V_m40C``   ``fast_1p32V_m55C``   both        hold, fast
   ======================  ====================  ====================  ==========  =====================

The abstract outline is 1,800 x 1,436.40 um. It carries the signal pins on
Metal4 (north and south) and Metal3 (west and east), the supply pins on
TopMetal1 and obstructions on Metal1 to TopMetal1. The kit has no SRAM view
at -40 C, so the fast model pairs cells at -40 C with SRAMs at -55 C.

10. Models against flat timing
==============================

Against the tolerance of the Vryheid-MBF specification, section 11.3, the
table below shows every group within it in both modes at both corners (run
R32), but for the reset group's setup, which lies within the bound of its
own that the same section gives. The other groups that start at a die port
or a station read within 0.010 ns of flat timing. The groups that start at a
tile's output read setup up to 0.036 ns above flat timing at the slow
corner, because the clock-to-output arcs assume an ideal clock slew. In R15,
with single-valued constraints, eight groups lay outside at the slow corner,
the station commands up to 0.092 ns optimistic in setup.

.. begin generated model comparison

The table below comes from ``make flat-timing`` of run R32 and was written
by ``flow/handoff/model_table.py``. Each figure is the model's slack minus
the flat slack, over the four tiles, in ns. A negative figure is pessimistic.
'within bound' marks a case held to a bound of its own (the Vryheid-MBF
specification, section 11.3).

.. table:: Tile models against flat timing

   ========  =====  ======  ================  ================  ============
   group     mode   corner  setup             hold              result
   ========  =====  ======  ================  ================  ============
   adc       func   slow    +0.007            -0.006 to -0.005  within
   tx        func   slow    +0.030 to +0.032  -0.028 to -0.026  within
   pt_in     func   slow    +0.007 to +0.036  -0.035 to -0.006  within
   pt_out    func   slow    +0.028 to +0.036  -0.035 to -0.027  within
   north     func   slow    +0.007 to +0.009  -0.008 to -0.007  within
   reset     func   slow    -3.379 to -3.377  -0.009 to -0.008  within bound
   sum       func   slow    +0.031 to +0.032  -0.028 to -0.026  within
   adc       func   fast    +0.003 to +0.004  -0.004 to -0.002  within
   tx        func   fast    +0.009 to +0.011  -0.009 to -0.006  within
   pt_in     func   fast    +0.003 to +0.013  -0.013 to -0.003  within
   pt_out    func   fast    +0.007 to +0.013  -0.013 to -0.007  within
   north     func   fast    +0.003 to +0.004  -0.004 to -0.003  within
   reset     func   fast    -1.093 to -1.092  -0.005 to -0.003  within bound
   sum       func   fast    +0.008 to +0.010  -0.010 to -0.007  within
   adc       shift  slow    +0.007            -0.006 to -0.005  within
   tx        shift  slow    \-                \-                model only
   pt_in     shift  slow    +0.007 to +0.036  -0.035 to -0.006  within
   pt_out    shift  slow    +0.028 to +0.036  -0.035 to -0.027  within
   north     shift  slow    +0.007 to +0.009  -0.008 to -0.007  within
   reset     shift  slow    +1.234 to +1.237  -0.010 to -0.008  within bound
   sum       shift  slow    +0.031 to +0.032  -0.028 to -0.026  within
   scan_in   shift  slow    +0.007 to +0.009  -0.008 to -0.007  within
   scan_en   shift  slow    \-                \-                no path
   scan_out  shift  slow    +0.033 to +0.036  -0.032 to -0.030  within
   adc       shift  fast    +0.003 to +0.004  -0.004 to -0.002  within
   tx        shift  fast    \-                \-                model only
   pt_in     shift  fast    +0.003 to +0.013  -0.013 to -0.003  within
   pt_out    shift  fast    +0.007 to +0.013  -0.013 to -0.007  within
   north     shift  fast    +0.003 to +0.004  -0.004 to -0.003  within
   reset     shift  fast    +0.522 to +0.524  -0.005 to -0.003  within bound
   sum       shift  fast    +0.008 to +0.010  -0.010 to -0.007  within
   scan_in   shift  fast    +0.003 to +0.004  -0.005 to -0.003  within
   scan_en   shift  fast    \-                \-                no path
   scan_out  shift  fast    +0.009 to +0.013  -0.012 to -0.008  within
   ========  =====  ======  ================  ================  ============

.. end generated model comparison

11. Power grid
==============

The top carries its supply pins as east-west straps on TopMetal2, which is
reserved for power in the block, and the straps run across the whole die.
The positions are listed in section 2. TopMetal2 is the top layer of the
kit, so the chip grid cannot cross the block and must meet the straps at the
west and east die edges. Each strap must be fed at both ends, because every
tile and the north strip draw their current along the whole length. The
SRAM array supply ``VDDARRAY`` is tied to ``VDD`` inside the block.

Below the straps, Metal4 straps join the standard cell rails of the top, and
TopVia2 joins the TopMetal1 straps of each tile, which carry the tile's own
grid on Metal5 and TopMetal1. Signals of the top use Metal1 to TopMetal1 and
those of the tiles Metal1 to Metal5.

The static IR drop limit of 3% per rail is shared as 1.5% inside each tile
and 1.5% in the top's grid. Sign-off feeds each net over the whole length of
its straps, so the drop along the straps themselves is not in its figures.
A strap is 7,320 um long and 3 um wide. The chip grid must feed every
strap at both its west and its east end. The probe ``make strap-end-probe``
feeds each strap only there: ``flow/strap_end_probe.py`` reads the TopMetal2
stripes from the routed top's DEF and writes the top's sign-off
configuration with one power source at each end of each stripe (46 on
``VDD``, 48 on ``VSS``), and the sign-off ``power`` and ``ir`` checks run on
it into a folder of their own. On the top of run R26 (commit aeb0f60) at
the sign-off power of 107.25 mW it gave 1.383% on ``VDD`` (16.6 mV, near
the die centre in the north strip) and 1.264% on ``VSS`` (15.2 mV), within
the top's 1.5% share. The straps fed at their ends therefore serve; a chip
grid that also feeds them along their length, from bumps or pads on the
straps, only adds margin. An earlier probe, on the top of commit b5d5f0b,
gave 1.36% on ``VDD`` and 1.64% on ``VSS`` with 46 sources on each net; its
configuration was not kept, so the difference on ``VSS`` is not traced.

12. Power by group
==================

Power is computed flat by ``make power-groups`` (``flow/power_groups.tcl``)
on the sign-off netlists of both levels, the parasitics of each corner, the
``func`` constraints of the top and the switching activity of the workload.
The top's activity comes from the block testbench run ``+test=workload``,
three groups back to back with random samples and profile, 532 us at the
signed-off periods. The tiles' activity comes from the tile testbench run of
the same name, two full groups back to back at the shortest firing gap,
319 us at the signed-off period.

The sign-off runs measure the activity themselves. They do not write a VCD or
SAIF file but a table of the toggle rate and duty of every pin, one for each
level, and the script applies those rates to the pins. All 280,641 pins of
the flat design are annotated in run R26. The tile's table serves all four
tiles. The activity comes from a run without cell delays, so glitch power is
left out.

The SRAM power is taken from the kit's SRAM views: the clock pin energy of
each combination of ``A_MEN``, ``A_WEN`` and ``A_REN``, the energy of the
other pins, and the leakage (792 nW typical and 5.2 uW slow per bank SRAM).
The analysis takes the three control pins as independent, but the wrappers
enable a macro only for a read or a write and never do both in one cycle,
so the product of their duties counts only about half of the accesses. The
script therefore also computes every SRAM in its idle, write and read states
and weights them by the measured duties, which is exact for these wrappers.
In R15 the bank SRAMs were enabled in 50.2% of the cycles, 24.9% for writes
and 25.3% for reads.

The table below gives the power by group with the SRAMs weighted by state.
These are the figures to budget with.

.. table:: Power by group on the workload (R26)

   ====================  ======  ==========  ===========
   group                 cells   slow (mW)   typ (mW)
   ====================  ======  ==========  ===========
   bank SRAMs            16      66.66       87.54
   profile SRAMs         2       0.17        0.20
   registers             7,426   25.61       31.44
   clock tree            1,874   20.23       25.12
   combinational logic   84,918  7.16        8.64
   total                 94,236  119.82      152.94
   ====================  ======  ==========  ===========

The clock tree holds every buffer whose output is on a clock network, with
the wire it drives. The flip-flops' own clock pin power is counted with the
registers. Combinational logic includes the port buffers, hold delay cells
and antenna cells. Leakage is 0.16 mW at the slow corner and 0.03 mW at the
typical one. Each tile takes 35.1 mW and the top's own cells 12.5 mW at the
typical corner, and 27.4 mW and 10.2 mW at the slow corner. In R15 the total
was 150.16 mW typical: the spare islands, the tile's ``sg13g2_buf_8`` leaves
and the top's own register tree add about 1.6 mW to the clock tree and the
registers.

The analysis without the weighting gives 41.65 mW for the bank SRAMs and
106.86 mW in total at the typical corner (85.10 mW slow). The sign-off figure
of the tile in R26 is 23.73 mW, typical, where the flat analysis gives
23.63 mW per tile; the difference comes from the tile ports, whose drivers,
loads and clock slew in the tile run come from its constraints and in the
flat design from the top. The sign-off figure of the top in R26 is 107.25 mW, also typical: it adds
the top's own 12.34 mW to four times the tile run's figure. Both sign-off figures share the
undercount of the SRAM accesses, so they are about 46 mW low.

13. Static IR drop
==================

The static drop of each level was measured by its sign-off run at the
typical corner on the workload power, with the straps of the level's own
pins held at the supply. The table below gives both levels and the sum that
``make check-ir-total`` forms.

.. table:: Static IR drop, percent of 1.2 V (R26)

   ====  ========  ========  ========  =====
   rail  tile      top       sum       limit
   ====  ========  ========  ========  =====
   VDD   0.0603%   0.0779%   0.1383%   3.0%
   VSS   0.0637%   0.1808%   0.2445%   3.0%
   ====  ========  ========  ========  =====

The top's worst point on ``VSS`` is at the register tree's root buffer
``clock_spine_0`` at the die centre (2.17 mV), which R15 did not have; R15
gave a sum of 0.1555% on ``VSS``.

Both runs take the SRAM power from the unweighted analysis of section 12,
and the top counts each tile at 23.7 mW. Scaled to the weighted power, the
sum is about 0.35% on ``VSS`` (estimate). With the straps fed only at their
ends, as in the probe of section 11 (on the top of commit b5d5f0b), the sum
on ``VSS`` was about 1.7% at the sign-off power and 2.4% at the weighted
power (estimate), within the 3%
limit but above the top's 1.5% share.

14. Software
============

The profile is written into the shadow bank through the PROFILE window, and
a write of 1 to ``CONTROL.SWAP`` makes it active at the next group start, or
at once while idle. Trims, groups, mask, pulse length, zone delay and tile
number are copied at each group start. A group that must use new settings
needs them written before the trigger of its firing 0.

15. Hand-off
============

``make handoff`` collects the views of both levels into ``build/handoff``
once both sign-off runs have finished, and reads every file back with the
tool that uses it. It is the last part of ``make signoff``. The top is
handed off twice: as the flat stream with the tiles' layout merged in, on
which DRC and LVS passed, and as a stream of the top alone in which each
tile is a reference to the empty cell ``mbf_tile``. The file list, with the
stage that writes each file and the corners and modes that it serves, is in
``doc/handoff.rst``.

16. Estimates and known limits
==============================

The figures below are estimates or rest on a model that is not the final
one.

.. table:: Estimates

   ======================================  ================================================
   figure                                  basis
   ======================================  ================================================
   IR drop at the weighted power           sign-off drop scaled by the power ratio
   power of the four tiles                 activity of the tile testbench's workload
   power at every corner                   zero-delay activity, no glitches
   IR drop of the top                      each tile counted at its own run's 23.7 mW
   ======================================  ================================================

The following limits are known.

* A copy of the kit's antenna deck that gives no credit for a diode joined
  only by a higher metal (``signoff help closing``) found three gates inside
  the tile's south element SRAMs at cumulative ratios of 214.2 to 217.0
  against 200 on the tile of run R15. On the tiles of runs R24 and R26 and
  on the flat GDS of the top of R26 it finds none. Sign-off does not run
  that copy; the kit's own deck passes.
* Sign-off IR drop does not include the drop along the TopMetal2 straps of
  the top. Fed at the strap ends only, the top drops 1.383% on ``VDD`` and
  1.264% on ``VSS`` against its 1.5% share (probe on R26, section 11).
* The sign-off power and IR runs take the SRAM control pins as independent
  and count only about half of the SRAM accesses (section 12).
* The tile models' constraints follow the clock and data slews, but their
  clock-to-output arcs assume an ideal clock slew. Section 10 gives their
  agreement with flat timing. The reset group's setup lies outside the
  tolerance by its nature in both modes and is held to bounds of its own
  (the Vryheid-MBF specification, section 11.3): through the models it reads
  up to 3.50 ns low in ``func`` and 1.40 ns high in ``shift`` at the slow
  corner. Flat timing signs its paths off.
* Power was computed at the slow and typical corners only. The fast corner,
  whose SRAM view is at -55 C, was not run.

17. Spare cells
===============

Both levels carry spare cells, so that a late functional fix can be made in
the metal layers alone. The cells stand in islands, and the islands take 1%
of the level's standard-cell area at the time they are placed, after global
placement. Repair and the clock tree add cells later, so the share of the
routed level is lower. The islands lie on an even grid, in the tile over
the central band between the SRAM pairs and in the top over the north
strip. Each island is placed at the free row position nearest its grid
point, clear of the SRAMs, their keep-outs, the channels and the placement
blockages, and it lies either wholly inside one fence or outside all of
them.

Every island holds the eight cells listed below, in two abutting rows of
15.84 um and 13.92 um that cover 112.49 um2. Each instance is named
``spare_<island>_<kind>`` (for example ``spare_12_nand2``).

.. table:: Cells of one island

   =====  ==============  ============  ============
   kind   cell            tied high     tied low
   =====  ==============  ============  ============
   nand2  sg13g2_nand2_1  A, B          \-
   nor2   sg13g2_nor2_1   \-            A, B
   inv    sg13g2_inv_1    \-            A
   buf    sg13g2_buf_1    \-            A
   mux2   sg13g2_mux2_1   S             A0, A1
   flop   sg13g2_dfrbp_1  RESET_B       D
   tiehi  sg13g2_tiehi    \-            \-
   tielo  sg13g2_tielo    \-            \-
   =====  ==============  ============  ============

Every input is tied and every output is left open. The kit limits each
output to a fanout of 8, so the island has two tie cells of its own, with
four loads on ``spare_<island>_tiehi_net`` and seven on ``spare_<island>_tielo_net``.

The clock pin of the flip-flop is joined to ``clk`` before the clock tree
is built, so the flip-flop is a sink of the level's tree and a fix can use
it without a new clock wire. It is a plain ``sg13g2_dfrbp_1`` and not a
scan flip-flop, so it is on no scan chain, and the floorplan and scan checks
leave it out of their flip-flop counts.

The cells are placed FIRM. Every spare except the flip-flop is marked
dont_touch, so that repair, tie fanout repair and legalization leave it as
placed. The flip-flop is not marked, because the tree builder cannot
connect the clock pin of a dont_touch cell (ODB-0370). Nothing is driven
from it, so no repair changes it.

A fix uses a spare in the following steps:

1. Clear dont_touch on each spare that the fix uses, since no pin of a
   dont_touch cell can be connected or disconnected.
2. Move the inputs that the fix needs from the island's tie net to the
   logic nets, and connect the output. Inputs that the fix does not need
   stay on their tie cell. The flip-flop keeps its clock pin on its leaf of
   the tree, and its ``RESET_B`` stays high unless the fix needs a reset.
3. Route the changed nets incrementally (``global_route -start_incremental``
   to ``-end_incremental``, then ``detailed_route``). No cell is placed,
   moved or removed, so the base layers do not change.

The tables below are written by ``flow/handoff/spare_table.py`` from the
routed DEF of both levels (``make spare-table RUN=<run>``) and must be
written again after every rebuild. The script stops if a level has no spare,
if an island lacks a kind, if an input is not on the tie cell that the
table above gives, or if a flip-flop's clock pin is open. A spare whose output drives a load is
marked used, and its inputs are then the fix's, so only free spares are held
to their ties. The top's table is written from the changed top, whose
``GROUP_DONE`` fix (specification, section 4.6) uses 11 spares in four
islands, and a last table gives the gates left free in those islands.

.. begin generated spare tables
.. Written by flow/handoff/spare_table.py from build/mbf_tile/final.def and build/eco/final.def (R31). Do not edit by hand.

In run R31 ``mbf_tile`` holds 24 islands of 192 spare cells, listed below with their lower left corners in um.

.. table:: Spare cells of mbf_tile

   ==================  ======  ==============  ========  ======  =====
   instance            island  cell            x (um)    y (um)  state
   ==================  ======  ==============  ========  ======  =====
   ``spare_0_nand2``   0       sg13g2_nand2_1  109.92    461.16  free
   ``spare_0_nor2``    0       sg13g2_nor2_1   111.84    461.16  free
   ``spare_0_inv``     0       sg13g2_inv_1    113.76    461.16  free
   ``spare_0_mux2``    0       sg13g2_mux2_1   117.12    461.16  free
   ``spare_0_buf``     0       sg13g2_buf_1    115.20    461.16  free
   ``spare_0_flop``    0       sg13g2_dfrbp_1  109.92    464.94  free
   ``spare_0_tiehi``   0       sg13g2_tiehi    108.00    461.16  free
   ``spare_0_tielo``   0       sg13g2_tielo    108.00    464.94  free
   ``spare_1_nand2``   1       sg13g2_nand2_1  334.08    461.16  free
   ``spare_1_nor2``    1       sg13g2_nor2_1   336.00    461.16  free
   ``spare_1_inv``     1       sg13g2_inv_1    337.92    461.16  free
   ``spare_1_mux2``    1       sg13g2_mux2_1   341.28    461.16  free
   ``spare_1_buf``     1       sg13g2_buf_1    339.36    461.16  free
   ``spare_1_flop``    1       sg13g2_dfrbp_1  334.08    464.94  free
   ``spare_1_tiehi``   1       sg13g2_tiehi    332.16    461.16  free
   ``spare_1_tielo``   1       sg13g2_tielo    332.16    464.94  free
   ``spare_2_nand2``   2       sg13g2_nand2_1  557.76    461.16  free
   ``spare_2_nor2``    2       sg13g2_nor2_1   559.68    461.16  free
   ``spare_2_inv``     2       sg13g2_inv_1    561.60    461.16  free
   ``spare_2_mux2``    2       sg13g2_mux2_1   564.96    461.16  free
   ``spare_2_buf``     2       sg13g2_buf_1    563.04    461.16  free
   ``spare_2_flop``    2       sg13g2_dfrbp_1  557.76    464.94  free
   ``spare_2_tiehi``   2       sg13g2_tiehi    555.84    461.16  free
   ``spare_2_tielo``   2       sg13g2_tielo    555.84    464.94  free
   ``spare_3_nand2``   3       sg13g2_nand2_1  781.92    461.16  free
   ``spare_3_nor2``    3       sg13g2_nor2_1   783.84    461.16  free
   ``spare_3_inv``     3       sg13g2_inv_1    785.76    461.16  free
   ``spare_3_mux2``    3       sg13g2_mux2_1   789.12    461.16  free
   ``spare_3_buf``     3       sg13g2_buf_1    787.20    461.16  free
   ``spare_3_flop``    3       sg13g2_dfrbp_1  781.92    464.94  free
   ``spare_3_tiehi``   3       sg13g2_tiehi    780.00    461.16  free
   ``spare_3_tielo``   3       sg13g2_tielo    780.00    464.94  free
   ``spare_4_nand2``   4       sg13g2_nand2_1  1,006.08  461.16  free
   ``spare_4_nor2``    4       sg13g2_nor2_1   1,008.00  461.16  free
   ``spare_4_inv``     4       sg13g2_inv_1    1,009.92  461.16  free
   ``spare_4_mux2``    4       sg13g2_mux2_1   1,013.28  461.16  free
   ``spare_4_buf``     4       sg13g2_buf_1    1,011.36  461.16  free
   ``spare_4_flop``    4       sg13g2_dfrbp_1  1,006.08  464.94  free
   ``spare_4_tiehi``   4       sg13g2_tiehi    1,004.16  461.16  free
   ``spare_4_tielo``   4       sg13g2_tielo    1,004.16  464.94  free
   ``spare_5_nand2``   5       sg13g2_nand2_1  1,230.24  461.16  free
   ``spare_5_nor2``    5       sg13g2_nor2_1   1,232.16  461.16  free
   ``spare_5_inv``     5       sg13g2_inv_1    1,234.08  461.16  free
   ``spare_5_mux2``    5       sg13g2_mux2_1   1,237.44  461.16  free
   ``spare_5_buf``     5       sg13g2_buf_1    1,235.52  461.16  free
   ``spare_5_flop``    5       sg13g2_dfrbp_1  1,230.24  464.94  free
   ``spare_5_tiehi``   5       sg13g2_tiehi    1,228.32  461.16  free
   ``spare_5_tielo``   5       sg13g2_tielo    1,228.32  464.94  free
   ``spare_6_nand2``   6       sg13g2_nand2_1  1,453.92  461.16  free
   ``spare_6_nor2``    6       sg13g2_nor2_1   1,455.84  461.16  free
   ``spare_6_inv``     6       sg13g2_inv_1    1,457.76  461.16  free
   ``spare_6_mux2``    6       sg13g2_mux2_1   1,461.12  461.16  free
   ``spare_6_buf``     6       sg13g2_buf_1    1,459.20  461.16  free
   ``spare_6_flop``    6       sg13g2_dfrbp_1  1,453.92  464.94  free
   ``spare_6_tiehi``   6       sg13g2_tiehi    1,452.00  461.16  free
   ``spare_6_tielo``   6       sg13g2_tielo    1,452.00  464.94  free
   ``spare_7_nand2``   7       sg13g2_nand2_1  1,678.08  461.16  free
   ``spare_7_nor2``    7       sg13g2_nor2_1   1,680.00  461.16  free
   ``spare_7_inv``     7       sg13g2_inv_1    1,681.92  461.16  free
   ``spare_7_mux2``    7       sg13g2_mux2_1   1,685.28  461.16  free
   ``spare_7_buf``     7       sg13g2_buf_1    1,683.36  461.16  free
   ``spare_7_flop``    7       sg13g2_dfrbp_1  1,678.08  464.94  free
   ``spare_7_tiehi``   7       sg13g2_tiehi    1,676.16  461.16  free
   ``spare_7_tielo``   7       sg13g2_tielo    1,676.16  464.94  free
   ``spare_8_nand2``   8       sg13g2_nand2_1  109.92    714.42  free
   ``spare_8_nor2``    8       sg13g2_nor2_1   111.84    714.42  free
   ``spare_8_inv``     8       sg13g2_inv_1    113.76    714.42  free
   ``spare_8_mux2``    8       sg13g2_mux2_1   117.12    714.42  free
   ``spare_8_buf``     8       sg13g2_buf_1    115.20    714.42  free
   ``spare_8_flop``    8       sg13g2_dfrbp_1  109.92    718.20  free
   ``spare_8_tiehi``   8       sg13g2_tiehi    108.00    714.42  free
   ``spare_8_tielo``   8       sg13g2_tielo    108.00    718.20  free
   ``spare_9_nand2``   9       sg13g2_nand2_1  334.08    714.42  free
   ``spare_9_nor2``    9       sg13g2_nor2_1   336.00    714.42  free
   ``spare_9_inv``     9       sg13g2_inv_1    337.92    714.42  free
   ``spare_9_mux2``    9       sg13g2_mux2_1   341.28    714.42  free
   ``spare_9_buf``     9       sg13g2_buf_1    339.36    714.42  free
   ``spare_9_flop``    9       sg13g2_dfrbp_1  334.08    718.20  free
   ``spare_9_tiehi``   9       sg13g2_tiehi    332.16    714.42  free
   ``spare_9_tielo``   9       sg13g2_tielo    332.16    718.20  free
   ``spare_10_nand2``  10      sg13g2_nand2_1  557.76    714.42  free
   ``spare_10_nor2``   10      sg13g2_nor2_1   559.68    714.42  free
   ``spare_10_inv``    10      sg13g2_inv_1    561.60    714.42  free
   ``spare_10_mux2``   10      sg13g2_mux2_1   564.96    714.42  free
   ``spare_10_buf``    10      sg13g2_buf_1    563.04    714.42  free
   ``spare_10_flop``   10      sg13g2_dfrbp_1  557.76    718.20  free
   ``spare_10_tiehi``  10      sg13g2_tiehi    555.84    714.42  free
   ``spare_10_tielo``  10      sg13g2_tielo    555.84    718.20  free
   ``spare_11_nand2``  11      sg13g2_nand2_1  781.92    714.42  free
   ``spare_11_nor2``   11      sg13g2_nor2_1   783.84    714.42  free
   ``spare_11_inv``    11      sg13g2_inv_1    785.76    714.42  free
   ``spare_11_mux2``   11      sg13g2_mux2_1   789.12    714.42  free
   ``spare_11_buf``    11      sg13g2_buf_1    787.20    714.42  free
   ``spare_11_flop``   11      sg13g2_dfrbp_1  781.92    718.20  free
   ``spare_11_tiehi``  11      sg13g2_tiehi    780.00    714.42  free
   ``spare_11_tielo``  11      sg13g2_tielo    780.00    718.20  free
   ``spare_12_nand2``  12      sg13g2_nand2_1  1,006.08  714.42  free
   ``spare_12_nor2``   12      sg13g2_nor2_1   1,008.00  714.42  free
   ``spare_12_inv``    12      sg13g2_inv_1    1,009.92  714.42  free
   ``spare_12_mux2``   12      sg13g2_mux2_1   1,013.28  714.42  free
   ``spare_12_buf``    12      sg13g2_buf_1    1,011.36  714.42  free
   ``spare_12_flop``   12      sg13g2_dfrbp_1  1,006.08  718.20  free
   ``spare_12_tiehi``  12      sg13g2_tiehi    1,004.16  714.42  free
   ``spare_12_tielo``  12      sg13g2_tielo    1,004.16  718.20  free
   ``spare_13_nand2``  13      sg13g2_nand2_1  1,230.24  714.42  free
   ``spare_13_nor2``   13      sg13g2_nor2_1   1,232.16  714.42  free
   ``spare_13_inv``    13      sg13g2_inv_1    1,234.08  714.42  free
   ``spare_13_mux2``   13      sg13g2_mux2_1   1,237.44  714.42  free
   ``spare_13_buf``    13      sg13g2_buf_1    1,235.52  714.42  free
   ``spare_13_flop``   13      sg13g2_dfrbp_1  1,230.24  718.20  free
   ``spare_13_tiehi``  13      sg13g2_tiehi    1,228.32  714.42  free
   ``spare_13_tielo``  13      sg13g2_tielo    1,228.32  718.20  free
   ``spare_14_nand2``  14      sg13g2_nand2_1  1,453.92  714.42  free
   ``spare_14_nor2``   14      sg13g2_nor2_1   1,455.84  714.42  free
   ``spare_14_inv``    14      sg13g2_inv_1    1,457.76  714.42  free
   ``spare_14_mux2``   14      sg13g2_mux2_1   1,461.12  714.42  free
   ``spare_14_buf``    14      sg13g2_buf_1    1,459.20  714.42  free
   ``spare_14_flop``   14      sg13g2_dfrbp_1  1,453.92  718.20  free
   ``spare_14_tiehi``  14      sg13g2_tiehi    1,452.00  714.42  free
   ``spare_14_tielo``  14      sg13g2_tielo    1,452.00  718.20  free
   ``spare_15_nand2``  15      sg13g2_nand2_1  1,678.08  714.42  free
   ``spare_15_nor2``   15      sg13g2_nor2_1   1,680.00  714.42  free
   ``spare_15_inv``    15      sg13g2_inv_1    1,681.92  714.42  free
   ``spare_15_mux2``   15      sg13g2_mux2_1   1,685.28  714.42  free
   ``spare_15_buf``    15      sg13g2_buf_1    1,683.36  714.42  free
   ``spare_15_flop``   15      sg13g2_dfrbp_1  1,678.08  718.20  free
   ``spare_15_tiehi``  15      sg13g2_tiehi    1,676.16  714.42  free
   ``spare_15_tielo``  15      sg13g2_tielo    1,676.16  718.20  free
   ``spare_16_nand2``  16      sg13g2_nand2_1  109.92    967.68  free
   ``spare_16_nor2``   16      sg13g2_nor2_1   111.84    967.68  free
   ``spare_16_inv``    16      sg13g2_inv_1    113.76    967.68  free
   ``spare_16_mux2``   16      sg13g2_mux2_1   117.12    967.68  free
   ``spare_16_buf``    16      sg13g2_buf_1    115.20    967.68  free
   ``spare_16_flop``   16      sg13g2_dfrbp_1  109.92    971.46  free
   ``spare_16_tiehi``  16      sg13g2_tiehi    108.00    967.68  free
   ``spare_16_tielo``  16      sg13g2_tielo    108.00    971.46  free
   ``spare_17_nand2``  17      sg13g2_nand2_1  334.08    967.68  free
   ``spare_17_nor2``   17      sg13g2_nor2_1   336.00    967.68  free
   ``spare_17_inv``    17      sg13g2_inv_1    337.92    967.68  free
   ``spare_17_mux2``   17      sg13g2_mux2_1   341.28    967.68  free
   ``spare_17_buf``    17      sg13g2_buf_1    339.36    967.68  free
   ``spare_17_flop``   17      sg13g2_dfrbp_1  334.08    971.46  free
   ``spare_17_tiehi``  17      sg13g2_tiehi    332.16    967.68  free
   ``spare_17_tielo``  17      sg13g2_tielo    332.16    971.46  free
   ``spare_18_nand2``  18      sg13g2_nand2_1  557.76    967.68  free
   ``spare_18_nor2``   18      sg13g2_nor2_1   559.68    967.68  free
   ``spare_18_inv``    18      sg13g2_inv_1    561.60    967.68  free
   ``spare_18_mux2``   18      sg13g2_mux2_1   564.96    967.68  free
   ``spare_18_buf``    18      sg13g2_buf_1    563.04    967.68  free
   ``spare_18_flop``   18      sg13g2_dfrbp_1  557.76    971.46  free
   ``spare_18_tiehi``  18      sg13g2_tiehi    555.84    967.68  free
   ``spare_18_tielo``  18      sg13g2_tielo    555.84    971.46  free
   ``spare_19_nand2``  19      sg13g2_nand2_1  781.92    967.68  free
   ``spare_19_nor2``   19      sg13g2_nor2_1   783.84    967.68  free
   ``spare_19_inv``    19      sg13g2_inv_1    785.76    967.68  free
   ``spare_19_mux2``   19      sg13g2_mux2_1   789.12    967.68  free
   ``spare_19_buf``    19      sg13g2_buf_1    787.20    967.68  free
   ``spare_19_flop``   19      sg13g2_dfrbp_1  781.92    971.46  free
   ``spare_19_tiehi``  19      sg13g2_tiehi    780.00    967.68  free
   ``spare_19_tielo``  19      sg13g2_tielo    780.00    971.46  free
   ``spare_20_nand2``  20      sg13g2_nand2_1  1,006.08  967.68  free
   ``spare_20_nor2``   20      sg13g2_nor2_1   1,008.00  967.68  free
   ``spare_20_inv``    20      sg13g2_inv_1    1,009.92  967.68  free
   ``spare_20_mux2``   20      sg13g2_mux2_1   1,013.28  967.68  free
   ``spare_20_buf``    20      sg13g2_buf_1    1,011.36  967.68  free
   ``spare_20_flop``   20      sg13g2_dfrbp_1  1,006.08  971.46  free
   ``spare_20_tiehi``  20      sg13g2_tiehi    1,004.16  967.68  free
   ``spare_20_tielo``  20      sg13g2_tielo    1,004.16  971.46  free
   ``spare_21_nand2``  21      sg13g2_nand2_1  1,230.24  967.68  free
   ``spare_21_nor2``   21      sg13g2_nor2_1   1,232.16  967.68  free
   ``spare_21_inv``    21      sg13g2_inv_1    1,234.08  967.68  free
   ``spare_21_mux2``   21      sg13g2_mux2_1   1,237.44  967.68  free
   ``spare_21_buf``    21      sg13g2_buf_1    1,235.52  967.68  free
   ``spare_21_flop``   21      sg13g2_dfrbp_1  1,230.24  971.46  free
   ``spare_21_tiehi``  21      sg13g2_tiehi    1,228.32  967.68  free
   ``spare_21_tielo``  21      sg13g2_tielo    1,228.32  971.46  free
   ``spare_22_nand2``  22      sg13g2_nand2_1  1,453.92  967.68  free
   ``spare_22_nor2``   22      sg13g2_nor2_1   1,455.84  967.68  free
   ``spare_22_inv``    22      sg13g2_inv_1    1,457.76  967.68  free
   ``spare_22_mux2``   22      sg13g2_mux2_1   1,461.12  967.68  free
   ``spare_22_buf``    22      sg13g2_buf_1    1,459.20  967.68  free
   ``spare_22_flop``   22      sg13g2_dfrbp_1  1,453.92  971.46  free
   ``spare_22_tiehi``  22      sg13g2_tiehi    1,452.00  967.68  free
   ``spare_22_tielo``  22      sg13g2_tielo    1,452.00  971.46  free
   ``spare_23_nand2``  23      sg13g2_nand2_1  1,678.08  967.68  free
   ``spare_23_nor2``   23      sg13g2_nor2_1   1,680.00  967.68  free
   ``spare_23_inv``    23      sg13g2_inv_1    1,681.92  967.68  free
   ``spare_23_mux2``   23      sg13g2_mux2_1   1,685.28  967.68  free
   ``spare_23_buf``    23      sg13g2_buf_1    1,683.36  967.68  free
   ``spare_23_flop``   23      sg13g2_dfrbp_1  1,678.08  971.46  free
   ``spare_23_tiehi``  23      sg13g2_tiehi    1,676.16  967.68  free
   ``spare_23_tielo``  23      sg13g2_tielo    1,676.16  971.46  free
   ==================  ======  ==============  ========  ======  =====

In run R31 ``vryheid_mbf`` holds 20 islands of 160 spare cells, listed below with their lower left corners in um.

.. table:: Spare cells of vryheid_mbf

   ==================  ======  ==============  ========  ========  =====
   instance            island  cell            x (um)    y (um)    state
   ==================  ======  ==============  ========  ========  =====
   ``spare_0_nand2``   0       sg13g2_nand2_1  177.12    1,595.16  free
   ``spare_0_nor2``    0       sg13g2_nor2_1   179.04    1,595.16  free
   ``spare_0_inv``     0       sg13g2_inv_1    180.96    1,595.16  free
   ``spare_0_mux2``    0       sg13g2_mux2_1   184.32    1,595.16  free
   ``spare_0_buf``     0       sg13g2_buf_1    182.40    1,595.16  free
   ``spare_0_flop``    0       sg13g2_dfrbp_1  177.12    1,598.94  free
   ``spare_0_tiehi``   0       sg13g2_tiehi    175.20    1,595.16  free
   ``spare_0_tielo``   0       sg13g2_tielo    175.20    1,598.94  free
   ``spare_1_nand2``   1       sg13g2_nand2_1  542.88    1,595.16  free
   ``spare_1_nor2``    1       sg13g2_nor2_1   544.80    1,595.16  free
   ``spare_1_inv``     1       sg13g2_inv_1    546.72    1,595.16  free
   ``spare_1_mux2``    1       sg13g2_mux2_1   550.08    1,595.16  free
   ``spare_1_buf``     1       sg13g2_buf_1    548.16    1,595.16  free
   ``spare_1_flop``    1       sg13g2_dfrbp_1  542.88    1,598.94  free
   ``spare_1_tiehi``   1       sg13g2_tiehi    540.96    1,595.16  free
   ``spare_1_tielo``   1       sg13g2_tielo    540.96    1,598.94  free
   ``spare_2_nand2``   2       sg13g2_nand2_1  909.12    1,595.16  free
   ``spare_2_nor2``    2       sg13g2_nor2_1   911.04    1,595.16  free
   ``spare_2_inv``     2       sg13g2_inv_1    912.96    1,595.16  free
   ``spare_2_mux2``    2       sg13g2_mux2_1   916.32    1,595.16  free
   ``spare_2_buf``     2       sg13g2_buf_1    914.40    1,595.16  free
   ``spare_2_flop``    2       sg13g2_dfrbp_1  909.12    1,598.94  free
   ``spare_2_tiehi``   2       sg13g2_tiehi    907.20    1,595.16  free
   ``spare_2_tielo``   2       sg13g2_tielo    907.20    1,598.94  free
   ``spare_3_nand2``   3       sg13g2_nand2_1  1,274.88  1,595.16  free
   ``spare_3_nor2``    3       sg13g2_nor2_1   1,276.80  1,595.16  free
   ``spare_3_inv``     3       sg13g2_inv_1    1,278.72  1,595.16  free
   ``spare_3_mux2``    3       sg13g2_mux2_1   1,282.08  1,595.16  free
   ``spare_3_buf``     3       sg13g2_buf_1    1,280.16  1,595.16  free
   ``spare_3_flop``    3       sg13g2_dfrbp_1  1,274.88  1,598.94  free
   ``spare_3_tiehi``   3       sg13g2_tiehi    1,272.96  1,595.16  free
   ``spare_3_tielo``   3       sg13g2_tielo    1,272.96  1,598.94  free
   ``spare_4_nand2``   4       sg13g2_nand2_1  1,641.12  1,595.16  free
   ``spare_4_nor2``    4       sg13g2_nor2_1   1,643.04  1,595.16  free
   ``spare_4_inv``     4       sg13g2_inv_1    1,644.96  1,595.16  free
   ``spare_4_mux2``    4       sg13g2_mux2_1   1,648.32  1,595.16  free
   ``spare_4_buf``     4       sg13g2_buf_1    1,646.40  1,595.16  free
   ``spare_4_flop``    4       sg13g2_dfrbp_1  1,641.12  1,598.94  free
   ``spare_4_tiehi``   4       sg13g2_tiehi    1,639.20  1,595.16  free
   ``spare_4_tielo``   4       sg13g2_tielo    1,639.20  1,598.94  free
   ``spare_5_nand2``   5       sg13g2_nand2_1  2,006.88  1,595.16  free
   ``spare_5_nor2``    5       sg13g2_nor2_1   2,008.80  1,595.16  free
   ``spare_5_inv``     5       sg13g2_inv_1    2,010.72  1,595.16  free
   ``spare_5_mux2``    5       sg13g2_mux2_1   2,014.08  1,595.16  free
   ``spare_5_buf``     5       sg13g2_buf_1    2,012.16  1,595.16  free
   ``spare_5_flop``    5       sg13g2_dfrbp_1  2,006.88  1,598.94  free
   ``spare_5_tiehi``   5       sg13g2_tiehi    2,004.96  1,595.16  free
   ``spare_5_tielo``   5       sg13g2_tielo    2,004.96  1,598.94  free
   ``spare_6_nand2``   6       sg13g2_nand2_1  2,373.12  1,595.16  used
   ``spare_6_nor2``    6       sg13g2_nor2_1   2,375.04  1,595.16  used
   ``spare_6_inv``     6       sg13g2_inv_1    2,376.96  1,595.16  free
   ``spare_6_mux2``    6       sg13g2_mux2_1   2,380.32  1,595.16  free
   ``spare_6_buf``     6       sg13g2_buf_1    2,378.40  1,595.16  free
   ``spare_6_flop``    6       sg13g2_dfrbp_1  2,373.12  1,598.94  free
   ``spare_6_tiehi``   6       sg13g2_tiehi    2,371.20  1,595.16  free
   ``spare_6_tielo``   6       sg13g2_tielo    2,371.20  1,598.94  free
   ``spare_7_nand2``   7       sg13g2_nand2_1  2,738.88  1,595.16  used
   ``spare_7_nor2``    7       sg13g2_nor2_1   2,740.80  1,595.16  used
   ``spare_7_inv``     7       sg13g2_inv_1    2,742.72  1,595.16  free
   ``spare_7_mux2``    7       sg13g2_mux2_1   2,746.08  1,595.16  used
   ``spare_7_buf``     7       sg13g2_buf_1    2,744.16  1,595.16  free
   ``spare_7_flop``    7       sg13g2_dfrbp_1  2,738.88  1,598.94  free
   ``spare_7_tiehi``   7       sg13g2_tiehi    2,736.96  1,595.16  free
   ``spare_7_tielo``   7       sg13g2_tielo    2,736.96  1,598.94  free
   ``spare_8_nand2``   8       sg13g2_nand2_1  3,105.12  1,595.16  used
   ``spare_8_nor2``    8       sg13g2_nor2_1   3,107.04  1,595.16  used
   ``spare_8_inv``     8       sg13g2_inv_1    3,108.96  1,595.16  free
   ``spare_8_mux2``    8       sg13g2_mux2_1   3,112.32  1,595.16  used
   ``spare_8_buf``     8       sg13g2_buf_1    3,110.40  1,595.16  free
   ``spare_8_flop``    8       sg13g2_dfrbp_1  3,105.12  1,598.94  used
   ``spare_8_tiehi``   8       sg13g2_tiehi    3,103.20  1,595.16  free
   ``spare_8_tielo``   8       sg13g2_tielo    3,103.20  1,598.94  free
   ``spare_9_nand2``   9       sg13g2_nand2_1  3,470.88  1,595.16  used
   ``spare_9_nor2``    9       sg13g2_nor2_1   3,472.80  1,595.16  free
   ``spare_9_inv``     9       sg13g2_inv_1    3,474.72  1,595.16  free
   ``spare_9_mux2``    9       sg13g2_mux2_1   3,478.08  1,595.16  used
   ``spare_9_buf``     9       sg13g2_buf_1    3,476.16  1,595.16  free
   ``spare_9_flop``    9       sg13g2_dfrbp_1  3,470.88  1,598.94  free
   ``spare_9_tiehi``   9       sg13g2_tiehi    3,468.96  1,595.16  free
   ``spare_9_tielo``   9       sg13g2_tielo    3,468.96  1,598.94  free
   ``spare_10_nand2``  10      sg13g2_nand2_1  3,837.12  1,595.16  free
   ``spare_10_nor2``   10      sg13g2_nor2_1   3,839.04  1,595.16  free
   ``spare_10_inv``    10      sg13g2_inv_1    3,840.96  1,595.16  free
   ``spare_10_mux2``   10      sg13g2_mux2_1   3,844.32  1,595.16  free
   ``spare_10_buf``    10      sg13g2_buf_1    3,842.40  1,595.16  free
   ``spare_10_flop``   10      sg13g2_dfrbp_1  3,837.12  1,598.94  free
   ``spare_10_tiehi``  10      sg13g2_tiehi    3,835.20  1,595.16  free
   ``spare_10_tielo``  10      sg13g2_tielo    3,835.20  1,598.94  free
   ``spare_11_nand2``  11      sg13g2_nand2_1  4,202.88  1,595.16  free
   ``spare_11_nor2``   11      sg13g2_nor2_1   4,204.80  1,595.16  free
   ``spare_11_inv``    11      sg13g2_inv_1    4,206.72  1,595.16  free
   ``spare_11_mux2``   11      sg13g2_mux2_1   4,210.08  1,595.16  free
   ``spare_11_buf``    11      sg13g2_buf_1    4,208.16  1,595.16  free
   ``spare_11_flop``   11      sg13g2_dfrbp_1  4,202.88  1,598.94  free
   ``spare_11_tiehi``  11      sg13g2_tiehi    4,200.96  1,595.16  free
   ``spare_11_tielo``  11      sg13g2_tielo    4,200.96  1,598.94  free
   ``spare_12_nand2``  12      sg13g2_nand2_1  4,569.12  1,595.16  free
   ``spare_12_nor2``   12      sg13g2_nor2_1   4,571.04  1,595.16  free
   ``spare_12_inv``    12      sg13g2_inv_1    4,572.96  1,595.16  free
   ``spare_12_mux2``   12      sg13g2_mux2_1   4,576.32  1,595.16  free
   ``spare_12_buf``    12      sg13g2_buf_1    4,574.40  1,595.16  free
   ``spare_12_flop``   12      sg13g2_dfrbp_1  4,569.12  1,598.94  free
   ``spare_12_tiehi``  12      sg13g2_tiehi    4,567.20  1,595.16  free
   ``spare_12_tielo``  12      sg13g2_tielo    4,567.20  1,598.94  free
   ``spare_13_nand2``  13      sg13g2_nand2_1  4,934.88  1,595.16  free
   ``spare_13_nor2``   13      sg13g2_nor2_1   4,936.80  1,595.16  free
   ``spare_13_inv``    13      sg13g2_inv_1    4,938.72  1,595.16  free
   ``spare_13_mux2``   13      sg13g2_mux2_1   4,942.08  1,595.16  free
   ``spare_13_buf``    13      sg13g2_buf_1    4,940.16  1,595.16  free
   ``spare_13_flop``   13      sg13g2_dfrbp_1  4,934.88  1,598.94  free
   ``spare_13_tiehi``  13      sg13g2_tiehi    4,932.96  1,595.16  free
   ``spare_13_tielo``  13      sg13g2_tielo    4,932.96  1,598.94  free
   ``spare_14_nand2``  14      sg13g2_nand2_1  5,301.12  1,595.16  free
   ``spare_14_nor2``   14      sg13g2_nor2_1   5,303.04  1,595.16  free
   ``spare_14_inv``    14      sg13g2_inv_1    5,304.96  1,595.16  free
   ``spare_14_mux2``   14      sg13g2_mux2_1   5,308.32  1,595.16  free
   ``spare_14_buf``    14      sg13g2_buf_1    5,306.40  1,595.16  free
   ``spare_14_flop``   14      sg13g2_dfrbp_1  5,301.12  1,598.94  free
   ``spare_14_tiehi``  14      sg13g2_tiehi    5,299.20  1,595.16  free
   ``spare_14_tielo``  14      sg13g2_tielo    5,299.20  1,598.94  free
   ``spare_15_nand2``  15      sg13g2_nand2_1  5,666.88  1,595.16  free
   ``spare_15_nor2``   15      sg13g2_nor2_1   5,668.80  1,595.16  free
   ``spare_15_inv``    15      sg13g2_inv_1    5,670.72  1,595.16  free
   ``spare_15_mux2``   15      sg13g2_mux2_1   5,674.08  1,595.16  free
   ``spare_15_buf``    15      sg13g2_buf_1    5,672.16  1,595.16  free
   ``spare_15_flop``   15      sg13g2_dfrbp_1  5,666.88  1,598.94  free
   ``spare_15_tiehi``  15      sg13g2_tiehi    5,664.96  1,595.16  free
   ``spare_15_tielo``  15      sg13g2_tielo    5,664.96  1,598.94  free
   ``spare_16_nand2``  16      sg13g2_nand2_1  6,033.12  1,595.16  free
   ``spare_16_nor2``   16      sg13g2_nor2_1   6,035.04  1,595.16  free
   ``spare_16_inv``    16      sg13g2_inv_1    6,036.96  1,595.16  free
   ``spare_16_mux2``   16      sg13g2_mux2_1   6,040.32  1,595.16  free
   ``spare_16_buf``    16      sg13g2_buf_1    6,038.40  1,595.16  free
   ``spare_16_flop``   16      sg13g2_dfrbp_1  6,033.12  1,598.94  free
   ``spare_16_tiehi``  16      sg13g2_tiehi    6,031.20  1,595.16  free
   ``spare_16_tielo``  16      sg13g2_tielo    6,031.20  1,598.94  free
   ``spare_17_nand2``  17      sg13g2_nand2_1  6,398.88  1,595.16  free
   ``spare_17_nor2``   17      sg13g2_nor2_1   6,400.80  1,595.16  free
   ``spare_17_inv``    17      sg13g2_inv_1    6,402.72  1,595.16  free
   ``spare_17_mux2``   17      sg13g2_mux2_1   6,406.08  1,595.16  free
   ``spare_17_buf``    17      sg13g2_buf_1    6,404.16  1,595.16  free
   ``spare_17_flop``   17      sg13g2_dfrbp_1  6,398.88  1,598.94  free
   ``spare_17_tiehi``  17      sg13g2_tiehi    6,396.96  1,595.16  free
   ``spare_17_tielo``  17      sg13g2_tielo    6,396.96  1,598.94  free
   ``spare_18_nand2``  18      sg13g2_nand2_1  6,765.12  1,595.16  free
   ``spare_18_nor2``   18      sg13g2_nor2_1   6,767.04  1,595.16  free
   ``spare_18_inv``    18      sg13g2_inv_1    6,768.96  1,595.16  free
   ``spare_18_mux2``   18      sg13g2_mux2_1   6,772.32  1,595.16  free
   ``spare_18_buf``    18      sg13g2_buf_1    6,770.40  1,595.16  free
   ``spare_18_flop``   18      sg13g2_dfrbp_1  6,765.12  1,598.94  free
   ``spare_18_tiehi``  18      sg13g2_tiehi    6,763.20  1,595.16  free
   ``spare_18_tielo``  18      sg13g2_tielo    6,763.20  1,598.94  free
   ``spare_19_nand2``  19      sg13g2_nand2_1  7,130.88  1,595.16  free
   ``spare_19_nor2``   19      sg13g2_nor2_1   7,132.80  1,595.16  free
   ``spare_19_inv``    19      sg13g2_inv_1    7,134.72  1,595.16  free
   ``spare_19_mux2``   19      sg13g2_mux2_1   7,138.08  1,595.16  free
   ``spare_19_buf``    19      sg13g2_buf_1    7,136.16  1,595.16  free
   ``spare_19_flop``   19      sg13g2_dfrbp_1  7,130.88  1,598.94  free
   ``spare_19_tiehi``  19      sg13g2_tiehi    7,128.96  1,595.16  free
   ``spare_19_tielo``  19      sg13g2_tielo    7,128.96  1,598.94  free
   ==================  ======  ==============  ========  ========  =====

The fix uses 11 of these cells. The table below gives the gates left free in each island that it uses.

.. table:: Spares left in the islands that the fix uses (vryheid_mbf)

   ======  =======================  ====================
   island  used                     left
   ======  =======================  ====================
   6       nand2, nor2              inv, mux2, buf, flop
   7       nand2, nor2, mux2        inv, buf, flop
   8       nand2, nor2, mux2, flop  inv, buf
   9       nand2, mux2              nor2, inv, buf, flop
   ======  =======================  ====================
.. end generated spare tables
