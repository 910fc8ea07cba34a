Route 3: first sign-off of the routed layout
============================================

Run ``route3`` is route2 with a clock buffer for each memory. Its DEF and GDS went through
``signoff run signoff/rebab_foe.toml --only timing,layout -D layout=build/layout/route3/rebab_foe``
(about 10 minutes). Every check of the two groups passed on its own items, and each printed
only that its pending row no longer covers a failure, except the drop on VSS:

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 512 s
           fail drop/VSS: 7.4294 % (at most 3), 52 mV at memory_clock_buffer_6 (43.146, 55.08)
   setup/func/SS  0.023522 ns, u_fourth_power.window_imag_high[7]$_DFF_P_/QN to u_fourth_power.fp_im[15]$_DFF_P_/D
   hold/func/FF   0.009077 ns
   port_skew/func/SS/clk  0.017472 ns (at most 0.04705), 0 of 374 port registers over
   slew/func/TT   28.497 ps (at most 60), 0 of 7755 pins over

The VDD drop passed at 2.94% (20.6 mV in the FFT rows at x = 73 um), too close to the limit. The
VSS drop failed east of the delay macros. The grid's M9 strap at x = 30 um was dropped there
because it crowded the delay-macro column, and the next VSS strap stood at x = 70 um, so the VSS
rails between x = 42 and 70 um were fed from their east end alone. The power check read 67 mW, of
which 48 mW is the memories' Liberty power.

The grid script now spreads the straps over each stretch of rails between two macro columns,
with a strap of each net at both ends of the stretch, and the strap pitch went from 40 to 30 um
for each net. Route 4 tried the first form of that change.

===============================  ==============================
Sign-off figure                  route3
===============================  ==============================
Setup slack, func SS             +23.5 ps
Hold slack, worst (func FF)      +9.1 ps
Port skew, clk (SS)              17.5 ps of 47.1 ps allowed
Router violations                0
Wire length                      262,615 um
Power                            67.2 mW
IR drop VDD / VSS                2.94% / 7.43%
Cell area (no fill or taps)      6,744.6 um2, utilization 57.5%
===============================  ==============================

Unchecked: the function, logic and decks groups were not run on route3, and its netlist came
from RTL that has since changed.
