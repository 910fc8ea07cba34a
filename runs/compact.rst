Runs c0 to c2: release 3.0 in the compact outline
=================================================

Release 3.0 is laid out from release 1.2's patched RTL with ``FOE_COMPACT`` defined, in
``build/compact`` (``make GRADE=compact``), with eight layout threads. Each routed layout was
judged by sign-off on its hand-over files:

.. code-block:: console

   $ signoff run signoff/rebab_foe_compact.toml -D layout=RUN/rebab_foe \
         --only placement,power,ir,slack -j 3 --out RUN_SIGNOFF

Run c1 ran ``--only timing,power,ir``, so it has no area figure, and run c2 ran the whole sign-off
(``make signoff-compact``), which passed every check but ``record``, since ``runs/signoff.csv`` had
no row for the part yet. Standard-cell power is ``power_mw - macro_power_mw`` on the workload at
TT (goal at most 18.091 mW), cell area is sign-off's ``cell_area_um2`` (goal at most
6,726.3 um2), slack is in ps and drop is the worst point of each rail (limit 2.31%).

=====  ===========================================  ========  =======  =======  =============  ==========  =========
Run    Change                                       Setup SS  Hold FF  Hold SS  Drop VDD, VSS  Std. cells  Cell area
                                                                                               (mW)        (um2)
=====  ===========================================  ========  =======  =======  =============  ==========  =========
r13e   release 1.3, for reference (run full12)      +38.5     +10.5    +40.0    2.12%, 1.98%   17.665      6,578.9
c1     release 1.3's settings in the slot, with     +36.7     +13.2    +39.4    1.21%, 1.16%   17.610      --
       the grade's grid below M9
c0     c2 on release 1.3's grid (``M8_FINGERS=0``)  +25.8     +12.3    +38.6    4.18%, 3.15%   17.792      6,590.4
c2     spare grid of 10 by 3 points                 +26.0     +13.6    +39.6    1.09%, 1.16%   17.546      6,535.9
=====  ===========================================  ========  =======  =======  =============  ==========  =========

Every run routed with no violation of the router's rules.

What each run decided
---------------------

c1. The first layout in the slot took the scripts of release 1.3 as they stand, with the outline
from ``flow/compact.mk`` and the grade's grid below M9 (six V5 cuts a stack, 274 stacks restored
beside the macro halos, nine M8 fingers). It met every target at once, but its placement held only
19 spare clusters (380 spares): the spare grid's 8 by 3 points left 14 clear of the memories in the
narrower core. Ten columns leave 19 grid points and, with the five unit clusters, the 480 spares of
release 1.1. A trial on c1's placed database counted 16, 19, 19, 22 and 26 grid clusters for 9 by
3, 10 by 3, 8 by 4, 9 by 4 and 10 by 4 points, and 10 by 3 keeps the three rows of the 5:2 outline.

c2. The spare grid changed the placement, and setup at SS fell from +36.7 to +26.0 ps, 6 ps over
the target. The worst path is no longer a twiddle product, as it is in release 1.3, but the fourth
power's window product, from ``u_fourth_power.weight[2]`` through two top-level buffers and 19
cells of the unit to ``window_real_low[14]`` (630 ps of logic). c2 is release 3.0's layout.

c0. The same inputs as c2 with the fingers left out, to read what the grid buys (design review,
rows C1 and C2). The drop rose to 4.18% on VDD and 3.15% on VSS, as the plan estimated, while setup
moved by only 0.2 ps, so the fingers cost no setup here and stay in every gap.

Drop maps
---------

``scripts/drop_map.py`` bins sign-off's ``ir/VDD.voltage.csv`` into 16.2 by 18.4 um bins and gives
the worst drop in each, in mV (x and y are the bins' centres in um, north row first). The FFT field
lies between x = 31.8 and 100.8 um, the accumulator, peak and fit field between 100.8 and
148.8 um. Without the fingers (c0) the FFT rows half way between the VDD straps drop 29.3 mV:

.. code-block:: text

   y \ x        8    24    40    57    73    89   105   122   138   154   170   186
    82.6      0.7   3.7   7.1   7.6  11.4  11.5   9.6   9.7   4.6   4.6   5.1     .
    64.3        .   3.6   4.1  11.9  18.3  19.1   5.8   5.9  11.2  11.8   0.1   1.7
    45.9      1.1   2.9   8.9  12.8  29.3  29.1  11.9  11.7  13.9  14.3   4.6     .
    27.5        .   2.0   2.6   8.8  16.0  16.1   3.5   3.8   1.5   1.7   0.4   1.7
     9.2        .   2.4   2.3   7.4  11.4  11.2   1.9   0.9   0.6   0.6   0.0   0.0

With the fingers (c2) no bin exceeds 7.6 mV, against the 16.2 mV of the block's share:

.. code-block:: text

   y \ x        8    24    40    57    73    89   105   122   138   154   170   186
    82.6      0.5   5.0   5.2   3.2   5.1   4.4   4.6   3.7   4.4   0.2   4.7     .
    64.3        .   3.1   4.5   7.1   7.6   5.8   3.3   3.3   1.2   1.1   0.2   1.1
    45.9      0.8   4.1   5.4   3.9   6.8   6.2   4.9   3.0   3.3   0.6   3.8     .
    27.5        .   1.8   1.7   3.4   4.7   4.0   0.9   0.2   0.1   1.2   0.3   1.2
     9.2        .   1.4   2.0   2.8   3.8   2.8   0.6   0.8   0.1   0.0   0.0   0.0

VSS went from 22.0 mV (c0) to 8.1 mV (c2) in the same rows.

Fields at placement and global route
------------------------------------

``make field-report`` on c2 and on release 1.3 (run full12's layout, rebuilt byte for byte). The
density is the cells over the rows that the macros and their halos leave free; the southern strip
is the 12 um under the other fields. At global route the table adds the router's flagged gcells
(from its last congestion report, horizontal and vertical) and the guide demand, an estimate of
nets over raw tracks.

=======================  ==============  ==============  ============  ============  =========
Field                    Density at      Density at      Flagged       Guide demand  Guide p95
                         placement       global route    gcells H, V
=======================  ==============  ==============  ============  ============  =========
Release 1.3
Capture, fourth power    25.0%           27.9%           0, 0          7.6%          38.9%
FFT                      55.1%           56.3%           3, 2          25.1%         51.4%
Accumulator, peak, fit   42.8%           43.7%           0, 0          20.2%         47.9%
Southern strip           29.3%           29.9%           1, 1          12.9%         41.4%
Release 3.0 (c2)
Capture, fourth power    40.1%           42.2%           5, 1          10.9%         43.1%
FFT                      62.7%           63.7%           34, 2         25.3%         50.0%
Accumulator, peak, fit   58.8%           59.6%           0, 0          28.5%         52.8%
Southern strip           48.5%           49.5%           3, 1          20.2%         48.6%
=======================  ==============  ==============  ============  ============  =========

The FFT columns stand 1.674 um apart (2.70 um in release 1.3) and hold their registers within 1 um
of their sites (floorplan check). The global placer moved FFT logic into the accumulator, peak and
fit field, which rose by 16 points against the FFT field's 7. The router ended global route with 46
gcell edges over its derated capacity (7 in release 1.3), every one with free tracks, and its
tightest area at 87% of what detailed routing can fill (89% in release 1.3, also beside a bank),
none of the die above 100%. Detailed routing then closed with no violation.

Not checked. c1's placement and c0's grid were judged once each; no other spare grid was routed.

Release run
-----------

Run full13 (``full13.rst``) rebuilt c2's routed DEF byte for byte (``5e878c9a...f5fad0``) from a
fresh clone and an empty build folder and signed it off with SIGNOFF PASS. Beside release 1.3 in
the same run:

=====================================  ==================  ==================
Figure                                 Release 1.3         Release 3.0
=====================================  ==================  ==================
Setup at SS, worst path                +38.5 ps, FFT       +26.0 ps, fourth
                                       stage 2 twiddle     power window
                                       product             product
Hold at FF, worst path                 +10.5 ps, scan hop  +13.6 ps, scan hop
                                       FFT stage 1 bf1 to  inside FFT stage 1
                                       bf2                 bf1's delay line
Hold at SS                             +40.0 ps            +39.6 ps
Drop VDD, VSS                          2.12%, 1.98%        1.09%, 1.16%
Standard cells (workload, TT)          17.665 mW           17.546 mW
Cell area                              6,578.9 um2         6,535.9 um2
Placed cells (cell-area set)           44,047              43,400
Utilization (cells and macros)         56.8%               66.0%
SLVT share                             7.93%               7.25%
Hold buffers                           1,282, 82.9 um2,    928, 60.1 um2,
                                       0.129 mW            0.106 mW
Clock tree at SS (our clock report)    239.5 ps mean,      247.4 ps mean,
                                       16.4 ps skew        22.8 ps skew
Port skew (sign-off)                   9.7 ps              16.0 ps
Wire length (sign-off)                 --                  248,693 um
=====================================  ==================  ==================

Power and area by kind of cell (``scripts/power_breakdown.py``; release 1.3 from
``r13/breakdown.rst``, release 3.0 from ``compact/breakdown.rst``):

==================  ======================  ======================
Kind                Release 1.3             Release 3.0
                    cells, um2, mW          cells, um2, mW
==================  ======================  ======================
Clock buffers       237, 49.7, 2.384        221, 48.9, 2.397
Clock gates         9, 2.5, 0.010           9, 2.5, 0.011
Registers           7,755, 2,829.1, 8.566   7,755, 2,829.1, 8.556
Hold buffers        1,282, 82.9, 0.129      928, 60.1, 0.106
Other repair cells  2,616, 213.2, 1.161     2,119, 169.6, 1.030
Datapath logic      31,469, 3,339.5, 5.415  31,689, 3,363.8, 5.445
Spares and ties     679, 61.9, 0.001        679, 61.9, 0.001
Total               44,047, 6,578.9,        43,400, 6,535.9,
                    17.665                  17.546
==================  ======================  ======================

By unit, in mW: the FFT 12.299 and 12.220, the fourth power 2.319 and 2.333, the accumulator
1.692 and 1.674, the laser bridge 0.477 and 0.457, the capture unit 0.444 and 0.427, the peak unit
0.153 and 0.151, and the fit 0.049 and 0.053. Shorter wires in the narrower core took 500 repair
cells and 354 hold buffers off release 1.3's counts, and the power moved by 0.12 mW, so release
3.0 keeps 0.55 mW under the power goal and 190 um2 under the area goal.

The five worst ``clk`` setup paths of release 3.0 all end in the fourth power's window registers,
which sit in the west field beside the capture buffer (40% dense at placement against 25% in
release 1.3). The twiddle products, release 1.3's worst, are not among them.
