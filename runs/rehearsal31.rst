Rehearsal 3.1: a metal-only change on release 3.1
=================================================

Release 3.1 carries 500 spare cells in 25 clusters. This run rehearses a metal-only change on
its routed layout with the project's own change stage, under the same frozen-base sign-off that
release 1.2 had on release 1.1. The change keeps the function and takes three spares of two
clusters in two fields into service:

* FFT field (x 31.8 to 100.8 um, 62.3% dense at placement, the densest field): buffer
  ``spare_02_buf_0`` of grid cluster 02 into the D net of
  ``u_fft.u_stage3.u_bf1.g_flops.delay_re[1][14]``, 2.2 um from the cluster's centre.
* Accumulator, peak and fit field: inverter pair ``spare_21_inv_0``, ``spare_21_inv_1`` of the
  peak's cluster 21 into the D net of ``u_peak.g_divider[0].u_divider.divisor_held[2]``, 2.0 um
  from the cluster's centre.

The change list is ``eco/rehearsal_sixmacro.txt``. The rehearsal is not released. ``make
rehearsal-sixmacro`` rebuilds all of it from committed files: release 3.1's routed layout where
it is missing, the change, its whole sign-off with the change variant of release 3.1's
configuration (``signoff run signoff/rebab_foe_sixmacro.toml -D variant=eco --out
build/signoff/rebab_foe_sixmacro-eco``) and the project's own checks on the changed layout.

Choice of the nets
------------------

``scripts/eco_candidates.tcl`` (openroad) listed the registers within 12 um of the centres of
clusters 02, 08, 09, 12, 15, 20 and 21 whose D net has one load, with the setup and hold slack
at D on sign-off's extracted parasitics of run full14 (SS and FF, func mode). Of those with more
than 150 ps of setup at both corners and more than 12 ps of hold at FF, the two nearest their
cluster were taken: one in cluster 02, whose registers are FFT stage 3's, and one in cluster
21, whose are the peak's dividers. The same script on the changed layout, with the
parasitics of its first sign-off (below), gave the slack after the change:

=================================================  ======  ========  =======  ========  =======
Register (D pin)                                   Change  Setup SS  Hold SS  Setup FF  Hold FF
=================================================  ======  ========  =======  ========  =======
``u_fft.u_stage3.u_bf1.g_flops.delay_re[1][14]``   before  759       82       840       32
                                                   after   734       104      827       43
``u_peak.g_divider[0].u_divider.divisor_held[2]``  before  408       143      671       58
                                                   after   386       160      660       67
=================================================  ======  ========  =======  ========  =======

Slack in ps. Both paths stay hundreds of picoseconds from the worst, so the block's worst
slack does not move.

The change
----------

The base is run full14's release 3.1 (routed DEF ``808983d2...dbfd73``, the same as runs s4 and
s5), in a working copy of full14's build folder. ``make GRADE=sixmacro eco`` ran at commit
f4911e0 with four threads, wrote the result as the fill stage of flow variant ``eco`` in
release 3.1's layout folder, and the flow's final report and GDS merge finished it. No stage of
release 3.1 was redone. The script printed:

.. code-block:: text

   ECO: cells taken into service: 3
   ECO:   spare_02_buf_0 BUFx2_ASAP7_75t_L 67446 18630
   ECO:   spare_21_inv_0 INVx1_ASAP7_75t_L 122526 51840
   ECO:   spare_21_inv_1 INVx1_ASAP7_75t_L 122742 52110
   ECO: nets routed again: 7
   ECO:   eco_fft_delay_re_1_14
   ECO:   eco_peak_divisor_2
   ECO:   eco_peak_divisor_2_n
   ECO:   spare_02_low
   ECO:   spare_21_low
   ECO:   u_fft._03978_
   ECO:   u_peak._04721_
   ECO: run time 6.6 s

The detailed router found 3 violations in its first pass and none after the second. The whole
target took 37 s. The changed DEF's sha256 is ``6e1df9ea...563dbf2``.

Sign-off
--------

The first whole sign-off (``make rehearsal-sixmacro``) passed every check but ``record``, since
``runs/signoff.csv`` had no row for ``rebab_foe_sixmacro-eco`` yet. The second, with
``SIGNOFF_FLAGS=--record``, wrote the rows and ended:

.. code-block:: text

   SIGNOFF PASS rebab_foe_sixmacro-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  frozen       6 of 6 items passed       base_layers, logic, pins, pin_order, outline,
                                                clock_tree: 0 changes each
   PASS  equiv        6 of 6 items passed       7816 of 7816 registers and 261 of 261 outputs
                                                proved equal to release 3.1's synthesized netlist
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed       0 of 47360 signal nets open, 0 violations
   PASS  drc          3 of 3 items passed       40 of the die's 200 windows; 43089 markers in
                                                15 rules that are not judged
   PASS  ir           2 of 2 items passed       VDD 1.3771%, VSS 1.3309% (at most 2.31)
   PASS  goals        10 of 10 items passed     cells added, removed, moved, resized: 0, 0, 0, 0

==================================  ==================  ==================
Figure                              full14 (3.1)        Rehearsal
==================================  ==================  ==================
Worst setup, SS                     +35.2 ps            +35.2 ps
Worst hold, FF                      +13.1 ps            +13.1 ps
Power (workload, TT)                57.887 mW           57.888 mW
Standard-cell power                 17.995 mW           17.995 mW
Drop, VDD and VSS                   1.38%, 1.33%        1.38%, 1.33%
Wire length                         249,443 um          249,454 um
Cells added, removed, moved         --                  0, 0, 0
Cells resized                       --                  0
Nets rerouted                       --                  8
==================================  ==================  ==================

The frozen check counted 8 nets rerouted: the 7 that the script touched and ``net631``, an
accumulator net of 34 um whose M2 to M4 wiring beside ``spare_21_inv_1`` the detailed router
moved by 0.18 um to make room. Its pins did not change.

Deck draws
----------

Sign-off's deck runs on 40 of the die's 200 windows, chosen by the seed. The draws of release
3.1's base in run draws14 showed which seeds put the changed places under the deck, and those
seeds then ran on the changed layout, each ``--only drc`` with its own ``--out``:

.. code-block:: console

   $ signoff run signoff/rebab_foe_sixmacro.toml -D variant=eco --only drc --seed N -j 3 --out DRAW_N

Every draw passed with no judged marker. The windows of each seed on the change were those of
the same seed on the base. ``scripts/eco_windows.py`` with ``--start`` (the base's routed DEF)
counts, besides each net's wire inside the windows, the wire that the base lacks, which is the
wire the router laid anew; the tie nets and ``net631`` were named with ``--net``:

=========================  =======================================================================
Draw                       Inside its windows
=========================  =======================================================================
default (whole sign-off)   ``spare_02_buf_0``; part of the FFT change's new wire
seed 4                     the FFT change whole: ``spare_02_buf_0``, the register, all new wire
                           of ``eco_fft_delay_re_1_14``, ``u_fft._03978_`` and ``spare_02_low``
seed 1                     the peak change whole: both inverters, the register, all new wire of
                           ``eco_peak_divisor_2``, ``eco_peak_divisor_2_n``, ``u_peak._04721_``,
                           ``spare_21_low`` and the moved 0.81 um of ``net631``
=========================  =======================================================================

.. code-block:: text

   all draws together: changed cells inside: 5 of 5
     eco_fft_delay_re_1_14   3.98 of 3.98 um of wire inside,  3.98 of 3.98 um of the wire new since the start
     eco_peak_divisor_2      1.64 of 1.64 um of wire inside,  1.64 of 1.64 um of the wire new since the start
     eco_peak_divisor_2_n    0.49 of 0.49 um of wire inside,  0.49 of 0.49 um of the wire new since the start
     net631                 26.12 of 34.03 um of wire inside, 0.81 of 0.81 um of the wire new since the start
     spare_02_low            8.89 of 8.89 um of wire inside,  1.36 of 1.36 um of the wire new since the start
     spare_21_low            9.62 of 9.62 um of wire inside,  5.05 of 5.05 um of the wire new since the start
     u_fft._03978_           3.87 of 3.87 um of wire inside,  3.87 of 3.87 um of the wire new since the start
     u_peak._04721_          3.04 of 3.04 um of wire inside,  2.30 of 2.30 um of the wire new since the start

So the three draws together put every changed cell and every piece of new wire of all eight
rerouted nets under the deck. The unchanged 7.9 um of ``net631`` lie outside them. The seeded
draws took 1,952 s (seed 1) and 1,940 s (seed 4), side by side with other runs.

The project's own checks
------------------------

``make eco-checks`` (run by the same target) on the changed layout:

.. code-block:: text

   check_floorplan (--grade sixmacro): 7 passed, 0 failed; utilization at the start 62.55%,
       2816 slice registers at 0.00 um, chains of 1104, 1105, 1104, 1105, 1104, 1105, 1105, 84
   scan_shift: PASS, 7816 flops on 8 chains (50 idle spare flops left out), 0 mismatches
   reset_xcheck: PASS on the RTL, on release 3.1's synthesized netlist and on the changed
       layout's netlist, control outputs known from cycle 4 of the reset
   vt_share: PASS: SLVT 7.44% of cells, limit 25%
   clock report: clk registers 250.5 to 270.1 ps at SS (skew 19.5 ps), 138.9 to 153.5 ps at FF
   spare_cells: 500 spare cells in 25 clusters, 3 in service by the change list; PASS: 0 problems
   supply_pins: PASS: 42 supply shapes on M9 and the die are equal (against release 3.0's DEF)
   signal_pins: PASS: 419 signal pins equal release 3.0's in name, direction, layer and place

``rehearsal31/layout.png`` is the changed layout, with the spare clusters outlined and the two
clusters with spares in service ringed.

Not run or not shown
--------------------

- The record above ran on a copy of run full14's build at commit f4911e0. ``make
  rehearsal-sixmacro`` then ran in a fresh clone of commit 6f0f708 with an empty build folder:
  it built release 3.1 with full14's routed DEF (``808983d2...dbfd73``), made the change with
  the same changed DEF (``6e1df9ea...563dbf2``) and ended ``SIGNOFF PASS
  rebab_foe_sixmacro-eco: 30 passed`` (its record check compared the committed rows and passed),
  in 37 min 29 s beside run full15. Its own checks then stopped at the pin comparison, since a
  fresh clone had no routed DEF of release 3.0 to compare with. Commit dd8d14f compares with
  release 3.0's placed design, which the target now builds where it is missing; in the same
  clone at dd8d14f, ``make GRADE=compact place`` and ``make GRADE=sixmacro eco-checks`` passed
  every own check (floorplan 7 of 7, scan shift on 7,816 flops, reset X check 3 of 3, SLVT
  7.44%, 42 supply shapes and 419 signal pins equal to release 3.0's). The whole target was not
  run again at dd8d14f.
- No views were written of the changed layout, since it is not released.
- Of the draws, 119 of the 200 windows were drawn; the markers that are not judged were not
  read one by one.
- The change keeps the function, so the bench shows nothing new; equivalence and the frozen
  logic check are what prove it.
