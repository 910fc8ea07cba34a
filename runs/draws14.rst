Run draws14: four more deck draws on release 3.1
================================================

Release 3.1 is a new layout of the compact outline on six memories, so besides sign-off's own
draw of 40 of the die's 200 windows it got four more draws, each the drc check alone with a seed
and output folder of its own:

.. code-block:: console

   $ signoff run signoff/rebab_foe_sixmacro.toml -D layout=COPY/rebab_foe --only drc --seed N -j 3 --out DRAW_N

COPY held run s4's hand-over files, whose routed DEF (``808983d2...dbfd73``) run s5 rebuilt at
commit 0dd9c66 and run full14 rebuilt in its ``make signoff``; full14's sign-off gives the
unseeded draw. ``scripts/deck_windows.py`` counts the windows of all five draws, a window drawn
twice once.

=========  ==============  ==================  ===========  ============  ========
Draw       Judged markers  Markers not judged  New windows  Windows so    Time (s)
                                                            far
=========  ==============  ==================  ===========  ============  ========
full14     0               43,089 (15 rules)   40           40            800
seed 1     0               46,733 (15 rules)   30           70            1,061
seed 2     0               42,012 (15 rules)   24           94            1,093
seed 3     0               47,958 (15 rules)   13           107           1,226
seed 4     0               43,018 (15 rules)   10           117           1,272
=========  ==============  ==================  ===========  ============  ========

No draw found a judged marker, so the layout needs no fix from them, and every draw found the GDS
equal to the database. The five draws covered 117 of the 200 windows (58%). The draws ran three cores each, two side by side with other runs, so their
times are not comparable with one another.

Not covered: 83 of the 200 windows were drawn by none of the five runs, and the markers that
are not judged were not read one by one.
