Full 7: M9 straps where the grid script means them
==================================================

``add_pdn_stripe`` takes ``-offset`` as a strap's centre line, while the grid script computes each
M9 strap's west edge, so every M9 strap of full6 stood half its width west of its place (the
narrow straps over bank 0 left 0.46 um to the macro's west edge and 1.36 um to its east edge).
The script now adds half the width. The first strap over the capture ring moved from a centre
at 1.99 um to 2.44 um, and pdngen added one more narrow strap in the rail stretch beside the
ring. ``make signoff SIGNOFF_FLAGS=--record`` at commit a67d3de redid the layout from the grid
step on eight threads and ran the whole sign-off in 12 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 234 s
   PASS  drc          3 of 3 items passed, 664 s
           note: the deck ran on 46 of the die's 230 windows; --seed draws others
           note: 27800 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 677 s
   drop/VDD 1.974 % (at most 3), 13.8 mV;  drop/VSS 2.0811 % (at most 3), 14.6 mV
   SIGNOFF PASS rebab_foe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same routed DEF in the same run: the floorplan check
(7 of 7), the scan shift through all eight chains, the four-state reset check on the RTL, the
synthesized and the routed netlist, and the SLVT share (9.02%).

=====================================  ===============  ===============
Figure                                 full6            full7
=====================================  ===============  ===============
Setup slack, func SS                   +28.3 ps         +40.6 ps
Hold slack, FF                         +9.2 ps          +9.1 ps
Port skew, clk (SS)                    17.1 ps          5.8 ps of 47.1 ps
Clock latency and skew (SS)            242 ps, 32.1 ps  232 ps, 34.5 ps
Clock slew (TT)                        26.3 ps          26.8 ps
IR drop VDD / VSS                      1.92% / 1.82%    1.97% / 2.08%
Placed cells, utilization              45,512, 57.2%    45,549, 57.3%
SLVT share                             4.72%            9.02%
Global-route overflow                  0 (15)           0 (8)
Power (workload, TT)                   67.15 mW         67.26 mW
M8.S.7 / M8.S.8 markers (not judged)   254 / 254        292 / 292
=====================================  ===============  ===============

The placement moved with the new grid, and the timing figures with it. The paths of the two
runs were not compared. The clock report of our own script
(``make clock-report``), in ps:

.. code-block:: text

   group                      clock   corner  sinks       min      mean       max    skew
   clk registers              clk     ss       7671     228.6     237.8     263.5    34.9
   clk port registers         clk     ss        366     233.4     236.2     242.6     9.2
   clk memories               clk     ss          7     251.6     270.7     275.6    24.0
   fab_clk registers          fab_clk ss         84     118.6     119.9     120.6     2.1
   clk registers              clk     ff       7671     129.3     135.6     147.2    17.8

Unchecked: the deck's other 184 windows, and memory timing beyond the typical views.
``runs/signoff.csv`` now holds this run's figures, and ``full7/layout.png`` is the routed layout.
