=====================================
Vryheid-MBF interface
=====================================

1. Die ports
============

The ports of ``vryheid_mbf`` are listed below. Element e of the 16 uses bits
12e+11:12e of ``adc_data`` and bits 2e+1:2e of ``tx_code``. Channel k of a
word uses bits 16k+15:16k.

.. table:: Die ports

   =====================  =====  ==========  ===========================================
   port                   dir    clock       function
   =====================  =====  ==========  ===========================================
   ``clk``                in     \-          core clock, 103 MHz
   ``rst_n``              in     async       core reset, active low
   ``pclk``               in     \-          APB clock, 50 MHz
   ``presetn``            in     async       APB reset, active low
   ``trigger``            in     async       starts the next firing on its rising edge
   ``adc_data[191:0]``    in     ``clk``     16 samples, 12-bit two's complement
   ``adc_strobe``         in     ``clk``     first cycle of each sample, every 4 cycles
   ``tx_code[31:0]``      out    ``clk``     pulser codes: 01 plus, 10 minus, 00 idle
   ``tx_fire``            out    ``clk``     1 while a pulse is sent
   ``pt_in_data[63:0]``   in     ``clk``     pass-through word from the block to the west
   ``pt_in_tile[3:0]``    in     ``clk``     its tile number
   ``pt_in_valid``        in     ``clk``     its valid
   ``pt_in_parity``       in     ``clk``     its parity
   ``pt_out_*``           out    ``clk``     the same four fields, four cycles later
   ``beam_data[63:0]``    out    ``clk``     output word, four channels
   ``beam_tile[3:0]``     out    ``clk``     tile number of the word
   ``beam_valid``         out    ``clk``     1 in the one cycle of each word
   ``beam_parity``        out    ``clk``     even parity over data and tile number
   ``apb_paddr[11:0]``    in     ``pclk``    byte address
   ``apb_psel``           in     ``pclk``    select
   ``apb_penable``        in     ``pclk``    access phase
   ``apb_pwrite``         in     ``pclk``    1 for a write
   ``apb_pwdata[31:0]``   in     ``pclk``    write data
   ``apb_prdata[31:0]``   out    ``pclk``    read data, 0 for writes and errors
   ``apb_pready``         out    ``pclk``    1 in the last cycle of an access phase
   ``apb_pslverr``        out    ``pclk``    error, valid with ``apb_pready``
   ``scan_en``            in     \-          scan shift enable
   ``scan_mode``          in     \-          test mode, held at 1 in ``shift``
   ``scan_in[11:0]``      in     own chain   scan data in
   ``scan_out[11:0]``     out    own chain   scan data out
   =====================  =====  ==========  ===========================================

Scan chains 0 to 7 are the tiles' own (chain 2n+i is chain i of tile n),
chains 8 to 10 hold the top's ``clk`` flip-flops and chain 11 its ``pclk``
flip-flops.

2. Tile ports
=============

The ports of ``mbf_tile`` are listed below. Every north input is registered
at the north edge of the tile. SW is ``(16 + L)``, the width of one lane of
``sum_data``.

.. table:: Tile ports

   ========================  =====  ====  =================================================
   port                      dir    edge  function
   ========================  =====  ====  =================================================
   ``clk``                   in     N     core clock
   ``rst_n``                 in     N     synchronous reset from the top, active low
   ``scan_en``               in     N     scan shift enable
   ``scan_mode``             in     N     test mode
   ``scan_in[1:0]``          in     N     scan data in
   ``scan_out[1:0]``         out    N     scan data out
   ``seq_sample``            in     N     sample command, one cycle, in cycle -2
   ``seq_firing[1:0]``       in     N     firing index of the command
   ``seq_addr[9:0]``         in     N     zone address t of the command
   ``seq_step``              in     N     t is the first sample of a depth step
   ``seq_tx_code[7:0]``      in     N     pulser codes of the tile's four elements
   ``dly_code[31:0]``        in     N     pending delay codes, byte j for element j
   ``dly_load``              in     N     loads ``dly_code`` into the pending codes
   ``sum_data[4*SW-1:0]``    out    N     tile sum, lane k for channel k
   ``sum_valid``             out    N     ``sum_data`` holds a firing 3 sum
   ``adc_data[47:0]``        in     S     samples of the tile's four elements
   ``tx_code[7:0]``          out    S     pulser codes, 00 while ``scan_mode`` is 1
   ``pt_in_data[63:0]``      in     W     pass-through word in
   ``pt_in_tile[3:0]``       in     W
   ``pt_in_valid``           in     W
   ``pt_in_parity``          in     W
   ``pt_out_data[63:0]``     out    E     pass-through word out, one cycle later
   ``pt_out_tile[3:0]``      out    E
   ``pt_out_valid``          out    E
   ``pt_out_parity``         out    E
   ========================  =====  ====  =================================================

``seq_sample`` is high in cycle -2 of the sample's strobe cycle 0, so that
the tile registers the command at edge -1. ``sum_data`` and ``sum_valid`` are
loaded at edge 8 and held for four cycles (cycles 8 to 11), so each station
samples its tile in the cycle that suits the chain. ``dly_load`` must not
come in the cycle of a command with ``seq_step`` set. Each west pin lies at
the same height as the matching east pin, so tiles abut on the bus.

3. Sample and word timing
=========================

The table below gives the cycle of each event of firing f, counted from the
firing's first strobe in cycle 0, with zone delay Z and pulse length N.

.. table:: Events of a firing

   ====================================  ========================================
   event                                 cycle
   ====================================  ========================================
   trigger rises                         r, from -7 to -4
   pulse at ``tx_fire`` and ``tx_code``  3 to N + 2
   strobe of zone sample t               4(Z + t)
   word of zone sample t (firing 3)      4(Z + t) + 13, ``beam_valid`` high
   last cycle of the firing              4(Z + 1023) + 3
   ``GROUP_DONE`` reads 1 (firing 3)     4(Z + 1023) + 4, also in a silent firing
   ====================================  ========================================

A word whose element delays are all zero and fine phases zero carries the
sample of its own strobe, so the decode latency is 13 cycles. Words follow
each other every four cycles, with no stall. A pass-through word presented
at ``pt_in_*`` in cycle c is at ``pt_out_*`` in cycle c+4, in every mode and
reset state except ``shift``.

4. Registers
============

The registers are word-aligned in a 12-bit byte address space. They live in
the ``clk`` domain and keep their values through ``presetn``. Reads return
the written value, not the working copy that a running group uses.

.. table:: Register map

   ============  ===========  ======  ============  ===============================================
   offset        name         access  reset         fields
   ============  ===========  ======  ============  ===============================================
   0x000         CONTROL      RW      0x0000_0000   [0] SWAP: write 1 to request a swap, reads 1
                                                    while it is pending
   0x004         STATUS       RO/W1C  0x0000_0000   [0] BUSY, a firing pending or active;
                                                    [2:1] FIRING, index of the current or next
                                                    firing; [3] SWAP_PENDING; [4] ACTIVE_BANK;
                                                    [5] SILENT, from a strobe error to the
                                                    next group start;
                                                    [8] OVERRUN (W1C); [9] STROBE_ERROR (W1C);
                                                    [10] GROUP_DONE (W1C), firing 3 of a group
                                                    has ended
   0x008         TIMING       RW      0x0000_0100   [7:0] PULSE_CYCLES; [15:8] ZONE_DELAY,
                                                    a write of 0 stores 1
   0x00C         GROUPS       RW      0xE4E4_E4E4   [2e+1:2e] virtual transmit group of element e
   0x010         MASK         RW      0x0000_0000   [e] element e sends no pulse when 1. Its
                                                    samples are still summed.
   0x014         TILE         RW      0x0000_0000   [3:0] tile number sent on ``beam_tile``
   0x020-0x02C   TRIM0-TRIM3  RW      0x0000_0000   TRIMn byte j: trim of element 4n+j, signed
   0x400-0x7FC   PROFILE      RW      none          shadow bank word (offset - 0x400) / 4
   ============  ===========  ======  ============  ===============================================

Unused bits read as 0 and ignore writes. An access to any other address, or
with ``apb_paddr[1:0]`` not 0, completes with PSLVERR = 1 and has no effect.
A write to STATUS clears each sticky flag whose bit is 1 and changes nothing
else.

5. APB transfers
================

The slave follows APB3. It starts a transfer when it sees ``apb_psel`` high
outside ``presetn``, in the setup phase or in an access phase whose setup
phase fell into the reset. ``apb_pready`` is 0 in the access phase until the
transfer has crossed to the ``clk`` domain and back, and 1 in its last cycle,
with ``apb_prdata`` and ``apb_pslverr``. With the nominal clocks a transfer
completes within 10 ``pclk`` cycles of its setup phase, or within 14 of the
previous transfer's last cycle if that is later.

A transfer completes with PSLVERR = 1 and has no effect when its address is
not mapped or not aligned, when it addresses the profile window while a swap
is pending, or when the ``clk`` domain is in reset as the ``pclk`` side sees
it (from the fall of ``rst_n`` until up to three ``pclk`` edges after its
rise).

6. Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one
register, memory or event.

.. table:: Outcome of requests that meet

   ==========================================  ====================================================
   case                                        outcome
   ==========================================  ====================================================
   APB write to a configuration register       the running group keeps its working copy; the value
   during a group                              is copied at the next group start
   APB write completed before the trigger of   used by that group
   firing 0 rose
   APB write between the trigger of firing 0   used by that group or by the next one; both are
   and its first strobe                        allowed
   CONTROL written with SWAP = 0               no effect, a pending swap stays pending
   APB write to PROFILE and the profile        never meet: APB reaches only the shadow bank and
   reader                                      the reader only the active bank
   APB access to PROFILE while a swap is       PSLVERR = 1, no effect
   pending
   APB access to PROFILE performed in the      reaches the new shadow bank; the order of the
   ``clk`` cycle in which the swap takes       access and the swap request on the bus decides which
   effect, or later                            bank a racing access hits, and both are allowed
   SWAP written 1 while a swap is pending      no change, one swap takes effect
   SWAP written 1 while idle                   the banks swap at once; SWAP reads 0 after the
                                               transfer completes
   swap still pending when firing 3 ends       stays pending until the next group start, also
                                               through the idle time between groups; PROFILE
                                               accesses get PSLVERR = 1 until then
   APB access while ``rst_n`` is low           PSLVERR = 1, no effect
   ``rst_n`` during an APB transfer            a write captured by the ``clk`` side before its reset
                                               is done whole, otherwise it is dropped whole; a
                                               transfer still waiting for the acknowledge
                                               completes with PSLVERR = 1, one whose acknowledge
                                               has already crossed may complete normally
   ``presetn`` during an APB transfer          the transfer ends on the bus; a write that the
                                               ``clk`` side captured is done whole, otherwise it is
                                               dropped; no access is created
   access in the first cycle after             after ``presetn`` it is performed normally; after
   ``presetn`` or ``rst_n`` ends               ``rst_n`` it gets PSLVERR = 1 until the ``pclk``
                                               side sees the release
   trigger while a firing is pending or        ignored, OVERRUN set
   active
   trigger during a silent firing              same as in a normal firing
   strobe missing or misplaced                 STROBE_ERROR set, group abandoned as in section
                                               4.5 of the specification
   end of firing 3                             GROUP_DONE set, in a normal or an abandoned group
   next trigger accepted before GROUP_DONE     GROUP_DONE stays 1 until a write of 1 clears it,
   is read                                     while BUSY reads 1 again
   W1C of OVERRUN, STROBE_ERROR or             the flag stays set
   GROUP_DONE in the cycle it is set
   delay changes between depth steps           exact: each step uses its own code and the slot 1
                                               read gives the partner at the step's first sample
   new tile number written during firing 3     the words of that group keep the old number
   ==========================================  ====================================================

7. Integration rules
====================

The trigger must be launched from a register clocked by ``clk`` on edge 3 of
a strobe period, where the strobe is in cycle 0. It then reaches the
synchronizer of every block in cycles 1 to 4, two cycles away from either
edge at which the start could move, and every block starts its firing on the
strobe of cycle 8. A trigger that rises in cycle 0 starts on the strobe of
cycle 4, so the start of a block that sees the trigger near edge 1 depends on
its synchronizer.
