=====================================
R6 top routing and first sign-off
=====================================

1. Flow
=======

The placed top was taken through its clock trees, hold repair, global and
detailed routing, antenna repair, fill and GDS with the views of the routed
tile (stages of commit b7d7278). The tree builder had put the four tiles and
the two profile SRAMs on one macro tree, whose branch points it moved into
the south margin row, 0.7 ns apart between tiles. The tiles were therefore
taken off the clock for the build and fed by a spine of their own, and each
profile SRAM joined the register tree. Routing ended with 0 router and 0
antenna violations. The flow's own extraction gave setup +0.957 ns at the
slow corner and hold +0.051 ns at the fast corner.

2. Sign-off
===========

The first whole run of ``signoff run signoff/vryheid_mbf.toml`` took about
51 minutes, most of it in ``drc`` (3,043 s), and ended with SIGNOFF FAIL and
26 checks passing. Every layout and timing check passed. The failing lines
were these.

::

   rtl     outputs fail 8 of 219 outputs differ from the RTL: beam_tile[0], ..., scan_out[8] and 3 more
   rtl     registers fail 1326 of 1333 registers' next states differ from the RTL
   equiv   registers fail 1475 of 1482 registers' next states differ from the synthesised netlist
   crossings unlisted/func fail 35 crossings with no [[crossing]] entry: u_apb_slave.req (pclk) to ...
   levels  mbf_tile fail build/signoff/mbf_tile/report.json says FAIL

The configuration had no ``[[inserted]]`` entry for the scan chains that are
stitched after placement, so every register's next state differed while
``scan_en`` was free. The crossing entries named RTL signals that synthesis
had renamed (``u_apb_slave.req``, ``u_registers.apb_ack``,
``u_registers.apb_rdata`` and ``u_registers.apb_error`` are the names in the
netlist). The tile's default sign-off folder held an earlier run of the tile
than the recorded PASS run. All three were faults of the configuration and
were fixed in commit f8714ed.

A run of ``equiv``, ``rtl`` and ``crossings`` alone on the same layout with
the fixed configuration then passed all three. The ``rtl`` differences on
``beam_tile`` and on the ``A_DIN`` pins of one profile bank were not
reported again once the scan chains were declared. Why the undeclared scan
showed on exactly those points was not traced.

.. table:: Routed top at its first sign-off

   ===============================  ===========
   figure                           value
   ===============================  ===========
   setup, func, slow                +0.644 ns
   hold, func, slow                 +0.235 ns
   hold, func, fast                 +0.069 ns
   hold, shift, fast                +0.006 ns
   clock latency, slow              2.452 ns
   clock skew, slow                 0.515 ns
   utilization                      83.0%
   router and DRC markers           0 and 0
   static IR drop                   0.27%
   power, workload                  115 mW
   ===============================  ===========

The sign-off setup slack is 0.31 ns worse than the flow's own figure. The
flow extracts with its own rules and one RC corner, which is why its figures
are listed as estimates.

3. Not checked
==============

The run does not time paths inside the tiles: the top reads the tile's
Liberty model. Flat timing across both levels is run separately (R7).
