Runs
====

Each layout run is a work folder under ``build/layout`` (``LAYOUT_WORK``), built by the layout
targets of the Makefile with eight threads (``LAYOUT_THREADS=8``) from a copy of the synthesized
netlist kept in the run folder. The routed runs end with the DEF, GDS and netlists handed over as
``build/layout/<run>/rebab_foe.*``, which sign-off reads with ``-D layout=build/layout/<run>/rebab_foe``.

Slack is the worst over both corners, in ps. Figures come from sign-off where it ran, else from
the flow's final report on its own extraction, else from global routing, as the last column says.
Overflow is the global router's, in tracks; the number in brackets counts the gcell edges above
the router's adjusted capacity, which all still had free tracks. DRC counts the router's
violations and then the markers of the failed deck rules. Area is cells and macros, with the
core utilization.

=======  ========================  ========  ======  ========  =========  ==============  ===============  ===========
Run      Stage reached             WNS       TNS     Hold      Overflow   DRC             Area (um2)       Figures
=======  ========================  ========  ======  ========  =========  ==============  ===============  ===========
synth1   synthesis                 -118.6    --      --        --         --              10,265           synthesis
place2   detailed placement        -8.0      -13.2   --        --         --              (55.8%)          placement
route1   detailed route            +9.9      0       +10.0     0 (127)    268             11,641 (58.0%)   global route
route2   GDS                       +17.7     0       -25.5     0 (95)     0               11,698 (58.2%)   final report
route3   timing, layout sign-off   +23.5     0       +9.1      0 (109)    0               11,551 (57.5%)   sign-off
route4   layout sign-off           +36.0     0       +8.6      0 (77)     0               11,556 (57.5%)   final report
route5   GDS                       +8.8      0       +9.0      0 (68)     0               11,502 (57.3%)   final report
route6   whole sign-off            +37.8     0       +7.1      0 (59)     0, 679          11,505 (57.3%)   sign-off
route7   whole sign-off            +27.9     0       +5.9      0 (1)      0, 1,305        11,511 (57.3%)   sign-off
route8   drop and deck sign-off    +16.2     0       +7.9      0 (17)     0, 0            11,502 (57.3%)   final report
route9   whole sign-off            +28.4     0       +8.5      0 (13)     0, 0            11,481 (57.2%)   sign-off
full4    whole sign-off, PASS      +28.4     0       +8.5      0 (13)     0, 0            11,481 (57.2%)   sign-off
full5    whole sign-off, PASS      +28.4     0       +8.5      --         0, 0            11,403 (57.2%)   sign-off
full6    whole sign-off, PASS      +28.3     0       +9.2      0 (15)     0, 0            11,419 (57.2%)   sign-off
full7    whole sign-off, PASS      +40.6     0       +9.1      0 (8)      0, 0            11,430 (57.3%)   sign-off
m8f      drc, ir and slack checks  +23.2     0       +8.4      0 (11)     0, 0            11,432 (57.5%)   sign-off
full8    whole sign-off, PASS      +23.2     0       +8.4      0 (11)     0, 0            11,432 (57.5%)   sign-off
spare1   slack and logic checks    +27.0     0       +8.6      --         0               11,561 (58%)     sign-off, area final report
exp_mar  slack check               +63.2     0       +6.6      --         0               11,565 (58%)     sign-off, area final report
exp_m2   slack check               +58.5     0       +8.5      --         0               11,621 (58%)     sign-off, area final report
exp_m3   slack check               +62.4     0       +14.0     --         0               11,887 (59%)     sign-off, area final report
base3    whole sign-off            +67.4     0       +14.4     --         0, 0            11,739 (59.0%)   sign-off
full9    whole sign-off, PASS      +62.4     0       +14.0     0 (2)      0, 0            11,809 (59.4%)   sign-off
eco1     metal-only change checks  +62.4     0       +14.0     --         0, 0            11,809 (59.4%)   sign-off
eco2     whole sign-off of 1.2     +62.4     0       +14.1     --         0, 0            11,809 (59.4%)   sign-off
full10   whole sign-off, PASS      +62.4     0       +14.1     --         0, 0            11,809 (59.4%)   sign-off
fgrid0   GDS, power and drop       +46.0     0       +14.1     0 (10)     0, --           12,002 (60%)     final report
fgrid1   GDS, power and drop       +30.4     0       +13.0     0 (23)     0, --           12,006 (60%)     final report
fgrid2   GDS, drop, deck, routing  +18.5     0       +15.4     0 (35)     0, 0            12,054 (60%)     final report
fast0    detailed placement        -58.9     -111.0  --        0 (6)      --              11,400 (57%)     placement
fast1    whole sign-off            +51.4     0       +15.7     0 (5)      0, 0            12,861 (64%)     sign-off, area final report
fast2    slack, power and drop     +30.1     0       +14.4     0 (10)     0, --           12,886 (64%)     sign-off, area final report
fast3    slack, power and drop     +36.6     0       +12.2     0 (12)     0, --           12,599 (63%)     sign-off, area final report
full11   whole sign-off, PASS      +36.6     0       +12.2     0 (12)     0, 0            12,599 (62.9%)   sign-off, area final report
r13b     power and slack checks    +44.1     0       +12.5     --         --              --               sign-off
r13c     power and slack checks    +30.6     0       +12.3     --         --              --               sign-off
r13d     placement, power, slack   +35.1     0       +11.3     0 (1)      0, --           11,337 (57.0%)   sign-off
r13e     placement, power, slack   +38.5     0       +10.5     0 (7)      0, --           11,307 (56.8%)   sign-off
r13f     placement, power, slack   +41.2     0       +12.8     0 (4)      0, --           11,349 (57.1%)   sign-off
r13g     whole sign-off            +38.5     0       +10.5     0 (7)      0, 0            11,307 (56.8%)   sign-off
full12   whole sign-off, PASS      +38.5     0       +10.5     0 (7)      0, 0            11,307 (56.8%)   sign-off
c1       timing, power, drop       +36.7     0       +13.2     0 (48)     0, --           --               sign-off
c0       placement, power, slack   +25.8     0       +12.3     0 (12)     0, --           11,319 (65.9%)   sign-off
c2       whole sign-off            +26.0     0       +13.6     0 (46)     0, 0            11,264 (66.0%)   sign-off
full13   whole sign-off, PASS      +26.0     0       +13.6     0 (46)     0, 0            11,264 (66.0%)   sign-off
s1       whole sign-off            +32.1     0       +5.9      0 (48)     0, 0            11,083 (64.9%)   sign-off
s2       GDS                       +23.0     0       +5.8      0 (48)     0, 0            11,083 (64.9%)   final report
s3       timing sign-off           +19.8     0       +6.3      0 (49)     0, --           --               final report, hold sign-off
s4       placement, power, slack   +35.2     0       +13.1     0 (50)     0, --           11,093 (65.0%)   sign-off
s5       GDS                       +24.7     0       --        0 (50)     0, --           11,093 (65.0%)   final report
full14   whole sign-off, PASS      +35.2     0       +13.1     0 (50)     0, 0            11,093 (65.0%)   sign-off
reh31    whole sign-off, PASS      +35.2     0       +13.1     --         0, 0            11,093 (65.0%)   sign-off
full15   whole sign-off, PASS      +35.2     0       +13.1     0 (50)     0, 0            11,093 (65.0%)   sign-off
=======  ========================  ========  ======  ========  =========  ==============  ===============  ===========

What each run decided:

- synth1, place2: the first full synthesis and the placed trial netlist.
- route1: scan ports get buffers, the delay macros' pin edge gets an M5 blockage and the lower
  banks stand four tracks apart from the upper ones.
- route2: each memory gets a clock buffer of its own at the level of the register leaves.
- route3 and route4: the M9 straps are spread over each stretch of rails between macro columns,
  and no two straps stand closer than 4 um.
- route5 and route6: the netlist of the current RTL, and the first whole sign-off (M7 pad width).
- route7 and route8: the width of the supply via stacks against the deck and the drop at the
  macros, which led to six columns of cuts and narrow straps over the macros.
- route9: every sign-off check met, with the stale pending rows left to remove.
- full4: the whole sign-off of route9's layout again, with only the project's own pending rows:
  SIGNOFF PASS.
- full5: the layout rebuilt by ``make signoff`` from an empty build folder, with the same figures
  as full4, and a first try that failed because the bench reached inside the design.
- full6: M8 straps in the grid, and SIGNOFF PASS with the project's own checks on the same layout.
- full7: the M9 straps at the positions the grid script computes, SIGNOFF PASS again.
- m8f: M8 straps in the margins outside the rows and a core one row shorter, judged by sign-off's
  drc (five draws of windows) and ir checks before the whole flow (``pdn_m8.rst``).
- full8: the closing run and release 1.0, ``make signoff`` in a fresh clone with an empty build
  folder, SIGNOFF PASS, the release bars, the hand-off views and four more deck draws.
- spare1: the first layout with the 24 spare clusters (26 before the clusters kept 1 um from the
  keep-outs), with the repair margins of full8; sign-off's slack, structure, equivalence, rtl,
  placement and crossing checks passed with no entry for the spares.
- exp_mar (exp_margin), exp_m2, exp_m3: trial layouts with repair margins of 45/10, 45/14 and
  45/18 ps for setup/hold, which set the margins of release 1.1 (``full9.rst``, section Margins).
- base3: the working build with those margins, whole sign-off failing only on the record. Its
  floorplan was older than the setup margin, which the floorplan's repair also reads, so it
  differs from a clean build; the make include now redoes the floorplan when the margins change.
- full9: release 1.1, ``make signoff --record`` in a fresh clone with an empty build folder,
  SIGNOFF PASS, the release bars, the hand-off views and four more deck draws. Its routed DEF is
  byte for byte exp_m3's.
- eco1: the metal-only change rehearsed on full9, one spare buffer put into a fit register's
  input; frozen, equivalence, rtl, LVS, deck, routing and slack checks (``eco1.rst``).
- eco2: release 1.2's change on the working build (whose routed DEF is full9's), its whole
  sign-off failing only on the record, which had no row for the ``eco`` variant yet, and deck
  draws with seeds 1 to 9 (``full10.rst``).
- full10: release 1.2, ``make signoff --record`` in a fresh clone with an empty build folder:
  release 1.1 rebuilt and signed off again, then the change on it, SIGNOFF PASS for both, the
  release bars, 1.2's views.
- fgrid0 to fgrid2: the 1.25 GHz grade on release 1.2's patched RTL, built with
  ``make GRADE=fast``. fgrid0 has the release's grid and fails the grade's drop limit. fgrid1
  and fgrid2 have the grade's grid below M9 with two and with one M8 finger a gap, and fgrid2 is
  the grid that the scripts build (run record Power grid of the 1.25 GHz grade). Sign-off ran
  only the checks named, and slack comes from the flow's final report.
- fast0: release 1.2's RTL synthesized and placed under the 1.25 GHz grade's constraints,
  before any grade RTL, beside the base's own endpoints below 161 ps at 941 ps (``fast0.rst``).
  It set the cuts of the grade's RTL.
- fast1 to fast3: the grade's pipelined RTL through the whole flow. fast1, on release 1.2's grid,
  missed only the drop on VSS and set the grade's hold margin; fast2 has the grade's grid, and
  fast3 the grade's hold margin of 14 ps as well (``fast1.rst``).
- full11: release 2.0, the 1.25 GHz grade, ``make signoff --record`` in a fresh clone with an
  empty build folder: releases 1.1 and 1.2 rebuilt byte for byte and signed off again, then the
  grade built and signed off, SIGNOFF PASS for all three, the grade's release bars and views
  (``full11.rst``). The table's row is the grade's.
- power0: where release 1.2's standard-cell power and cell area go, by kind, unit and hold path
  (``power0.rst``).
- r13a to r13f: release 1.3's recovery steps, each judged by sign-off's placement, power and slack
  checks (``r13.rst``). r13e met both goals and is the release's settings.
- r13g: r13e's settings at eight threads, the first whole sign-off of release 1.3 in
  ``build/r13``, with figures equal to r13e's. It failed only the record check, since
  ``runs/signoff.csv`` had no row for release 1.3 yet (``r13.rst``).
- full12: release 1.3, ``make signoff --record`` in a fresh clone with an empty build folder:
  releases 1.1, 1.2 and 2.0 rebuilt byte for byte and signed off again, then release 1.3 built
  and signed off, SIGNOFF PASS for all four, with release 1.3's release bars and views
  (``full12.rst``). The table's row is release 1.3's.
- c0 to c2: release 3.0 in the compact outline, each judged by sign-off (``compact.rst``). c1 met
  every target but held only 380 spares; c2, with a finer spare grid, is the release's layout;
  c0 is c2 without the M8 fingers, which would drop 4.18% on VDD. c2 failed only the record
  check, since ``runs/signoff.csv`` had no row for release 3.0 yet.
- full13: releases 1.1 to 3.0, ``make signoff --record`` in a fresh clone with an empty build
  folder: releases 1.1, 1.2, 2.0 and 1.3 rebuilt byte for byte and signed off again, then release
  3.0 built and signed off, SIGNOFF PASS for all five, with release 3.0's release bars and views
  (``full13.rst``). The table's row is release 3.0's.
- draws13: four more deck draws on releases 1.3 and 3.0 (``draws13.rst``).
- s1 to s4: release 3.1 on six memories (``sixmacro.rst``). s1 met every goal but one M9 supply
  shape and hold at FF (+5.9 ps); s2 drew the VSS strap down to release 3.0's end; s3's 18 ps hold
  margin did not help (+6.3 ps); s4 repairs the monitor inputs as if they changed 10 ps early and
  is the release's layout. s1 failed only the record check, since ``runs/signoff.csv`` had no row
  for release 3.1 yet.
- s5: s4 rebuilt at commit 0dd9c66, whose constraints name only release 3.1's memories in the
  memory derate; the routed DEF is s4's byte for byte.
- full14: releases 1.1 to 3.1, ``make signoff --record`` in a fresh clone with an empty build
  folder: releases 1.1, 1.2, 2.0, 1.3 and 3.0 rebuilt byte for byte and signed off again, then
  release 3.1 built and signed off, SIGNOFF PASS for all six, with release 3.1's release bars and
  views (``full14.rst``). The table's row is release 3.1's.
- draws14: four more deck draws on release 3.1 (``draws14.rst``).
- reh31: the rehearsal of a metal-only change on release 3.1 that keeps the function, three
  spares of two clusters in two fields, SIGNOFF PASS with release 3.1's change variant and its
  frozen base (``rehearsal31.rst``). Not released.
- full15: the hand-off run, ``make signoff --record`` at commit f4911e0 in a fresh clone with an
  empty build folder: all six parts rebuilt byte for byte and signed off with the same figures,
  then one ``make views`` of all six (``full15.rst``). The table's row is release 3.1's.
- grade_draws: four more deck draws on release 2.0's layout (``grade_draws.rst``).
- drop31: why release 3.1's worst static drop rose above release 3.0's, from run full15's
  reports: the rebuilt clock tree's FFT leaves stand three to a rail span in the field
  (``drop31.rst``). No layout was run.
- deck31: deck draws over release 3.1's die, the unseeded draw and seeds 1 to 24, 160 of 200
  windows drawn, no judged marker, every window with 100 logic cells or more among them
  (``deck31.rst``).
- deck12: deck draws over release 1.2's die, the unseeded draw and seeds 1 to 24, 170 of 230
  windows drawn, no judged marker (``deck12.rst``).
- deck30: deck draws over release 3.0's die, not finished: the unseeded draw and seeds 1 to 9,
  141 of 200 windows drawn, no judged marker (``deck30.rst``).
- rtl_freeze: the RTL freeze and the outline.
- pdn_m8: M8 straps, first left out, then built between the rails (full6), then in the margins
  outside the rows (m8f, full8).

The runs up to full4 were made in an earlier history of the repository, whose commits they name.
Runs full5 to full10 were built by ``make signoff`` in this one and name its commits; full5
reproduced full4's figures exactly, and its global-route log was not kept. The trial layouts
from spare1 on were built in scratch folders (``LAYOUT_WORK``) at four or eight threads.

``runs/signoff.csv`` holds the figures of the whole sign-offs of full10, release 1.1 under
``rebab_foe`` and release 1.2 under ``rebab_foe-eco``, of full11's grade under
``rebab_foe_fast``, of full12's release 1.3 under ``rebab_foe_r13``, of full13's release 3.0
under ``rebab_foe_compact``, of full14's release 3.1 under ``rebab_foe_sixmacro`` and of the
rehearsal on release 3.1 under ``rebab_foe_sixmacro-eco``, written by ``make signoff
SIGNOFF_FLAGS=--record`` (the rehearsal's by ``make rehearsal-sixmacro SIGNOFF_FLAGS=--record``). ``full9/layout.png`` is the routed layout with the spare
clusters outlined, drawn by ``make layout-route-image``, and ``full10/layout.png`` the changed
layout with the spares in service ringed, drawn by ``make eco-checks``. ``full11/layout.png`` is
the grade's routed layout, drawn by ``make GRADE=fast layout-route-image``.
