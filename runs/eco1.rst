ECO 1: rehearsal of the metal-only change
=========================================

Release 1.1 carries spare cells in the base layers, so that a logic fix found after masks
costs metal only. This run rehearses such a fix on the release layout, run full9. The change
keeps the function. Spare buffer ``spare_19_buf_1`` of the fit's cluster is put into the D
net of ``u_fit.part_high[0]``, between the AND2 that drives it and the register. The change
list is ``eco/rehearsal.txt``. The rehearsal is not released.

On the release layout
---------------------

``make eco`` ran in the clean clone of commit 491727f that built full9, on full9's routed
database, with four threads. It wrote the result as the fill stage of flow variant ``eco``,
and the flow's final report and GDS merge finished it. No base stage was redone. The script
printed:

.. code-block:: text

   ECO: cells taken into service: 1
   ECO:   spare_19_buf_1 BUFx2_ASAP7_75t_L 140940 22950
   ECO: nets routed again: 3
   ECO:   eco_part_high_0
   ECO:   spare_19_low
   ECO:   u_fit._02759_
   ECO: run time 6.4 s

The detailed router left no violation, and the whole target took 35 s. Each check then ran on
its own with ``signoff run signoff/rebab_foe.toml -D variant=eco --only CHECK --out
build/signoff/eco_CHECK`` (``drc`` and ``rtl`` with ``-j 2``):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 251 s
   PASS  equiv        6 of 6 items passed, 89 s
   PASS  rtl          7 of 7 items passed, 619 s
   PASS  lvs          7 of 7 items passed, 213 s
   PASS  routing      6 of 6 items passed, 586 s
   PASS  slack        36 of 36 items passed, 434 s
   figures: period_ns=0.941 setup_slack_ns=0.062358 hold_slack_ns=0.014047
   PASS  drc          3 of 3 items passed, 2704 s
           note: the deck ran on 46 of the die's 230 windows; --seed draws others

A second run, ``--only frozen,placement,bench,gatesim,goals --out build/signoff/eco_goals``,
gave every goal its figure and put the changed netlist through the gate-level simulation:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 87 s
   PASS  bench        15 of 15 items passed, 165 s
   PASS  frozen       6 of 6 items passed, 353 s
   PASS  gatesim      22 of 22 items passed, 589 s
   PASS  goals        7 of 7 items passed, 0 s

=================================  ==============  ==============
Figure                             full9 (base)    ECO 1
=================================  ==============  ==============
Worst setup, func SS               +62.4 ps        +62.4 ps
Worst hold, FF                     +14.0 ps        +14.0 ps
Cells added, removed, moved        --              0, 0, 0
Cells resized                      --              0
Nets rerouted                      --              3
Stage run time                     --              6.4 s (target 35 s)
=================================  ==============  ==============

The frozen check found no change in the base layers, the logic, the pins, their order, the
outline or the clock tree, and counted 3 nets rerouted, exactly the three the script touched.

First try, on the working build
-------------------------------

The stage was first run on the working build ``base3``, whose floorplan was older than the
repair margins of release 1.1 and which therefore differs from full9 (``runs/README.rst``).
The change list was the same and the u_fit cluster had the same number there. This section
is that try, and the two after it cover the script's own checks and what was not run.

We chose the net in a timing run of our own on the base's extracted parasitics at SS and FF,
among u_fit and u_registers registers whose D net has a single load and lies within 8 um of a
spare buffer. It had 646 ps of setup slack and 145 ps of hold slack at SS, 772 ps and 66 ps at
FF, and the register is 6.2 um from the spare. Sign-off's timing of the base agrees within
2 ps (table below). The scratch script of that choice is not kept.

``make eco`` ran ``eco/metal_change.tcl`` on the base's ``6_final.odb`` with four threads,
wrote the result as the fill stage of flow variant ``eco`` and let the flow's final report and
GDS merge finish it. No base stage was redone, and the base's files kept their dates. The
script printed:

.. code-block:: text

   ECO: cells taken into service: 1
   ECO:   spare_19_buf_1 BUFx2_ASAP7_75t_L 143370 23220
   ECO: nets routed again: 3
   ECO:   eco_part_high_0
   ECO:   spare_19_low
   ECO:   u_fit._02759_
   ECO: run time 7.0 s

The global router took 0.7 s to open its incremental session and 1.6 s to route the three
nets, and detailed routing took 1.9 s, with no violation left. The whole target took 38 s, of which the final report took 12 s and the GDS merge 15 s.

Sign-off of the first try
~~~~~~~~~~~~~~~~~~~~~~~~~

Each check ran on its own with
``signoff run signoff/rebab_foe.toml -D variant=eco --only CHECK --out build/signoff/eco_CHECK``
(``drc`` with ``-j 2``). The frozen check compares the change with the base's routed DEF.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2328 s
           note: the deck ran on 46 of the die's 230 windows; --seed draws others
           note: 27612 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  frozen       6 of 6 items passed, 194 s
   ERROR goals        4 of 7 items passed, 0 s
           error bench_round_cycles: this run measured no figure bench_round_cycles; ...
   PASS  equiv        6 of 6 items passed, 72 s
   PASS  lvs          7 of 7 items passed, 203 s
   PASS  routing      6 of 6 items passed, 429 s
   PASS  rtl          7 of 7 items passed, 565 s
           note: not a full proof: 1018 of 24255 compare points rest on 20000 random cycles (...)
   PASS  slack        36 of 36 items passed, 275 s
   figures: period_ns=0.941 setup_slack_ns=0.067416 hold_slack_ns=0.014391

The goals that failed to run are the three of the locked limits (round cycles, NCO latency and
die area), whose figures come from checks that a run of ``frozen,goals`` leaves out. The four
goals of the change passed: cells added, removed, moved and resized are all 0. The frozen check
counted 3 nets rerouted, exactly the three that the script touched.

The same two checks were seen to fail on a layout that is no metal-only change of this base.
Pointed at the scratch change on release 1.0 described below (``-D eco=...``), frozen failed
``base_layers``, ``logic`` and ``clock_tree``, and the four goals of the change failed with
1,160 cells added, 5,278 removed, 37,197 moved and 8,658 resized.

One of the deck's 46 windows (x 143.64 to 159.08 um, y 17.55 to 28.35 um) holds the register
and most of the new wiring. The spare itself ends at x = 143.64 um, on the window's west edge, so
its pins and the first stretch of the rerouted nets were not seen by the deck. The router left
no violation there, and the GDS matched the database wire for wire.

The base's slack was taken with the same command on the base (``--only slack``,
``build/signoff/eco_base_slack``). Slack is in ps, at the changed register and worst over the
block:

===================================  ==========  ==========
Figure                               Base        ECO 1
===================================  ==========  ==========
``part_high[0]/D`` setup, SS         +647.5      +619.7
``part_high[0]/D`` setup, FF         +772.5      +758.0
``part_high[0]/D`` hold, SS          +144.8      +169.7
``part_high[0]/D`` hold, FF          +66.0       +78.8
Worst setup, func SS                 +67.4       +67.4
Worst hold, func FF                  +14.4       +14.4
Cells added, removed, moved          --          0, 0, 0
Nets rerouted                        --          3
===================================  ==========  ==========

The buffer costs 28 ps of setup at SS and adds 25 ps of hold there, and leaves the worst paths
of the block as they were.

Checks of the script
--------------------

Before the spare base existed, the script was tried on a scratch copy of release 1.0's routed
database, in which a buffer, an inverter and a tie cell had been put in place of one DECAPx6
fill cell by a scratch script that is not kept. A like edit there, the spare buffer put into the
D net of ``u_fit.feed_square[3]``, rerouted 3 nets, and the frozen check against that copy passed
with 0 cells added. A list with only ``reroute`` of one net routed that net again and nothing
else. On the same copy, each of these change lists stopped the run with an error
that names the line, and no fill stage was written: an instance, a pin and a net that do not
exist, ``use`` on a cell that is not named as a spare, ``use`` on the tie cell (its output
drives the tie net), ``connect`` on a spare that is still dont-touch, a line with one word too
many, and a buffer output put on a net that already has a driver.

Not run or not shown
--------------------

* The whole sign-off was not run on the change. On the release layout the checks listed above
  ran, the gate-level simulation among them. Power, drop, mutants, coverage, structure,
  crossings, clocks and the SDC checks were not run on it.
* None of the 46 windows of sign-off's deck draw on the change covered the spare, the register
  or the wires between them. In their place our own check ``scripts/eco_deck.py`` (``make
  eco-deck``) ran the platform's deck on the same 15.4 by 18.6 um clip around the instances
  that the change list names, once in the base's GDS and once in the change's. Both clips hold
  3,839 markers of the rules that stock blocks break too, and the change adds none and removes
  none, though the clips differ on M2 to M5 and their vias. The check is seen to fail on the
  change's clip with an M3 square under the minimum width planted at its centre
  (``--self-test``). It compares marker against marker, so a new marker of any rule fails it,
  and it sees nothing outside the clip. The check was removed in release 1.2, since it ran a copy
  of a check that sign-off makes, and sign-off's own draws with other seeds took its place
  (``full10.rst``).
* The script's second try after DRT-1231 (a pin without an access point on a net the list did
  not touch) never ran, since the router finished at its first try. It reads the net names from
  the error message, and that message was not seen.
* The rehearsal takes no spare flip-flop into service, so a new clock sink, which the frozen
  ``clock_tree`` item would report, was not tried.
