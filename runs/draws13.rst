Run draws13: four more deck draws on releases 1.3 and 3.0
========================================================

Release 1.3 is a new mask set with the kit's delay cells, which no earlier layout used, and
release 3.0 a new outline with the grade's grid below M9. Sign-off's deck judges one draw of the
die's windows (46 of 230 on the 5:2 die, 40 of 200 on the compact one), so each layout got four
more draws, each the drc check alone with a seed and output folder of its own:

.. code-block:: console

   $ signoff run signoff/rebab_foe_r13.toml -D layout=COPY/rebab_foe --only drc --seed N -j 3 --out DRAW_N
   $ signoff run signoff/rebab_foe_compact.toml -D layout=COPY/rebab_foe --only drc --seed N -j 3 --out DRAW_N

COPY held the hand-over files of each layout at commit 721c4ad: release 1.3's routed DEF
``29aeb37a...416b85`` (full12's, rebuilt byte for byte) and release 3.0's ``5e878c9a...f5fad0``
(run c2). Run full13 rebuilt both byte for byte, and its sign-off gives the unseeded draw.
``scripts/deck_windows.py`` counts the windows of all five draws, a window drawn twice once.

Release 1.3:

=========  ==============  ==================  ===========  ============  ========
Draw       Judged markers  Markers not judged  New windows  Windows so    Time (s)
                                                            far
=========  ==============  ==================  ===========  ============  ========
full13     0               28,118 (14 rules)   46           46            748
seed 1     0               29,455 (15 rules)   28           74            1,128
seed 2     0               26,822 (15 rules)   24           98            1,156
seed 3     0               26,502 (15 rules)   17           115           1,027
seed 4     0               26,739 (14 rules)   13           128           1,043
=========  ==============  ==================  ===========  ============  ========

Release 3.0:

=========  ==============  ==================  ===========  ============  ========
Draw       Judged markers  Markers not judged  New windows  Windows so    Time (s)
                                                            far
=========  ==============  ==================  ===========  ============  ========
full13     0               41,204 (15 rules)   40           40            771
seed 1     0               47,512 (15 rules)   28           68            1,394
seed 2     0               41,223 (15 rules)   27           95            1,385
seed 3     0               46,783 (15 rules)   14           109           1,552
seed 4     0               42,601 (15 rules)   9            118           1,565
=========  ==============  ==================  ===========  ============  ========

No draw found a judged marker, so neither layout needs a fix from them, and every draw found the
GDS equal to the database. The five draws covered 128 of release 1.3's 230 windows (56%) and 118
of release 3.0's 200 (59%). The draws ran three cores each, two to four side by side with other
runs, so their times are not comparable with one another.

Not covered: 102 windows of release 1.3 and 82 of release 3.0 were drawn by none of the five
runs, and the markers that are not judged were not read one by one.
