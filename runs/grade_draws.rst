Run grade_draws: four more deck draws on the 1.25 GHz grade
===========================================================

Release 2.0 is a new mask set with a via structure of its own (six V5 cuts a stack under the M9
straps), and sign-off's deck had judged only its own draw of 46 of the die's 230 windows in run
full11. Release 1.1 had five draws, so the grade gets four more. Each ran the drc check alone on
full11's routed layout of the grade (routed DEF sha256 a41bda75...35bbb97), with a seed of its own
and its own output folder, in a checkout of commit 2bfbe1f pointed at full11's build folder:

.. code-block:: console

   $ signoff run signoff/rebab_foe_fast.toml --only drc --seed N -j 4 --out DRAW_N

``scripts/deck_windows.py`` reads the window GDS files that each run leaves and counts the windows
drawn. A window is known by the boxes of its layers, so a window drawn twice counts once.

=========  ==============  ================  =============  ============  ========
Draw       Judged markers  Markers not       New windows    Windows so    Time (s)
                           judged                           far
=========  ==============  ================  =============  ============  ========
full11     0               54,696 (16 rules)  46            46            708
seed 1     0               51,256 (15 rules)  31            77            747
seed 2     0               50,407 (15 rules)  27            104           768
seed 3     0               47,142 (15 rules)  18            122           935
seed 4     0               46,885 (15 rules)  12            134           967
=========  ==============  ================  =============  ============  ========

The five draws covered 134 of the 230 windows (58%) and found no judged marker, so the grade needs
no fix from them. Every draw also found the GDS equal to the database (no missing wire, via or
pin, no differing cell). The markers that the deck does not judge lie in the rules that stock
blocks break too, as on release 1.1.

Not covered: 96 windows were drawn by none of the five runs, and the markers that are not judged
were not read one by one.
