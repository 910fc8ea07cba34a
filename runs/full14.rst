Full 14: release 3.1 beside releases 1.1, 1.2, 2.0, 1.3 and 3.0
===============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 65e503b beside the
project, with an empty build folder, on eight layout threads. It rebuilt release 1.1 and signed
it off, made release 1.2's change on it and signed that off, built and signed off the 1.25 GHz
grade (release 2.0), release 1.3 and release 3.0, then built and signed off release 3.1, with the
project's own checks on all six layouts. It took 2 h 15 min, with a CI run, deck draws and views
sharing the machine for most of it.

.. code-block:: text

   SIGNOFF PASS rebab_foe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rebab_foe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rebab_foe_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rebab_foe_r13: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rebab_foe_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rebab_foe_sixmacro: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routed DEFs of release 1.1 (``24d0e215...6df0fc``), release 1.2 (``de6e0cdf...66e2f1``),
release 2.0 (``a41bda75...35bbb97``), release 1.3 (``29aeb37a...416b85``) and release 3.0
(``5e878c9a...f5fad0``) have full13's sha256. Release 3.1's routed DEF has sha256
``808983d2...dbfd73``, byte for byte run s4's. The record check is not applicable because the
run wrote the figures: release 3.1's rows of ``runs/signoff.csv`` come from it, and the rows of
the other five came out unchanged.

Release 3.1's goals and drop, from its sign-off:

.. code-block:: text

   PASS  goals        6 of 6 items passed
   die_area_um2            17846 (at most 17846)
   standard_cell_power_mw  17.995 (at most 18.091)
   cell_area_um2           6598.8 (at most 6726.3)
   power_mw                57.887 (at most 60)
   drop/VDD: 1.3771 % (at most 2.31), 9.64 mV at clkbuf_leaf_50_u_fft__03493_ (75.438, 65.61)
   drop/VSS: 1.3309 % (at most 2.31), 9.32 mV at clkbuf_leaf_17_u_fft__03493_ (62.154, 50.76)

Setup at SS is +35.2 ps (the fourth power's ``sample_i[1]`` to ``square_difference[16]``) and
hold +13.1 ps at FF (a scan hop in FFT stage 1), +41.9 ps at SS. Port skew is 13.3 ps at SS
against 47.1 ps. The mutant draw caught 29 of 30 (96.7%) and 19 of 20 in control logic (95.0%);
22 and 98 survive, as in every release. Release 3.1's own checks on its routed layout passed in
the same run: the floorplan check (7 of 7, core 192.24 x 89.37 um, start utilization 62.55%,
2,816 slice registers at 0.00 um, chains of 1,104 and 1,105 and 84), the scan shift through all
eight chains (7,816 flops, 50 idle spare flops left out), the four-state reset check on its RTL,
its synthesized netlist and its layout's netlist, the SLVT share (7.44% of 43,719 cells), the
clock report (clk registers 256.5 ps mean insertion and 19.5 ps skew at SS, 144.6 ps and 14.6 ps
at FF), the spare check (500 cells in 25 clusters, 0 problems), the grid deck check (no M8 or M9
spacing marker) and the supply pins against release 3.0's routed DEF (42 shapes and the die
equal).

After the run
-------------

Commit 65e503b did not yet compare release 3.1's signal pins with release 3.0's, and its
constraints listed the 64x64 in the memory derate for every part, which CI's placed-design check
refused for release 3.1 on a clean clone (pattern matched nothing). The commits after it add
``scripts/signal_pins.py`` to ``make``, name only the part's own memories in that derate (the
same three memories take the same derate; only the derate on the unused 64x64 library cell,
which sign-off had read, is gone) and add records and documents. ``scripts/signal_pins.py`` on full14's layouts: release 3.1's 419 signal pins equal
release 3.0's in the routed DEFs, and its self-test fails on a moved and on a missing pin. Run s5
rebuilt release 3.1 at commit 0dd9c66 in another build folder and gave the same routed DEF
(``808983d2...dbfd73``). The edits to the constraints after 65e503b lie inside branches for
release 3.1 only, so releases 1.1 to 3.0 read the same commands; they were not rebuilt at the
later commit.

Release bars and views
----------------------

In the same build folder, from a clone of commit f631455 (which adds release 3.1's recorded
figures and, after 65e503b, the signal pin comparison and the derate fix above), ``signoff run
signoff/rebab_foe_sixmacro.toml --release --out`` its own folder took 15 minutes on full14's
release 3.1 layout, with the constraints of that commit:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rebab_foe_sixmacro: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal full14's. ``make views`` in the full14 clone (commit 65e503b) wrote and checked
the views of releases 1.1, 1.2 (``build/views/eco``, last built in run full10), 2.0, 1.3
and 3.0: LEF pins against the DEF and the pin-order file, models against sign-off, and
the supply pins of 2.0 and 1.3 against 1.1's, all passing. Release 3.1's views check failed
there: sign-off had read the 65e503b constraints' derate on the 64x64's library cell, which the
views, written with release 3.1's three memories loaded, do not have (two constraints missing in
each of the four mode and corner files). That is the derate fixed in 0dd9c66. In the clone of commit f631455, ``make views-sixmacro
VIEWS_SIGNOFF=build/signoff/release_sixmacro`` then wrote release 3.1's views from the same routed
DEF with that commit's constraints and checked them against the release run: LEF pins against the
DEF and the pin-order file, models against sign-off (views against sign-off: pass), the LEF's 42
supply shapes and 419 signal pins equal to release 3.0's LEF, and both comparisons' self-tests
failing on a moved strap or pin. A whole ``make views`` at that commit was not run.
