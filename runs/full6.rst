Full 6: M8 straps in the grid, SIGNOFF PASS
===========================================

Run full6 is the layout with the M8 straps of ``runs/pdn_m8.rst`` (0.15 um, one every 2.7 um,
nets alternating, each between two rails), built by ``make signoff SIGNOFF_FLAGS=--record`` at
commit 909a09d on eight threads from the same netlist as full5 (39,740 cells). Only the grid script changed, so
the flow was redone from the floorplan's grid step. Detailed routing ended with no violation,
and the whole sign-off passed in 14 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 234 s
   PASS  routing      6 of 6 items passed, 436 s
   PASS  gatesim      22 of 22 items passed, 639 s
   PASS  drc          3 of 3 items passed, 688 s
           note: the deck ran on 46 of the die's 230 windows; --seed draws others
           note: 26234 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 768 s
           note: static, with ideal supplies: VDD over its 100 pin shapes on M9; VSS over its 100 pin shapes on M9
   setup/func/SS  0.028251 ns;  hold/func/FF 0.009208 ns
   drop/VDD 1.9194 % (at most 3), 13.4 mV;  drop/VSS 1.8241 % (at most 3), 12.8 mV
   SIGNOFF PASS rebab_foe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks ran on the same routed DEF in the same ``make signoff``: the floorplan
check passed its seven targets (slice registers 0.00 um from their sites, chains whole, supply
wiring on M1, M2, M8 and M9 only), the scan shift passed all eight chains with 7,755 flops, the
four-state reset check passed on the RTL, the synthesized and the routed netlist, and the SLVT
share was 4.72% of 45,512 logic cells.

=====================================  ===============  ===============
Figure                                 full5 (no M8)    full6
=====================================  ===============  ===============
Setup slack, func SS                   +28.4 ps         +28.3 ps
Hold slack, FF                         +8.5 ps          +9.2 ps
Port skew, clk (SS)                    12.4 ps          17.1 ps of 47.1 ps
Clock latency and skew (SS)            236 ps, 20.6 ps  242 ps, 32.1 ps
Clock slew (TT)                        27.5 ps          26.3 ps
IR drop VDD / VSS                      1.55% / 2.07%    1.92% / 1.82%
Placed cells, utilization              45,168, 57.2%    45,512, 57.2%
Power (workload, TT)                   67.15 mW         67.15 mW
Deck markers in stock rules            25,748           26,234
=====================================  ===============  ===============

The clock report of our own script (``make clock-report``) gave, in ps:

.. code-block:: text

   group                      clock   corner  sinks       min      mean       max    skew
   clk registers              clk     ss       7671     239.8     247.8     273.5    33.7
   clk port registers         clk     ss        366     241.2     248.8     263.9    22.7
   clk memories               clk     ss          7     279.9     287.0     296.4    16.4
   fab_clk registers          fab_clk ss         84     120.3     121.5     122.8     2.5
   clk registers              clk     ff       7671     136.2     141.5     152.6    16.4

The deck markers grew by 486 against full5, in the 46 windows that each run drew. The new rules are M8.S.7
and M8.S.8, 254 markers each, the 0.04 um gaps between the M8 straps and the other net's stack
pads, and the rest moved with the placement (M4.S.5 fell by 117, V7.M8.AUX.2 rose by 54). Those
rules are not judged, because stock blocks break them too, and the gaps stand as an open
item. Unchecked: the deck's other 184 windows, and memory timing beyond the typical views.
``runs/signoff.csv`` now holds this run's figures, and ``full6/layout.png`` is the routed
layout.
