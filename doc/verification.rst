=====================================
Vryheid-MBF verification
=====================================

1. Testbenches
==============

1.1 Block testbench
-------------------

The self-checking testbench ``vryheid_mbf_tb`` drives the whole block from
the cases that ``model/generate_cases.py`` writes into ``tests/cases``. The
reference model (``model/mbf_model.py``) follows the specification and works
for P = 4, 8 and 16. ADC samples come from a small hash generator that the
model mirrors, so the cases hold only the scripts and the expected words.
Every output word is compared bit-exact, every pass-through word is checked
for exactly four cycles, and an assertion holds ``tx_fire`` and every active
pulser code to the same edges. The tile is tested where it stands, in all
four copies. It is the bench of the top's sign-off configuration.

The ``GROUP_DONE`` change of section 4.6 of the specification came after
RTL freeze, so the files in ``rtl/``, ``tb/``, ``model/`` and
``tests/cases`` stay those of release 1.1 and run the seven runs below
that ``groupdone`` against the frozen RTL. The changed RTL, model, case
generator and bench are ``eco/group_done.patch``, which ``make eco-source``
applies to a copy in ``build/eco/src`` before it writes that copy's cases.
The changed top's sign-off configuration (``signoff/vryheid_mbf_eco.toml``)
runs all eight runs there, and its mutants and coverage are the top's
figures from then on.

The runs are listed below.

.. table:: Block testbench runs

   ======================  ==============================================================
   run                     contents
   ======================  ==============================================================
   ``+test=workload``      three groups back to back with random samples and profile;
                           gives the throughput, latency and pass-through figures and
                           the activity for power
   ``+test=delays``        every coarse delay with every fine phase, trims saturating
                           at 0 and 255, zone delay 1 and a large one, a pulse longer
                           than the zone delay
   ``+test=fullscale``     full-scale samples of both signs in every channel
   ``+test=apb``           register map, reset values, W1C, errors, swaps, settings
                           written during a group, tile number written in firing 3
   ``+test=resets``        each reset alone and both together at minimum length, in
                           mid-traffic and in every cycle of an APB crossing, an access
                           right after each reset, a reset during a profile write
   ``+test=strobes``       missing strobes and strobes at 3 and 5 cycles in firings 0
                           and 3, silent firings to the end of the group
   ``+test=trigger``       trigger rising in each cycle of the strobe period, overrun,
                           triggers in the first cycles after a reset
   ``+test=groupdone``     ``GROUP_DONE`` from reset, read in the last cycle of a normal
                           and an abandoned group and in the cycle after, writes of 0,
                           of other bits and to other registers, a clear after the set
                           and one in the cycle of the set, ``presetn`` and ``rst_n``
   ======================  ==============================================================

Some script records place an APB access in a given ``clk`` cycle of a
firing. The testbench holds one rise of ``pclk`` back until 1 ns after the
falling ``clk`` edge, so that the request rises half a cycle clear of the
synchronizer, and the ``clk`` side performs the access three cycles after
the cycle in which the request rose. That delay belongs to the crossing as
built and is not specified. It is pinned by the reads of STATUS in the last
cycle of firing 3 and in the cycle after, which must see BUSY at 1 and then
at 0, and the clear that lands on the set of ``GROUP_DONE`` relies on it.

1.2 Tile testbench
------------------

The self-checking testbench ``mbf_tile_tb`` drives one ``mbf_tile`` at its
own ports and is the bench of the tile's sign-off configuration. The same
generator writes its cases into ``tests/cases/tile``. Each run has a script
of timed records (sample commands by firing, delay loads, resets, scan mode
windows, pulser codes and the pass-through traffic) and a list of expected
tile sums, each with the cycle from which it is held and the number of
cycles for which it is valid. The generator plays the commands through the
tile as the specification describes it, keeping the bank words, the pending
and active delay codes and the effect of every reset, and takes each
interpolated value and tile sum from the reference model. ADC samples come
from the same hash generator as in the block testbench.

The testbench checks the outputs below in every cycle from the first edge
at which the opening reset acts.

.. table:: Tile testbench checks

   ======================  ==============================================================
   output                  expected value
   ======================  ==============================================================
   ``pt_out_*``            ``pt_in_*`` of the cycle before, in every cycle and through
                           every reset
   ``tx_code``             ``seq_tx_code`` of the cycle before, and 00 in every cycle in
                           which ``scan_mode`` is 1
   ``sum_valid``           1 in the cycles of each expected sum and 0 in all others
   ``sum_data``            the expected sum in every cycle in which it is valid
   ======================  ==============================================================

The testbench also checks the pins of every bank macro against the bank
schedule, through the project's own bank model (section 3.2).

While the tile is in reset, ``tx_code`` may also be 00, because the
specification gives the tile's code register no reset value. Fields that
carry no command (``seq_*`` while ``seq_sample`` is 0, ``dly_code`` while
``dly_load`` is 0, and ``adc_data`` outside a sample) are driven with random
values, so a tile that reads them in the wrong cycle fails.

The generator and the testbench apply the timing of section 5 of the
specification and section 2 of the interface. A command is given in
cycle -2 of its sample's strobe cycle, the sample is held in cycles 0 to 3,
and the sum is loaded at edge 8 and held in cycles 8 to 11. The tile follows
its port reset one cycle later. With ``rst_n`` low in cycles c to c+L-1, the
tile is in reset at edges c+2 to c+L+1, so a command or load in cycles c+1 to
c+L is ignored, a sum is valid only before edge c+2, and the first command
accepted after the reset is given in cycle c+L+1. The specification does not
say whether a bank write that is in flight when the reset acts is done, so
the cases read such a word again only after a firing 0 has rewritten it.

The runs are listed below. Together they take about 116,000 cycles and
0.15 s of RTL simulation.

.. table:: Tile testbench runs

   ======================  ==============================================================
   run                     contents
   ======================  ==============================================================
   ``+test=workload``      two full groups back to back at the shortest firing gap,
                           echo samples, a random delay code at every step and a
                           pass-through word every four cycles, which give the activity
                           for power
   ``+test=delays``        every coarse delay with every fine phase in each element,
                           every code value from 0 to 255 once, codes alternating
                           between 0 and 255 at every step, loads in the first and last
                           cycle of a step and twice in one step
   ``+test=fullscale``     full-scale samples of both signs with the largest delays
   ``+test=resets``        ``rst_n`` in each firing and in each cycle of the sample
                           period with commands going on into it, a command in the first
                           cycle after each reset, a firing resumed after a reset on the
                           bank contents it kept, a load in the first cycle after a
                           reset, two resets close together while sums leave
   ``+test=pulser``        pulser codes that change in every cycle, ``scan_mode`` for 1
                           to 40 cycles, codes through a reset
   ``+test=zones``         zones of 1 and 17 samples, groups abandoned in firings 1 and
                           3, new strobe phases, a full zone after a long idle time
   ======================  ==============================================================

The top-level testbench is no longer run in the tile's configuration. The
tile's coverage and mutants are judged at the tile's own ports, where four
copies cannot cancel an error, and an extra bench must have the tile as its
design under test. The top's configuration still runs the block testbench
with the tile in all four positions, on the RTL and on the netlists.

1.3 Failure on a bad input
--------------------------

The tile testbench was seen to fail on a bad input. A copy of the cases was
made in the build folder, the last digit of one expected sum (sum 700 of
``workload``, line 702) was changed from ``e`` to ``f``, and the bench that
sign-off had built was run on the copy by hand:

.. code-block:: sh

   signoff run signoff/mbf_tile.toml --only design,bench --out build/tb_tile/signoff
   mkdir -p build/tb_tile/bad/tests/cases
   cp -r tests/cases/tile build/tb_tile/bad/tests/cases/
   sed -i '702s/e$/f/' build/tb_tile/bad/tests/cases/tile/workload.sums.hex
   cd build/tb_tile/bad && ../signoff/bench/obj/bench +test=workload +period_ns=9.708

The run reported the sum in each of its four cycles and ended in a failure:

.. code-block:: text

   ERROR cycle 15164: sum_data 0761c03f63e6d67f48e, expected 0761c03f63e6d67f48f (sum 700)
   ...
   BENCH FAIL: 4 errors in run workload

A run whose cases are missing (``+test=nosuch``) fails with ``no script for
run 'nosuch'``.

The run ``groupdone`` failed with 10 errors on the RTL before ``GROUP_DONE``
was added, every one a read of STATUS that expected bit 10. With the flag in
place it fails on a copy of its cases in which the read in the cycle after
the second group expects the flag clear (the recipe is beside the run in
``model/generate_cases.py``):

.. code-block:: text

   ERROR cycle 37919: read of 004 in cycle 4100 of the firing gave 00000410, expected 00000010 under mask ffffffff
   BENCH FAIL: 1 errors in run groupdone

The faults below were also planted by hand in a copy of the RTL and run
through ``groupdone``.

.. table:: GROUP_DONE faults planted by hand

   ==================================================  ==============================================
   fault                                               result
   ==================================================  ==============================================
   a clear in the cycle of the set wins                fails at the reads after the last group
   set at the end of every firing                      fails at the reads in the last cycle of a group
   set one cycle late                                  fails at the reads in the cycle after a group
                                                       and after the clear in that cycle
   set only when the group was not abandoned           fails after both abandoned groups
   reset of the flag removed                           fails at the read after ``rst_n``
   cleared by a write of bit 10 to any register        fails after the write to GROUPS
   cleared by bit 9 of a STATUS write                  fails at four reads
   ==================================================  ==============================================

2. Other simulations
====================

``make fourstate-sim`` runs the RTL in Icarus with every register starting
unknown and checks that every control output is known after each reset and
that ``pt_out_*`` is known four cycles after ``pt_in_*`` even during reset.
``make scan-shift-sim`` traces the 12 scan chains in the netlists of both
levels, shifts a pattern through them at 25 MHz and holds the pulser outputs
at 0 throughout. Both passed on the routed levels of runs R8 and R9. CI runs
the four-state simulation, and from RTL freeze on also coverage at both
levels. Coverage stood at 99.4% of lines and 96.7% of branches at the top.
In the tile it was 100% and 95.5% with the block testbench, and is 100% of
104 lines and 100% of 44 branches with the tile testbench. The tile
testbench also passed gate simulation on the tile's synthesized and final
netlists, from three random starts and from all ones.

3. Mutants that no port can show
================================

3.1 Block
---------

Some mutants survive every run of the block testbench because they change
nothing at the block's ports. Each was compared with the original design over
all runs, output by output and edge by edge, and is listed here as a known
limit of the testbench rather than a missed test.

.. table:: Mutants that the block's ports cannot show

   ==============================================  ===============================================
   mutant                                          why no port shows it
   ==============================================  ===============================================
   an inverted hold register (tile sum, fine       the inverted value flips back on the next cycle,
   phase)                                          which is the cycle in which it is read
   pass-through bit inverted in every tile copy    four inversions along the chain cancel at
                                                   ``pt_out``
   ``sum_valid`` stuck at 1, tile reset removed    the stations and the sequencer qualify and clear
                                                   the same signals
   bit 15 of one add input inverted                every column of H4 has an even number of plus
                                                   signs, so the error sums to 2^16
   extra SRAM reads and interpolator loads         their data is never used, or is reloaded before
                                                   use
   partner read at every sample                    within a step it equals the value that is reused
   profile fetched later or more often             the pending codes hold the same data when a step
                                                   takes them
   commands issued after an abandon                their words are dropped at the capture stage and
                                                   their bank writes are overwritten by the next
                                                   firing 0
   resets that other resets already cover          the state is cleared by the upstream reset within
                                                   the minimum reset length
   a change seen only while ``scan_mode`` is 1     covered by the scan shift simulation only
   ==============================================  ===============================================

The tile testbench catches the first three kinds at the tile's own ports,
and the extra SRAM reads and the partner read at every sample at the bank
pins (section 3.2).

3.2 Tile
--------

The tile's bank macro is simulated by a model of the project's own
(``tb/mbf_bank_model.sv``), which the tile's sign-off configuration names
under ``[[macro]]``, so that sign-off takes it in place of the kit's for the
RTL and for both netlists. It has the kit model's ports and function: a
write under the bit mask, a read with a write that returns the word as
written, read data held between reads, and the BIST port selection.
``A_DLY`` has no effect, as in the kit model. The tile testbench passes all
six runs with either model. At every clock edge the model
also posts the enable, write, read and address pins that the edge samples
into ``bank_pins`` of the testbench package. The bank is found by the
element's generate index in the model's instance path (``g_element[1]`` in
the RTL, ``\g_element[1]`` or ``g_element\[1\]`` in a netlist).

The tile testbench judges those pins in the following cycle against the
bank schedule of section 5.1 of the specification, from the commands, delay
loads and resets that it has driven, and counts every difference as an
error. It names nothing inside the design, so the design check accepts it.
The rules below apply beyond the table of section 5.1.

.. table:: Bank schedule check

   ==================================================  ==============================================
   case                                                accepted pins
   ==================================================  ==============================================
   no command owns the edge                            idle
   ``A_MEN`` high with neither read nor write          idle, since the macro does nothing
   an edge before ``rst_n`` has been low for four      any, because the netlists start from random
   cycles in a row for the first time                  or all-ones flip-flops, whose bank pins mean
                                                       nothing until the tile's reset has acted
   ``rst_n`` low from the command's cycle to three     the scheduled access or none, because the
   cycles before the slot's edge                       reset may cut the sample short
   delayed read after a reset, before a delay load     a read of any address or none, because the
   and a step have set the coarse delay                coarse delay register has no reset
   a bank that posts no pins at an edge                none, this is an error
   ==================================================  ==============================================

With this check, the tile's draw of sign-off (``signoff run
signoff/mbf_tile.toml -j 3 --only mutants,coverage``) caught 30 of 30
mutants over all modules (at least 26 required) and 20 of 20 in control
logic (at least 14 required), and none survived. The same command was run
with ``--seed 1``, ``--seed 2`` and ``--seed 3`` for three further draws,
named below by their seed. Coverage was 100% of 104 lines and 100% of 44
branches in each. The results are listed below, with the time of the mutant
check on three threads.

.. table:: Tile mutant draws

   ============  ==============  ==============  ==========  =========  ======
   draw          all modules     control logic   set aside   survivors  time
   ============  ==============  ==============  ==========  =========  ======
   default       30 of 30        20 of 20        1           0          61 s
   seed 1        30 of 30        20 of 20        0           0          62 s
   seed 2        30 of 30        20 of 20        1           0          55 s
   seed 3        30 of 30        20 of 20        1           0          58 s
   ============  ==============  ==============  ==========  =========  ======

Sign-off set three control mutants aside by rule, without proof, and drew
others. Each changes only the pins of an idle bank, which the macro ignores
and the check accepts: ``bank_enable_q`` stuck at 1 in element 0
(``mbf_element.sv`` line 104) in the default draw, ``phase[2]`` stuck at 1
as the condition of the idle address in element 1 (line 92) in seed 2, and
the lost reset of ``bank_write_q`` in element 2 (line 105), whose write pin
then rises only while ``A_MEN`` is low, in seed 3.

The 15 mutants that survived these draws before the check are listed below,
each with its draw and the first difference that the check reported in its
failing run (``pulser``). Bit 3 of the bank address inverted at the macro
pins in element 2, which seed 2 had set aside, is now caught as well.

.. table:: Former survivors caught at the bank pins

   ==================================================  =========  ==============================================
   mutant                                              draw       first difference
   ==================================================  =========  ==============================================
   ``decoding`` stuck at 1 in element 1                default    slot 3 read in firing 0
   (``mbf_element.sv`` line 58)
   ``decoding && !near_addr[ADDR_W]`` stuck at 1 in    default    slot 3 read in firing 0, at address 1017
   element 0 (line 92)
   ``!near_addr[ADDR_W]`` stuck at 1 in element 1      default    slot 3 read in firing 3 below address zero
   (line 94)                                                      (address 1022)
   ``bank_read_next`` stuck at 1 in element 1          default    read outside any sample
   (line 83)
   ``partner_addr[10]`` stuck at 0 in the slot 1 read  seed 1     slot 1 read in firing 3 below address zero
   enable of element 1 (line 88)                                  (address 1021)
   ``firing_q[1]`` stuck at 1 in ``decoding`` of       seed 1     slot 3 read in firing 1
   element 0 (line 58)
   the read enable after the ``phase[1]`` branch       seed 1     read outside any sample
   stuck at 1 in element 2 (line 89)
   read enable of the ``phase[1]`` branch stuck at 1   seed 2,    read with the slot 2 write
   in element 1 (line 89)                              seed 3
   ``bank_read_q`` stuck at 1 in element 0 (line 104)  seed 2     read with the slot 2 write
   ``command_firing != 2'd0`` stuck at 1 in element 0  seed 3     slot 0 read in firing 0
   (line 83)
   ``firing_q[1]`` stuck at 1 in ``decoding`` of       seed 3     slot 3 read in firing 1
   element 2 (line 58)
   ``bank_read_q`` stuck at 1 in element 1 (line 104)  seed 3     read with the slot 2 write
   ``step_q`` stuck at 1 in element 3 (line 46)        seed 3     slot 1 read in firing 3 within a step
   ==================================================  =========  ==============================================

The last former survivor, ``decoding`` stuck at 1 in the interpolator
capture of element 2 (line 168), is not in the seed 2 draw any more, which
set fewer mutants aside and so drew fewer others. Planted by hand, it passes
all six runs. It loads only the interpolator's fine phase and below-zero
flag in firings 0 to 2, which every firing 3 sample captures again before
its value is formed, and it changes no bank pin.

The check was seen to fail once. A copy of the RTL with ``bank_read_next``
stuck at 1 in element 1, built with the model and the testbench by the
commands beside the check in ``tb/mbf_tile_tb.sv``, failed all six runs
with 21 errors each, starting with:

.. code-block:: text

   ERROR cycle 23: bank 1 outside any sample: read 1 write 0 address 0, expected idle

The same commands on the unchanged RTL passed all six runs.

``signoff run signoff/mbf_tile.toml -j 3 --only design,bench,gatesim,macros``
passed all four checks with the model, on the synthesised and final
netlists of run R28's tile (12 of 12 gate simulations, three random starts
and all ones each). A first version of the check failed every gate
simulation from random and all-ones starts with one error per bank at cycle
2, a read before the tile's reset had acted. Bank pins are therefore judged
only after the first reset has held ``rst_n`` low for four cycles (table
above). The runs on the RTL did not show it.

The mutants below were also planted by hand in a copy of the RTL and run
through all six runs.

.. table:: Tile mutants planted by hand

   ==================================================  ==============================================
   mutant                                              result
   ==================================================  ==============================================
   pass-through bit 52 inverted                        every run fails
   tile sum hold register inverted while it holds      every run fails
   fine phase hold register inverted while it holds    every run fails
   ``sum_valid`` stuck at 1                            every run fails
   delay codes loaded in every cycle                   every run fails
   lowest coarse delay bit inverted                    every run fails
   ``seq_step`` ignored                                every run fails
   tile reset register removed                         ``resets`` fails
   reset of the command register removed               ``resets`` fails
   reset of ``sum_valid`` removed                      ``resets`` fails
   ``tx_code`` not forced in scan mode                 ``pulser`` fails
   reset of the pulser code register removed           survives, as the register has no specified
                                                       reset value
   reset of the sample or decode phase removed         survives, as the command register's reset
                                                       clears both within the minimum reset length
   reset of the bank write enable removed              survives, as a write in flight when the
                                                       reset acts may be done
   ``bank_read_next`` stuck at 1 in element 1          every run fails at the bank pins
   ``decoding`` stuck at 1 in the interpolator         survives, see above
   capture of element 2
   ==================================================  ==============================================
