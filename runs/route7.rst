Route 7: five columns of cuts in the supply stacks
==================================================

Run ``route7`` is route6 with every supply via stack limited to five columns of cuts
(``add_pdn_connect -max_columns 5``), so that no pad on M3 to M8 is wider than the deck's
640 nm across M7. Whole sign-off (``--out build/signoff/full2 --record``) cleared M7.W.2 but
failed two new items:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 774 s
           rule/M5.W.3: 1305 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
           at (106.18, 80.97) in rebab_foe, (106.18, 81.03) in rebab_foe ... ; stock blocks have none
   OPEN  ir           1 of 2 items passed, 852 s
           fail drop/VDD: 3.2179 % (at most 3), 22.5 mV at u_fft.u_stage0.u_bf2.g_ram.u_delay.g_64.u_memory.u_macro (37.174, 43.008)

Five columns of cuts make the M5 pads 0.480 um wide, twenty times the 24 nm minimum width of
M5. In a scratch session on this floorplan we measured the pads for four to seven columns
(0.366, 0.480, 0.594 and 0.708 um on M5, and 0.374 to 0.716 um on M7). The VDD drop rose at the
64x64 delay macro, which takes all its current through the stacks under one VDD strap: with
fewer cuts each stack has more resistance. At 14 columns (route6) the same point read 2.76%.

The stacks now keep their full arrays up to M4, where route6 showed no marker, and are split into
single cuts 0.228 um apart on M5 to M8, which leaves pads of 32 to 54 nm that stand apart.
Run route8 has that grid.

================================  ===============  ===============
Sign-off figure                   route6 (full1)   route7 (full2)
================================  ===============  ===============
Setup slack, func SS              +37.8 ps         +27.9 ps
Hold slack, worst (func FF)       +7.1 ps          +5.9 ps
Port skew, clk (SS)               18.1 ps          10.6 ps
IR drop VDD / VSS                 2.76% / 1.83%    3.22% / 2.21%
DRC rules failed                  M7.W.2 (679)     M5.W.3 (1305)
Gcell edges over adjusted cap.    59               1
Power                             67.4 mW          67.1 mW
================================  ===============  ===============

The gate-level start from all ones failed as in route6. Every other check passed on its own
items.
