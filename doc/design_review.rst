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

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR1
     - high
     - APB crossing built on toggles: after ``rst_n`` alone an answered write was still carried out; after ``presetn`` alone a cleared toggle looked like a new request and wrote address 0
     - four-phase level handshake, held address and data registers without reset, the ``clk`` side accepts only a rise seen after a low since its reset, each reset forces only its own side low
     - testbench ``+test=resets``: each reset alone and together in every cycle of a crossing, ``presetn`` after an odd number of transfers
   * - DR2
     - high
     - tiles filled the die to its edges, so 364 die ports had no room for buffers or antenna cells
     - 15 um rows of top logic on the south, west and east edges hold a buffer per port
     - top floorplan and placement run, placed design check (margins, pin sides)
   * - DR3
     - medium
     - a command could reach the tile as late as cycle 4, after the slot 2 add had moved to the next sample; latency counted one edge short
     - command registered at the tile at edge -1 from the tracked phase, zone delay of at least one sample, latency counted to ``beam_valid`` at the pins
     - testbench ``+test=delays`` (zone delay 1) and ``+test=workload`` (decode latency)
   * - DR4
     - medium
     - strobes that stopped mid-zone left stale words marked valid or a zone that never ended
     - zone ends by count, every cycle of the firing is checked, all words from the affected sample on are dropped
     - testbench ``+test=strobes``
   * - DR5
     - medium
     - clearing ``pt_out_valid`` in reset cut the stream of the blocks to the west
     - pass-through registers have no reset and keep forwarding
     - testbench ``+test=resets``, four-state simulation with ``pt_in`` driven
   * - DR6
     - medium
     - an asynchronous clear just after an edge moved SRAM address and data inside the hold window
     - SRAM address and data registers without reset, enables and ``beam_valid`` cleared synchronously, and the whole core reset synchronized at assertion
     - SRAM wrapper RTL, testbench ``+test=resets`` (reset in every cycle of a profile write)
   * - DR7
     - medium
     - scan shift drove real pulses and code 11 into the pulsers
     - pulser outputs held at 00 while ``scan_mode`` is 1
     - scan shift simulation, ``tx_code`` and ``tx_fire`` stay 0
   * - DR8
     - medium
     - ``tx_fire`` and the codes passed a different number of registers
     - both pass three registers and change on one edge
     - testbench assertion in every run
   * - DR9
     - medium
     - widths fixed for P = 8 overflowed at P = 16 and halved the scale at P = 4
     - widths derived from L = log2(P)
     - model at P = 4, 8 and 16, testbench ``+test=fullscale``
   * - DR10
     - medium
     - SRAM inputs need up to 1.0 ns of hold at the slow corner, short paths miss by about 0.45 ns
     - one delay cell per SRAM address and data pin, hold repair with both corners loaded
     - routed timing at both corners
   * - R1
     - medium
     - each block synchronizes the shared trigger, so blocks could start one sample apart
     - the trigger is launched on edge 3 of a strobe period and reaches every block two cycles away from a decision edge
     - interface rule, testbench ``+test=trigger`` (rise in each cycle of the strobe period)
   * - R2
     - medium
     - after a strobe error a block restarted at firing 0 while the others went on, leaving its Hadamard row out of step for good
     - the abandoned group runs on silent to its fourth firing, so every block stays on the same row
     - testbench ``+test=strobes``
   * - R3
     - medium
     - an asynchronous reset edge reached the D input of synchronously cleared SRAM enables and ``beam_valid`` inside their setup window
     - the ``clk`` domain reset is synchronized at assertion and release, only the pulser pins are gated by the raw reset
     - testbench ``+test=resets``, timing of the reset net as an ordinary path
   * - R4
     - low
     - the last word of a group could carry the next group's tile number
     - each word carries the tile number of its own group
     - testbench ``+test=apb`` (tile number written during firing 3)
   * - R5
     - medium
     - the zone delay was counted from the first strobe in one place and from the pulse end in another, shifting every depth by the pulse
     - counted once, from the firing's first strobe; a pulse may overlap the zone
     - testbench ``+test=delays`` (pulse longer than the zone delay)
