Full 4: SIGNOFF PASS on route9
==============================

With the pending rows that route9 no longer needed removed (commit 27f4364), the whole
sign-off ran once more on the layout that ``make layout-final`` hands over, which is byte-identical
to run route9's: ``signoff run signoff/rebab_foe.toml --record --out build/signoff/full4``, in
16 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 289 s
   PASS  gatesim      22 of 22 items passed, 698 s
   PASS  drc          3 of 3 items passed, 774 s
           note: the deck ran on 46 of the die's 230 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 928 s
   PASS  rtl          7 of 7 items passed, 969 s
   SIGNOFF PASS rebab_foe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures equal full3's (setup +28.4 ps, hold +8.5 ps, drop 2.07% on the worse rail, port skew
12.4 ps, 45,168 placed cells, 67.15 mW). The bench in this run still took T_LAST as 799 and
printed a latency of 112 cycles; with T_LAST from the specification (800) the bench prints 111.

Two surviving mutants were noted and the mutant bars were met: the fit's clock-gate enable
stuck at 1, and the write clock of the 64-deep delay memory inverted. Unchecked by this run: the
deck's other 184 windows, memory timing beyond the typical views, and the plan's M8 straps,
which the grid does not have (``pdn_m8.rst``).

The project's own checks ran on the same routed layout (``make checks
CHECK_DEF=build/layout/rebab_foe.def``) and passed:

.. code-block:: text

   scan_shift: PASS, 7755 flops on 8 chains
   reset_xcheck: PASS on rtl, on build/synth/rebab_foe.v and on the routed netlist
   vt_share: PASS: SLVT 8.58% of cells, limit 25%
   group                   clock   corner  sinks   min    mean   max    skew (ps)
   clk registers           clk     ss      7671    236.1  241.7  256.7  20.6
   clk port registers      clk     ss       366    236.9  246.4  249.3  12.3
   clk memories            clk     ss         7    264.3  271.2  283.7  19.4
   fab_clk registers       fab_clk ss        84    120.5  121.4  122.2   1.7
   clk registers           clk     ff      7671    132.7  137.3  147.5  14.8

``scripts/check_floorplan.py`` passed its seven targets on the routed DEF, with every slice
register 0.00 um from its site and the eight chains traced whole.
