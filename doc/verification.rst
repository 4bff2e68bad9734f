=====================================
Vryheid-MBF verification
=====================================

1. Testbench
============

The self-checking testbench ``vryheid_mbf_tb`` drives the whole block from
the cases that ``model/generate_cases.py`` writes into ``tests/cases``. The
reference model (``model/mbf_model.py``) follows the specification and works
for P = 4, 8 and 16. ADC samples come from a small hash generator that the
model mirrors, so the cases hold only the scripts and the expected words.
Every output word is compared bit-exact, every pass-through word is checked
for exactly four cycles, and an assertion holds ``tx_fire`` and every active
pulser code to the same edges. The tile is tested where it stands, in all
four copies.

The runs are listed below.

.. table:: Testbench runs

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
   ======================  ==============================================================

2. Other simulations
====================

``make fourstate-sim`` runs the RTL in Icarus with every register starting
unknown and checks that every control output is known after each reset and
that ``pt_out_*`` is known four cycles after ``pt_in_*`` even during reset.
``make scan-shift-sim`` traces the 12 scan chains in the netlists of both
levels, shifts a pattern through them at 25 MHz and holds the pulser outputs
at 0 throughout. Both passed on the routed levels of runs R8 and R9. CI runs
the four-state simulation, and from RTL freeze on also coverage at both
levels, which stood at 99.4% of lines and 96.7% of branches at the top and
100% and 95.5% in the tile.

3. Mutants that no port can show
================================

Some mutants survive every run because they change nothing at the block's
ports. Each was compared with the original design over all runs, output by
output and edge by edge, and is listed here as a known limit of the
testbench rather than a missed test.

.. table:: Unobservable mutants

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

A standalone tile testbench would show the three tile-copy mutants at the
tile's own ports. It is not part of the sign-off runs.
