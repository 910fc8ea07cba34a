Full 5: the layout rebuilt from a clean build folder
====================================================

The repository's history was started again at commit acce45d, and the build folder was empty
on the machine that ran this. ``make signoff SIGNOFF_FLAGS=--record`` at commit 431a7f1
synthesized the RTL of the freeze (commit 2370a67), built the layout on eight threads from the
floorplan to the GDS, and ran the whole sign-off in 21 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 340 s
   PASS  gatesim      22 of 22 items passed, 816 s
   PASS  mutants      2 of 2 items passed, 1071 s
           note: survivor 22 (all): rtl/foe_clock_gate.sv:14: u_fit.u_clock_gate.enable stuck at 1 ...
           note: survivor 24 (all): rtl/foe_rf_64x64.sv:23: ... inverted at pin wclk of ... g_64.u_memory.u_macro
           note: survivor 97 (control): rtl/foe_peak.sv:327: ... stuck at 1 ..., in the logic of u_peak.est_zero
   PASS  drc          3 of 3 items passed, 1125 s
   PASS  ir           2 of 2 items passed, 1224 s
   SIGNOFF PASS rebab_foe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals that of full4 on route9: 39,740 synthesized cells, setup slack +28.434 ps,
hold slack +8.546 ps, 67.154 mW, 260,060 um of wire and 6,674.3 um2 of cells. The bench now
prints an NCO latency of 111 cycles, and ``--record`` wrote it to ``runs/signoff.csv``.

A first whole run on the same layout failed the design check. The bench then held checks that
were bound into the kit's clock gate and the memory macros, to catch survivors 22 and 24 (a clock
gate left open while idle, a memory clock pin out of phase with ``clk``):

.. code-block:: text

   FAIL  design       13 of 14 items passed, 97 s
           fail bench/inside: 7 places where the bench reaches inside the design: tb/rebab_foe_tb.sv:972 bind ICGx2_ASAP7_75t_L, ...

The bench may only use the design's ports, so the checks were taken back and both mutants stay
survivors (``signoff/pending``). The project's own checks were stopped before they ran on this
layout, because the grid with M8 straps came next. They ran on full6.
