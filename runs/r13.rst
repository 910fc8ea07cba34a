Runs r13a to r13f: release 1.3's power and area recovery
========================================================

Release 1.3 is laid out anew from release 1.2's patched RTL with ``FOE_R13`` defined, in
``build/r13`` (``make GRADE=r13``). Each run below is one layout to GDS, or as far as it got, and
each routed one was judged by sign-off's placement, power and slack checks on its hand-over files:

.. code-block:: console

   $ signoff run signoff/rebab_foe_r13.toml -D layout=RUN/rebab_foe \
         --only placement,power,slack -j 3 --out RUN_SIGNOFF

Standard-cell power is ``power_mw - macro_power_mw`` from that power check, on the workload at TT.
Release 1.2 draws 20.101 mW there, and the goal is at most 18.091 mW. The goal for cell area is
at most 6,726.3 um2. Slack is in ps. Buffers count the repair's setup buffers after the clock
tree, and its hold buffers after the tree and at global route.

=====  ================================================  =========  =============  ============  ========  ========  =========  ==========  =========
Run    Change                                            Setup      Hold buffers   Global route  Setup SS  Hold FF   Hold SS    Std. cells  Cell area
                                                         buffers                   setup, hold                                 (mW)        (um2)
=====  ================================================  =========  =============  ============  ========  ========  =========  ==========  =========
full11 release 1.2, for reference                        --         7,069          --            +62.4     +14.1     --         20.101      7,080.3
r13a   flow's power recovery after global route          --         --             stopped       --        --        --         --          --
r13b   hold 12 ps, setup 20 ps, delay cells, RVT flops   --         857 + 998      --            +44.1     +12.5     +38.3      18.927      6,669.1
r13c   hold 14 ps, setup 10 ps                           1,961      1,029 + 865    --            +30.6     +12.3     +37.5      18.675      --
r13d   chains by gating group, LVT synchronizers         1,808      520 + 689      +23.7, +14.1  +35.1     +11.3     +37.3      18.428      6,608.3
r13e   the peak unit's running gate (RTL)                612        475 + 807      +24.1, +14.2  +38.5     +10.5     +40.0      17.665      6,578.9
r13f   r13e and the repair's slack spending              1,727      470 + 783      +30.0, +14.3  +41.2     +12.8     +38.7      18.093      6,620.9
=====  ================================================  =========  =============  ============  ========  ========  =========  ==========  =========

r13b's cell area is a sum over its DEF, and r13c's sign-off run left out the placement check, so it
has no area figure. Runs r13a to r13c and the first try of r13f's setting were made at commits before
dcddc88, whose build folders are gone, so their figures stand here as they were read then.

What each run decided
---------------------

r13a. The flow's own power recovery after global route (``RECOVER_POWER``) stopped in its power
report, which refuses a design with several corners loaded. The router's repair with power
recovery in the clock-tree step changed no cell. Both were left.

r13b. The first layout took the four steps that the breakdown priced highest together: the kit's
delay cells freed for hold repair, a hold margin of 12 ps, RVT scan flops and a setup aim of 20 ps.
The hold buffers fell from 7,069 to 1,855, and from 0.965 to 0.138 mW, and the registers from 9.673
to 9.167 mW. Sign-off read setup 15 ps better than global route, which set the next aim.

r13c. The hold margin moved to 14 ps, derived from release 1.2's own shift from global route to
sign-off (3.9 ps) plus 2 ps of spread, and the setup aim to 10 ps. Setup at sign-off kept 10 ps over
its +20 ps target, and the repair cells fell by 0.25 mW.

r13d. The scan chains were ordered by clock-gating group within each band, and the synchronizer
stages and reset synchronizers were kept LVT. The hold buffers fell from 1,894 to 1,209, nearly all
of those left now on memory inputs and input ports, and the power by another 0.25 mW. It still
missed the goal by 0.34 mW.

r13e. The peak unit's running maximum moved to a clock gate of its own. The unit fell from 1.048 to
0.153 mW, and the block met both goals with 0.43 mW and 147 um2 in hand. The worst hold at FF,
+10.5 ps, is a scan hop between two FFT butterflies.

r13f. The repair's setting that spends slack beyond the aim on area and power (a router option,
set in a hook for this run only) inserted 1,727 setup buffers where r13e's repair, on the same
placement, had inserted 612, and drew 0.43 mW more. The setting was left. The count of setup
buffers differs widely between layouts that differ little (1,808 in r13d, 612 in r13e), so the
repair's result, not the setting, decides here. A first try of the setting on r13d's settings
reached global route only, with 479 setup buffers against r13c's 1,961, which is why it was tried
on a routed layout.

Power by kind
-------------

From ``scripts/power_breakdown.py`` on each sign-off run (``runs/power0`` for release 1.2 and
``runs/r13/breakdown.rst`` for release 1.3's release run):

==================  ============  ============  ============
Kind (mW)           full11 (1.2)  r13d          r13e
==================  ============  ============  ============
Registers           9.673         9.150         8.566
Datapath logic      5.567         5.436         5.415
Clock buffers       2.909         2.623         2.384
Other repair cells  0.976         1.091         1.161
Hold buffers        0.965         0.118         0.129
Clock gates         0.010         0.010         0.010
Total               20.101        18.428        17.665
==================  ============  ============  ============

Run r13g: the first whole sign-off
----------------------------------

r13g is r13e's commit with the layout rebuilt from an empty ``build/r13/layout`` at eight threads,
as ``make signoff`` builds it, then ``make signoff-r13``. Its routed layout gives exactly r13e's
figures. Every check passed but the record check, which had no row of release 1.3 in
``runs/signoff.csv`` to compare with:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 495 s
   PASS  gatesim      24 of 24 items passed, 506 s
   PASS  mutants      2 of 2 items passed, 544 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rebab_foe_r13: run once with --record, and commit it
   SIGNOFF FAIL rebab_foe_r13 (not signed off): 28 passed; failed: record

The mutant draw on release 1.3's RTL caught 28 of 30 (2 proved equivalent) and 19 of 20 in the
control draw. The survivors are release 1.1's three: 22 and 24, and the peak's ``est_zero``
store condition, which is number 98 here because the running gate adds lines to ``foe_peak.sv``.
The own checks then passed on its layout, run one at a time by their make targets: floorplan and
slices, scan shift through all eight chains (7,755 flops), the reset X check of the RTL and both
netlists, SLVT 7.93%, the clock report, 480 spares in 24 clusters and the grid deck check. The
supply-pin check needs the base's routed DEF, which that build folder did not hold, so it ran in
the release run.

Worst paths beside release 1.1's (run full9), from ``scripts/worst_paths.py``, in ps:

==================  =================================================  ==================================================
Path                full9 (release 1.1)                                r13g (release 1.3)
==================  =================================================  ==================================================
func setup at SS    +62.4, fourth power's squaring adders              +38.5, FFT stage 2 twiddle product, 19 cells
                    (``square_difference[1]`` to ``real_low[15]``)     (``twiddle_sin[1]`` to ``real_sin_low[24]``)
func hold at FF     +14.0, input port ``mon_tdata[1]`` through two     +10.5, scan hop between FFT stage 1's
                    hold buffers to ``u_capture.in_data[1]``           butterflies, no buffer (``u_bf1`` to ``u_bf2``)
shift setup at SS   +673.4, laser FIFO entry to ``las_data``           +623.2, laser FIFO entry to ``las_data``
==================  =================================================  ==================================================

The setup path launches from an SDFHx2 RVT flop, whose clock-to-output of 120.8 ps is 38.7 ps
more than that of full9's LVT flop. The hold path is a scan hop inside the FFT's gated group. It
read 14.2 ps at global route and 10.5 ps at sign-off, a shift of 3.7 ps, inside the 3.9 ps and
2 ps of spread that the margin allows for.

Not covered by these runs: the deck, LVS, antenna and the other sign-off checks, which the
release run made (``runs/full12.rst``), and the setup and hold spread of layouts built at another
thread count. r13a to r13f ran the layout with six threads and the release run with eight.
