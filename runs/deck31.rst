Run deck31: deck draws over release 3.1's die
=============================================

Sign-off's drc check runs the kit's deck on 40 of the 200 windows of 10 um that cover release
3.1's die, chosen by its seed. To bring the whole die under the deck, the check ran alone on the
released layout once for each seed of ``deck/sixmacro.seeds``, each with its own output folder,
four side by side at four threads each at commit 609048d, in a build folder whose routed DEF is
run full15's (sha256 ``808983d2c4f1417fce885017bba5203f65543e44784e54653aaf8a7776dbfd73``):

.. code-block:: console

   $ signoff run signoff/rebab_foe_sixmacro.toml --only drc --seed N -j 4 --out build/draws/sixmacro/seed_N
   $ python3 scripts/deck_windows.py --partial build/draws/sixmacro/seed_* --def build/sixmacro/layout/rebab_foe.def --lef MACRO_LEFS

``make GRADE=sixmacro deck-draws`` runs the same list from committed files. The unseeded draw is
run full15's own sign-off, and seeds 1 to 4 are run draws14's, made on the same routed DEF, so
they were counted and not run again. Each GDS was held equal to the database in every draw.

=================  ======  ==========  =====  =======  ========
Draw               Judged  Not judged  New    So far   Time (s)
=================  ======  ==========  =====  =======  ========
default (full15)        0      43,089     40       40       856
seed 1 (draws14)        0      46,733     30       70     1,061
seed 2 (draws14)        0      42,012     24       94     1,093
seed 3 (draws14)        0      47,958     13      107     1,226
seed 4 (draws14)        0      43,018     10      117     1,272
seed 5                  0      44,552      6      123       959
seed 6                  0      41,794      5      128       941
seed 7                  0      44,831      6      134       970
seed 8                  0      45,410      5      139       860
seed 9                  0      47,423      2      141       854
seed 10                 0      41,806      4      145       856
seed 11                 0      44,272      2      147       838
seed 12                 0      47,266      1      148       870
seed 13                 0      42,286      1      149       799
seed 14                 0      48,344      2      151       839
seed 15                 0      48,351      3      154       802
seed 16                 0      48,184      1      155       841
seed 17                 0      46,974      1      156       898
seed 18                 0      47,608      1      157       888
seed 19                 0      41,855      0      157       916
seed 20                 0      42,214      0      157       914
seed 21                 0      49,575      1      158       837
seed 22                 0      43,224      1      159       879
seed 23                 0      46,242      1      160       890
seed 24                 0      47,501      0      160       934
=================  ======  ==========  =====  =======  ========

No draw found a judged marker, so the layout needs no fix. The markers in the 15 rules that
stock blocks break too were not read, and stay counted as sign-off counts them.

Coverage
--------

The 25 draws covered 160 of the 200 windows (80%). The last six draws added three windows, so
more seeds now buy little. ``scripts/deck_windows.py`` places each drawn window on the die's grid
and counts the logic cells of every window in the routed DEF (fill, decap and tap cells left
out). The draws clearly favour windows with logic:

===============  =======  =====  ========================
Logic cells      Windows  Drawn  Draws per window and run
===============  =======  =====  ========================
none             35       8      0.013
1 to 99          39       26     0.055
100 to 299       28       28     0.213
300 and more     98       98     0.321
===============  =======  =====  ========================

Every window with 100 logic cells or more has been drawn. The 40 windows still undrawn hold 64
logic cells at most, and 27 of them none:

- 29 lie mostly (70 to 100%) under the memories: columns 0 and 1 over the capture buffer and
  columns 16, 18 and 19 over the bank memories. Those in columns 1 and 18 hold the memories' pin
  edges and their access wiring.
- 9 lie along the north edge (row 9, columns 0 and 13 to 18) and hold fill and decap with ten
  logic cells at most, and two more lie at the south edge beside the banks (17,0 and 18,0).

The undrawn windows, by column and row from the south-west corner, are 0,0 1,0 17,0 18,0 1,1
18,1 19,1 0,2 16,2 18,2 19,2 0,3 1,3 16,3 18,3 19,3 0,4 16,4 18,4 19,4 0,5 19,5 0,6 1,6 16,6 19,6
16,7 19,7 0,8 1,8 16,8 18,8 19,8 0,9 13,9 14,9 15,9 16,9 17,9 18,9.

At 0.013 draws per window and run, drawing all 27 windows without logic would take about 300
more draws. At four draws in 15 minutes on this machine that is about 20 hours, so the draws
stopped here and the windows stay listed as undrawn. No other check stands in for them. The grid
deck check (``scripts/grid_deck.py``) covers only M8 and M9 spacing over the whole die.
