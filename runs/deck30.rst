Run deck30: deck draws over release 3.0's die (not finished)
============================================================

The drc check ran alone on release 3.0's released layout once for each seed of
``deck/compact.seeds``, each with its own output folder, at four threads each at commit 609048d,
in a build folder whose routed DEF is run full15's (sha256
``5e878c9ad0f671d046a00e903f290e92df1d5c61f5cc74886447d4ba79f5fad0``), with
``scripts/deck_windows.py`` counting as for release 3.1 (run deck31). ``make GRADE=compact
deck-draws`` reruns the list. Seeds 1 to 4 are run draws13's seeds drawn again, since its window
files were gone; they reach its 118 windows exactly. The unseeded draw is run full15's own
sign-off. Seed 10 was stopped unfinished at the session's end and is not counted.

=================  ======  ==========  =====  =======  ========
Draw               Judged  Not judged  New    So far   Time (s)
=================  ======  ==========  =====  =======  ========
default (full15)        0      41,204     40       40     1,559
seed 1                  0      47,512     28       68       912
seed 2                  0      41,223     27       95       925
seed 3                  0      46,783     14      109       940
seed 4                  0      42,601      9      118       957
seed 5                  0      44,556      6      124       774
seed 6                  0      41,275      7      131       742
seed 7                  0      49,484      3      134       853
seed 8                  0      44,188      4      138       717
seed 9                  0      48,027      3      141       842
=================  ======  ==========  =====  =======  ========

No draw found a judged marker. The markers in the rules that stock blocks break too were not read.
The ten draws covered 141 of the 200 windows (70%). Of the 93 windows with 300 logic cells or
more, 91 are drawn, and 28 of the 32 with 100 to 299. The draws stopped here for time, not at a
judged limit, so release 3.0 is not finished. Its 59 undrawn windows, by column and row from the
south-west corner, are 0,0 1,0 6,0 17,0 18,0 1,1 18,1 19,1 0,2 8,2 15,2 16,2 18,2 19,2 0,3 1,3 3,3 16,3 18,3 19,3 0,4
1,4 2,4 3,4 16,4 18,4 19,4 0,5 1,5 3,5 4,5 18,5 19,5 0,6 1,6 3,6 7,6 16,6 19,6 0,7 1,7 3,7 16,7
19,7 0,8 1,8 3,8 16,8 18,8 19,8 0,9 1,9 3,9 7,9 14,9 15,9 16,9 17,9 18,9.
