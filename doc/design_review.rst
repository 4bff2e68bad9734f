=====================================
Vryheid-MBF design review
=====================================

1. Scope
========

The architecture was reviewed against the requirements before RTL work
began, by reviewers who had no part in it. Each finding below was shown with
a failing case, and the plan was corrected for every one. A second reading of
the plan added the cases R1 to R5. The column "covered by" names the test run
(``+test=...`` of the testbench) or the flow run that shows the fix. A run
named there that has not yet passed is listed in ``signoff/pending``.

2. Findings
===========

The table below lists every finding with its fix.

.. table:: Review findings

   =====  ========  ==============================================  ==================================================  ============================================
   id     severity  failing case                                    fix                                                 covered by
   =====  ========  ==============================================  ==================================================  ============================================
   DR1    high      APB crossing built on toggles: after ``rst_n``  four-phase level handshake, held address and data   testbench ``+test=resets``: each reset
                    alone an answered write was still carried out;  registers without reset, the ``clk`` side accepts   alone and together in every cycle of a
                    after ``presetn`` alone a cleared toggle looked  only a rise seen after a low since its reset,       crossing, ``presetn`` after an odd number
                    like a new request and wrote address 0          each reset forces only its own side low             of transfers
   DR2    high      tiles filled the die to its edges, so 364 die    15 um rows of top logic on the south, west and      top floorplan and placement run, placed
                    ports had no room for buffers or antenna cells   east edges hold a buffer per port                   design check (margins, pin sides)
   DR3    medium    a command could reach the tile as late as cycle  command registered at the tile at edge -1 from the  testbench ``+test=delays`` (zone delay 1)
                    4, after the slot 2 add had moved to the next    tracked phase, zone delay of at least one sample,   and ``+test=workload`` (decode latency)
                    sample; latency counted one edge short           latency counted to ``beam_valid`` at the pins
   DR4    medium    strobes that stopped mid-zone left stale words   zone ends by count, every cycle of the firing is    testbench ``+test=strobes``
                    marked valid or a zone that never ended          checked, all words from the affected sample on are
                                                                     dropped
   DR5    medium    clearing ``pt_out_valid`` in reset cut the       pass-through registers have no reset and keep        testbench ``+test=resets``, four-state
                    stream of the blocks to the west                 forwarding                                          simulation with ``pt_in`` driven
   DR6    medium    an asynchronous clear just after an edge moved   SRAM address and data registers without reset,      SRAM wrapper RTL, testbench ``+test=resets``
                    SRAM address and data inside the hold window     enables and ``beam_valid`` cleared synchronously,   (reset in every cycle of a profile write)
                                                                     and the whole core reset synchronized at assertion
   DR7    medium    scan shift drove real pulses and code 11 into    pulser outputs held at 00 while ``scan_mode`` is 1  scan shift simulation, ``tx_code`` and
                    the pulsers                                                                                          ``tx_fire`` stay 0
   DR8    medium    ``tx_fire`` and the codes passed a different     both pass three registers and change on one edge    testbench assertion in every run
                    number of registers
   DR9    medium    widths fixed for P = 8 overflowed at P = 16 and  widths derived from L = log2(P)                     model at P = 4, 8 and 16, testbench
                    halved the scale at P = 4                                                                            ``+test=fullscale``
   DR10   medium    SRAM inputs need up to 1.0 ns of hold at the     one delay cell per SRAM address and data pin,       routed timing at both corners
                    slow corner, short paths miss by about 0.45 ns   hold repair with both corners loaded
   R1     medium    each block synchronizes the shared trigger, so   the trigger is launched on edge 3 of a strobe       interface rule, testbench ``+test=trigger``
                    blocks could start one sample apart              period and reaches every block two cycles away      (rise in each cycle of the strobe period)
                                                                     from a decision edge
   R2     medium    after a strobe error a block restarted at        the abandoned group runs on silent to its fourth    testbench ``+test=strobes``
                    firing 0 while the others went on, leaving its   firing, so every block stays on the same row
                    Hadamard row out of step for good
   R3     medium    an asynchronous reset edge reached the D input   the ``clk`` domain reset is synchronized at         testbench ``+test=resets``, timing of the
                    of synchronously cleared SRAM enables and        assertion and release, only the pulser pins are     reset net as an ordinary path
                    ``beam_valid`` inside their setup window         gated by the raw reset
   R4     low       the last word of a group could carry the next    each word carries the tile number of its own group  testbench ``+test=apb`` (tile number
                    group's tile number                                                                                  written during firing 3)
   R5     medium    the zone delay was counted from the first        counted once, from the firing's first strobe; a     testbench ``+test=delays`` (pulse longer
                    strobe in one place and from the pulse end in    pulse may overlap the zone                          than the zone delay)
                    another, shifting every depth by the pulse
   =====  ========  ==============================================  ==================================================  ============================================
