=====================================
Vryheid-MBF hand-off views
=====================================

1. Hand-off set
===============

The hand-off set holds what chip integration needs to place, time and stream
the block: the views of the element tile ``mbf_tile``, the views of the top
``vryheid_mbf`` and the documents that describe its ports and budgets.
``make handoff`` collects the set into ``build/handoff`` from the sign-off
outputs of both levels and reads every file back with the tool that uses it.
It is the last part of ``make signoff``. Each file below is named by the make
target or sign-off run that writes it, and the run that made the handed-off
databases is recorded in the run table of ``runs/runs.rst``.

The corners are the kit's slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
fast (1.32 V, -40 C) corners. The modes are ``func`` and ``shift``.

2. Element tile
===============

The files of ``mbf_tile`` are listed below, in ``build/handoff/mbf_tile``.

.. table:: Tile files

   ====================================  ===============  ========================================  ===========================
   file                                  format           made by                                   serves
   ====================================  ===============  ========================================  ===========================
   ``mbf_tile.lef``                      LEF 5.8          ``make mbf_tile-views``                   every corner and mode
   ``mbf_tile_slow.lib``                 Liberty          ``make mbf_tile-views``                   slow, both modes
   ``mbf_tile_typ.lib``                  Liberty          ``make mbf_tile-views``                   typical, both modes
   ``mbf_tile_fast.lib``                 Liberty          ``make mbf_tile-views``                   fast, both modes
   ``mbf_tile.gds``                      GDSII            ``make mbf_tile-gds``                     layout with kit cells
   ``mbf_tile.v``                        Verilog netlist  sign-off run of ``mbf_tile``              every corner and mode
   ``mbf_tile_<corner>.spef``            SPEF             sign-off run of ``mbf_tile``              its corner
   ``mbf_tile_func.sdc``                 SDC              ``constraints/mbf_tile/func.sdc``         ``func``, every corner
   ``mbf_tile_shift.sdc``                SDC              ``constraints/mbf_tile/shift.sdc``        ``shift``, every corner
   ``mbf_tile_<mode>_<corner>.sdc``      SDC              ``make handoff``                          its mode and corner
   ====================================  ===============  ========================================  ===========================

The abstract and the timing models are written from the routed tile with its
extracted parasitics. Each model is a timing model of the tile's ports, with
the supplies ``VDD`` and ``VSS`` as pins without arcs.

3. Top
======

The files of ``vryheid_mbf`` are listed below, in ``build/handoff/vryheid_mbf``.

.. table:: Top files

   ====================================  ===============  ========================================  ===========================
   file                                  format           made by                                   serves
   ====================================  ===============  ========================================  ===========================
   ``vryheid_mbf.gds``                   GDSII            ``make vryheid_mbf-gds``                  flat layout, DRC and LVS
   ``vryheid_mbf_top.gds``               GDSII            ``make vryheid_mbf-gds-top``              top alone, tile as a cell
   ``vryheid_mbf.v``                     Verilog netlist  sign-off run of ``vryheid_mbf``           every corner and mode
   ``vryheid_mbf_<corner>.spef``         SPEF             sign-off run of ``vryheid_mbf``           its corner
   ``vryheid_mbf_func.sdc``              SDC              ``constraints/vryheid_mbf/func.sdc``      ``func``, every corner
   ``vryheid_mbf_shift.sdc``             SDC              ``constraints/vryheid_mbf/shift.sdc``     ``shift``, every corner
   ``vryheid_mbf_<mode>_<corner>.sdc``   SDC              ``make handoff``                          its mode and corner
   ====================================  ===============  ========================================  ===========================

The flat stream is the one on which DRC and LVS passed. The netlist and the
parasitics of the top hold its own cells and nets, with the four tiles as
instances of ``mbf_tile``. Timing of the block needs the tile's netlist and
parasitics, read into each instance, or its timing model.

The flat, top-alone and tile streams are written from the same routed
databases. The top-alone stream holds ``mbf_tile`` as an empty cell placed
four times, which ``mbf_tile.gds`` fills when both are streamed into one
library. The top-alone and tile streams share the kit's standard cells and
SRAM subcells under the kit's names, and cells of the same name hold the same
geometry, so either copy can be kept. The top's own via cells carry the prefix
``vryheid_mbf_`` to avoid a clash with the tile's via cells.

4. Documents
============

The documents below are handed off with the views.

.. table:: Documents

   ======================  ==========================================
   file                    content
   ======================  ==========================================
   ``handoff.rst``         this list and its checks
   ``interface.rst``       ports, registers and timing at the ports
   ``integration.rst``     clocks, resets, trigger, scan and power
   ``budgets.rst``         tile port budgets and worst contexts
   ======================  ==========================================

The project's constraints source ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, which is not handed off. For each level, mode and corner,
``flow/handoff/sdc_copies.tcl`` writes a copy in which every call is replaced
by the clock and the register clock pin that it returns on the handed-off
netlist and parasitics, so the copy reads without any other Tcl file. A copy
holds only for the layout that it was generated from, and it leaves the
clocks ideal, so they must be propagated as sign-off does.

5. Read-back checks
===================

``make handoff`` fails on a missing file, on a failed read, on any warning or
error that a tool prints, and on the conditions below. The logs are kept in
``build/handoff/checks``.

.. table:: Read-back checks

   ======================  ==========  ======================================================
   check                   tool        fails when
   ======================  ==========  ======================================================
   streams                 KLayout     a stream has another top cell than its own, or a cell
                                       without layout other than the SRAM placeholders, or
                                       the top-alone stream holds tile geometry or does not
                                       place ``mbf_tile`` four times
   tile outline            KLayout     the tile's DIEAREA shape differs from the abstract's
                                       size
   XOR                     KLayout     top-alone and tile streams read into one library
                                       differ from the flat stream on any layer, in
                                       geometry or in labels
   abstract                OpenROAD    ``mbf_tile`` is not a block, or a signal pin has no
                                       shape
   routed top              OpenROAD    the top's DEF does not read with the abstract, or a
                                       tile is not placed four times, fixed and in R0, or a
                                       tile signal pin is unconnected
   timing models           OpenROAD    a model's signal pins differ from the abstract's
   netlists                OpenSTA     an instance has no library cell, or the tile's ports
                                       differ from its model's pins
   parasitics              OpenSTA     a driver with a load has no parasitics
   constraint copies       OpenROAD    a call to ``at_mean_arrival`` is left, or a reference
                                       pin cannot be named and found again
   constraints             OpenSTA     a copy defines no clock, names an object that does
                                       not exist, or gives a worst setup or hold slack that
                                       differs from the sign-off run's
   ======================  ==========  ======================================================

OpenSTA reads each level at each corner in each mode, 12 sessions in all. The
top is linked with the tile's model of the same corner. The XOR compares the
geometry of the whole layout, and the labels cell by cell, because the SRAM
bit cells carry about 25 million labels when flattened.

6. Results
==========

The read-back of the present sign-off outputs gave the results below.

.. table:: Read-back results

   ==========================  ========================================================
   check                       result
   ==========================  ========================================================
   XOR                         38 layers, every layer empty, no label differs
   tile outline                1,800 x 1,379.7 um, equal to the abstract
   abstract                    336 signal pins, each with a shape and a model pin at
                               every corner
   routed top                  four tiles, fixed in R0, every signal pin connected
   parasitics                  every driver annotated, except the eight tile inputs
                               ``dly_code`` bits 0, 1, 8, 9, 16, 17, 24 and 25, which
                               have no load
   constraints                 12 sessions without a warning
   ==========================  ========================================================

Each check was seen to fail on a damaged copy: a tile stream with one Metal2
shape moved by 1 um (12 XOR polygons on layer 10/0), a top-alone stream that
holds the tile's layout, a missing tile stream, an abstract without
``scan_out[1]``, a tile SPEF without one net, an SDC that names a missing
port and a netlist with an unknown cell.
