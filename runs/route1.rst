Route 1: first clock tree and routed layout
===========================================

Run ``route1`` took the synthesized netlist of 07:11 (a frozen copy in the run folder) from the
floorplan to detailed routing with eight threads (``make layout-route LAYOUT_WORK=build/layout/route1
LAYOUT_THREADS=8``). The tree was built by the stock tree builder from the ``clk`` pin with
``-max_skew 30`` and BUFx12, BUFx8 and BUFx4 cells, the memories' nine clock pins were taken off
the clock before the tree and put on the nearest ungated leaf after it, and repair ran against
the constraints read again behind the tree.

The tree came out balanced, gated branches included:

.. code-block:: text

   [INFO CTS-0901]  Latency 263.9 - 273.6 ps, skew 9.7 ps, largest slew at a register 45.3 ps, wire 9365 um
   [INFO CTS-0901]  Latency 134.4 - 136.2 ps, skew 1.8 ps, largest slew at a register 28.5 ps, wire 252 um

Port buffers
------------

The first global route reported output ports without a buffer. Scan stitching joins ``scan_in``
straight to the first flop of a chain and ``scan_out`` to the QN of the last, and sign-off's
electrical check wants a buffer or inverter at every port that switches. The clock-tree hook now
puts a BUFx2 on each such port (twelve of them) and tells later repairs to keep every port
buffer.

Detailed routing
----------------

Detailed routing ended with 268 violations, all on M4, and the router gave up because the count
no longer fell:

.. code-block:: text

   Violations left: 91 Metal Spacing on M4, 89 Lef58SpacingEndOfLine on M4, 45 Corner Spacing on M4, 43 Lef58EolKeepOut on M4.
   violation type: Corner Spacing
           srcs: net:u_fft._03434_ net:VDD
           bbox = (41.1980, 57.4800) - (41.2210, 57.5040) on Layer M4

Of these, 266 lie on the pin edge of the two delay macros (x = 41.2 um). The two-port macro
abstract draws every signal pin as a 24 nm square on M4 right at the edge, one track from the end
of an M4 supply stripe. The router dropped a V4 via straight onto such a pin, and the via's M4
landing broke corner and end-of-line spacing to the stripe. The other two sat where bank 0 and
bank 2 abutted: the lowest read-data pin of bank 0 lies one track above its bottom edge, and the
via onto it reached into bank 2.

We tried the fix on the global routes of this run in a scratch session first. An M5 routing
blockage three tracks wide along the delay macros' pin edge, which keeps the via off the pin and
the pin on M4 until it has left the macro, took the count from 268 to 2, the two at the bank
seam. The layout now has that blockage (global-route hook) and banks 2 and 3 stand four M4
tracks below banks 0 and 1 (macro placement).

=======================================  ==================  ==================
Figure                                   route1              route2
=======================================  ==================  ==================
Router violations after detailed route   268                 0
Setup WNS at global route (SS)           +9.9 ps             +14.0 ps
Hold WNS at global route                 +10.0 ps            +10.0 ps
Gcell edges over adjusted capacity       127, all with free  95, all with free
                                         tracks              tracks
Cell and macro area                      11,641 um2 (58.0%)  11,698 um2 (58.2%)
=======================================  ==================  ==================

Unchecked: this run had no final stage and no sign-off run. The floorplan check's scan-chain
trace failed on the global-routed DEF because repair had put inverter pairs on some scan paths,
which the trace does not follow. A copy of the check that follows inverters found all eight
chains whole (1,095 to 1,096 flops on ``clk``, 84 on ``fab_clk``).
