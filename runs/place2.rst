Trial netlist through detailed placement
========================================

Run ``place2`` took the netlist of the complete RTL (39,632 cells, an earlier
synthesis than ``synth1`` with the same units) through the floorplan, the scan
swap, global placement with the bit-sliced registers fixed, scan stitching and
detailed placement (``make place``, four threads, about 70 s).

===========================================  ==================
Figure                                       Value
===========================================  ==================
Core                                         224.10 x 89.64 um
Utilization at the floorplan (cells, macros) 54.4 %
Utilization after detailed placement         55.8 %
Instances after detailed placement           45,046
WNS / TNS at SS (ideal clocks)               -8.03 ps / -13.21 ps
Global placement overflow                    0.0997
Slice registers off their site               0 of 2,752
Scan chains                                  0 to 6 about 1,096 flops each, 7 has 83
===========================================  ==================

The core is lower than 90 um, so the capture RAM stands in the south-west
corner and the input registers sit east of it, as the plan foresees for a low
core. The timing target for the trial netlist (WNS no worse than -47 ps, 5% of
the period) is met. The worst path ran from the fourth-power window weight to
the windowed product.

The power grid has no M8 straps: pdngen stopped with PDN-0179 ("Unable to
repair all channels") on every variant with an M8 layer that we tried, so the
macro grids join their M4 stripes straight to M9 straps within each macro's
width. This is open against the plan, which asks for M8 horizontal straps.
