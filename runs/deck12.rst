Run deck12: deck draws over release 1.2's die
=============================================

Release 1.2 is release 1.1's layout with its metal-only change, on the 5:2 die of 230 windows of
10 um, of which sign-off's drc check draws 46. The check ran alone on the released layout once
for each seed of ``deck/eco.seeds``, with the change variant of the base configuration, each with
its own output folder, four side by side at four threads each at commit 609048d, in a build
folder whose changed routed DEF is run full15's (sha256
``de6e0cdf5dfb5cafe3185cfb8c62c439148a78ee5ca1f03876afb3d51d66e2f1``):

.. code-block:: console

   $ signoff run signoff/rebab_foe.toml -D variant=eco --only drc --seed N -j 4 --out build/draws/eco/seed_N
   $ python3 scripts/deck_windows.py --partial build/draws/eco/seed_* --def build/layout/eco/rebab_foe.def --lef MACRO_LEFS

``make deck-draws-eco`` runs the same list from committed files. The unseeded draw is run
full15's own sign-off of release 1.2. Each GDS was held equal to the database in every draw.

=================  ======  ==========  =====  =======  ========
Draw               Judged  Not judged  New    So far   Time (s)
=================  ======  ==========  =====  =======  ========
default (full15)        0      28,946     46       46     1,125
seed 1                  0      29,653     26       72     1,046
seed 2                  0      27,091     27       99     1,045
seed 3                  0      26,037     14      113     1,018
seed 4                  0      25,396     12      125       996
seed 5                  0      29,953      5      130       928
seed 6                  0      26,411      5      135       955
seed 7                  0      27,545      5      140       926
seed 8                  0      28,714      7      147       991
seed 9                  0      27,472      2      149     1,158
seed 10                 0      26,906      5      154     1,072
seed 11                 0      27,956      3      157     1,070
seed 12                 0      27,561      1      158     1,099
seed 13                 0      25,712      2      160     1,162
seed 14                 0      24,814      1      161     1,143
seed 15                 0      26,082      1      162     1,191
seed 16                 0      26,532      1      163     1,104
seed 17                 0      28,214      0      163     1,190
seed 18                 0      26,831      1      164     1,197
seed 19                 0      26,032      1      165     1,197
seed 20                 0      27,591      1      166     1,193
seed 21                 0      26,120      2      168     1,045
seed 22                 0      29,052      0      168     1,066
seed 23                 0      26,838      2      170     1,036
seed 24                 0      32,070      0      170     1,045
=================  ======  ==========  =====  =======  ========

No draw found a judged marker, so the layout needs no fix. The markers in the 14 to 16 rules that
stock blocks break too, which differ from draw to draw, were not read and stay counted as
sign-off counts them.

Coverage
--------

The 25 draws covered 170 of the 230 windows (74%), and the last eight added seven. As on release
3.1, the draws favour windows with logic (fill, decap and tap cells left out):

===============  =======  =====  ========================
Logic cells      Windows  Drawn  Draws per window and run
===============  =======  =====  ========================
none             47       10     0.009
1 to 99          49       27     0.045
100 to 299       33       32     0.187
300 and more     101      101    0.369
===============  =======  =====  ========================

Of the 60 windows still undrawn, 37 hold no logic cell. By place:

- 37 lie half or more under the memories: the capture buffer in columns 0 and 1, the FFT delay
  memories in column 3 and the bank memories in columns 18 to 22.
- 13 lie along the north and south edges, mostly fill and decap, with 50 logic cells at most.
- 10 lie beside the memories or in the north-east strip, with fill and decap and 69 logic cells at
  most, except window 4,7 beside the FFT delay memories, which holds 104 logic cells. It is the
  one window with 100 logic cells or more that no draw has reached.

The undrawn windows, by column and row from the south-west corner, are
0,0 8,0 17,0 20,0 22,0 1,1 18,1 19,1 20,1 21,1 22,1 0,2 19,2 0,3 1,3 3,3 18,3 19,3 22,3 0,4 21,4
22,4 0,5 3,5 19,5 21,5 22,5 0,6 1,6 2,6 21,6 22,6 2,7 3,7 4,7 19,7 20,7 0,8 1,8 2,8 3,8 14,8
16,8 17,8 18,8 19,8 20,8 22,8 0,9 2,9 3,9 13,9 14,9 15,9 16,9 17,9 18,9 20,9 21,9 22,9.

At 0.009 draws per window and run, drawing the 37 windows without logic would take over 400 more
draws, so the draws stopped at 25 and the windows stay listed as undrawn, with no check standing
in for them.
