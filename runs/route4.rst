Route 4: strap pairs beside the macro columns
=============================================

Run ``route4`` is route3 with the first form of the grid change: a 30 um strap pitch for each
net, and a pair of straps (VDD and VSS, 1 um apart) just outside each macro column, beyond the
pin strip on its pin side. ``signoff run ... --only layout`` still failed the drop on VSS, now in
the accumulator slices beside the west bank column:

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 514 s
           fail drop/VSS: 4.6143 % (at most 3), 32.3 mV at u_accumulator._3845_ (180.279, 49.14)
           drop/VDD: 2.7593 % (at most 3), 19.3 mV at u_fft.u_stage0.u_bf2.g_ram.u_delay.g_64.u_memory.u_macro (37.066, 43.008)

Listing the M9 straps of the DEF showed that every VSS strap of a pair was missing. pdngen drops
a strap without any message when it stands 1 or 2 um from a strap of the other net, and keeps it
at 4 um (tried on this run's floorplan in a scratch session). With the pair's VSS strap gone, and
the regular VSS strap near x = 175 um dropped because it crowded the pair, the VSS rails west of
the banks were fed from x = 146 and 193 um only.

The grid script now keeps every two straps at least 4 um apart, and spreads the straps over each
stretch of rails between two columns: a pair at each end of the stretch and the rest evenly
between, at most 15 um apart, alternating VDD and VSS. Run route6 has that grid.

=================================  ===============  ===============
Figure                             route3           route4
=================================  ===============  ===============
M9 straps, VDD / VSS               10 / 9 pins      12 / 10 pins
IR drop VDD (sign-off)             2.94%            2.76%
IR drop VSS (sign-off)             7.43%            4.61%
Setup WNS, SS (flow RC)            +13.7 ps         +36.0 ps
Hold WNS, FF (flow RC)             +9.4 ps          +8.6 ps
Router violations                  0                0
=================================  ===============  ===============

Unchecked: only the layout group was run on route4.
