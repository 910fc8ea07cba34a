Full 12: release 1.3 beside releases 1.1, 1.2 and 2.0
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 0348898 beside the
project, with an empty build folder, on eight layout threads. It rebuilt release 1.1 and signed
it off, made release 1.2's change on it and signed that off, built and signed off the 1.25 GHz
grade (release 2.0), then built and signed off release 1.3, with the project's own checks on all
four layouts. It took 44 minutes.

.. code-block:: text

   SIGNOFF PASS rebab_foe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rebab_foe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rebab_foe_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rebab_foe_r13: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routed DEFs of release 1.1 (``24d0e215...6df0fc``), release 1.2 (``de6e0cdf...66e2f1``) and
release 2.0 (``a41bda75...35bbb97``) have full11's sha256. Release 1.3's routed DEF has sha256
``29aeb37a...416b85``, byte for byte run r13e's, so ``runs/r13/layout.png`` is its picture. The
record check is not applicable because the run wrote the figures: release 1.3's rows of
``runs/signoff.csv`` come from it, and the rows of the other three came out unchanged.

Release 1.3's goals, from its sign-off's goals check:

.. code-block:: text

   PASS  goals        5 of 5 items passed
   standard_cell_power_mw  17.665 (at most 18.091)
   cell_area_um2           6578.9 (at most 6726.3)
   drop/VDD: 2.1154 % (at most 3), 14.8 mV at clkbuf_leaf_32_u_fft__03496_ (82.89, 47.79)
   drop/VSS: 1.9813 % (at most 3), 13.9 mV at u_accumulator._3325_ (179.631, 49.68)

Setup at SS is +38.5 ps (FFT stage 2 twiddle product) and hold +10.5 ps at FF, +40.0 ps at SS.
Release 1.2 in the same run: 67.845 mW, of which standard cells 20.101 mW
(``scripts/power_breakdown.py`` on its sign-off folder), and 7,080.33 um2 of cells.

Release 1.3's own checks on its routed layout passed in the same run: the floorplan check (7 of
7, start utilization 54.58%, 2,752 slice registers at 0.00 um, chains of 1,095, six of 1,096 and
84), the scan shift through all eight chains (7,755 flops, 48 idle spare flops left out, no
mismatch), the four-state reset check on its RTL, its synthesized netlist and its layout's
netlist, the SLVT share (7.93% of 44,047 cells), the clock report (clk registers 239.5 ps mean
insertion and 16.4 ps skew at SS, 136.8 ps and 15.6 ps at FF), the spare check (480 cells in 24
clusters, 0 problems), the grid deck check (no M8 or M9 spacing marker) and the supply-pin check
(45 M9 shapes and the die equal to release 1.1's).

Release bars and views
----------------------

In the same build folder, with the clone moved on to commit a1745d1 (which adds release 1.3's
rows to ``runs/signoff.csv``, and after 0348898 changes only the formal checks, the placed
check's reading of reset buffers, records and documents, none of them a layout input),
``signoff run signoff/rebab_foe_r13.toml --release --out`` its own folder took 9 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rebab_foe_r13: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` then wrote the views of releases 1.1, 2.0 and 1.3 (GDS, LEF, netlist, Liberty at
SS and FF, SPEF, SDC of each mode at each corner) in 9 min 32 s, no layout stage being redone.
Release 1.3's views check:

.. code-block:: text

   DEF: 419 signal pins
   LEF: 364 south pins, 55 west pins, supplies VDD POWER, VSS GROUND
   slow model: 419 signal ports, supplies VDD VSS
   fast model: 419 signal ports, supplies VDD VSS
   clock-to-output over 1076 arcs: slow 256.21 to 471.24 ps, fast 142.62 to 251.56 ps
   views check: pass
   views against sign-off: pass
   supply_pins: PASS: 45 supply shapes on M9 and the die are equal

Not run
-------

Deck draws other than sign-off's own (46 of 230 windows) were not made on release 1.3.
``make views-eco`` (release 1.2's views) was not run again here.
