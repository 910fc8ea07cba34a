Full 13: release 3.0 beside releases 1.1, 1.2, 2.0 and 1.3
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 721c4ad beside the
project, with an empty build folder, on eight layout threads. It rebuilt release 1.1 and signed
it off, made release 1.2's change on it and signed that off, built and signed off the 1.25 GHz
grade (release 2.0) and release 1.3, then built and signed off release 3.0, with the project's own
checks on all five layouts. It took 2 h 3 min, with deck draws and other runs sharing the machine
for most of it.

.. code-block:: text

   SIGNOFF PASS rebab_foe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rebab_foe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rebab_foe_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rebab_foe_r13: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rebab_foe_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routed DEFs of release 1.1 (``24d0e215...6df0fc``), release 1.2 (``de6e0cdf...66e2f1``),
release 2.0 (``a41bda75...35bbb97``) and release 1.3 (``29aeb37a...416b85``) have full12's
sha256. Release 3.0's routed DEF has sha256 ``5e878c9a...f5fad0``, byte for byte run c2's, so
``runs/compact/layout.png`` is its picture. The record check is not applicable because the run
wrote the figures: release 3.0's rows of ``runs/signoff.csv`` come from it, and the rows of the
other four came out unchanged.

Release 3.0's goals and drop, from its sign-off:

.. code-block:: text

   PASS  goals        5 of 5 items passed
   die_area_um2            17846 (at most 17846)
   standard_cell_power_mw  17.546 (at most 18.091)
   cell_area_um2           6535.9 (at most 6726.3)
   drop/VDD: 1.0891 % (at most 2.31), 7.62 mV at clkbuf_leaf_38_u_fft__03496_ (77.058, 59.13)
   drop/VSS: 1.1611 % (at most 2.31), 8.13 mV at clkbuf_leaf_50_u_fft__03496_ (89.964, 44.28)

Setup at SS is +26.0 ps (the fourth power's window product) and hold +13.6 ps at FF, +39.6 ps at
SS. Release 3.0's own checks on its routed layout passed in the same run: the floorplan check (7
of 7, core 192.24 x 89.37 um, start utilization 63.68%, 2,752 slice registers at 0.00 um, chains
of 1,095, six of 1,096 and 84), the scan shift through all eight chains (7,755 flops, 48 idle
spare flops left out), the four-state reset check on its RTL, its synthesized netlist and its
layout's netlist, the SLVT share (7.25% of 43,400 cells), the clock report (clk registers 247.4 ps
mean insertion and 22.8 ps skew at SS, 140.9 ps and 16.8 ps at FF), the spare check (480 cells in
24 clusters, 0 problems) and the grid deck check (no M8 or M9 spacing marker). Its supply pins are
its own, so the comparison with release 1.1's is not made for it. Release 1.3's own checks passed
as in full12, with the same figures.

Release bars and views
----------------------

In the same build folder, from a clone of commit eeb9973 (which adds release 3.0's rows to
``runs/signoff.csv`` and, after 721c4ad, changes only records and documents), ``signoff run
signoff/rebab_foe_compact.toml --release --out`` its own folder took 13 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rebab_foe_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` in the full13 clone then wrote the views of releases 1.1, 2.0, 1.3 and 3.0 (GDS,
LEF, netlist, Liberty at SS and FF, SPEF, SDC of each mode at each corner) in 27 minutes beside
that release run, no layout stage being redone. The views checks of all four pass, and the LEF
supply pins of 2.0 and 1.3 equal release 1.1's. Release 3.0's views check:

.. code-block:: text

   DEF: 419 signal pins
   LEF: 364 south pins, 55 west pins, supplies VDD POWER, VSS GROUND
   pin order: 364 south and 55 west pins listed, 1 with a position
   slow model: 419 signal ports, supplies VDD VSS
   fast model: 419 signal ports, supplies VDD VSS
   clock-to-output over 1076 arcs: slow 229.8 to 485.76 ps, fast 123.94 to 269.97 ps
   views check: pass
   views against sign-off: pass

``scripts/supply_pins.py --list`` on release 3.0's LEF gives the 42 M9 supply pins that the
integration notes list.

Not run
-------

Release 1.3's release run was not repeated, since its layout and records are full12's. ``make
views-eco`` (release 1.2's views) was not run again here.
