Runs s1 to s4: release 3.1 on six memories
==========================================

Release 3.1 is laid out from release 1.2's patched RTL with ``FOE_SIXMACRO`` defined, in
``build/sixmacro`` (``make GRADE=sixmacro``), with eight layout threads and release 3.0's outline,
grid and scripts. Runs s2 to s4 were built in scratch folders (``PLACED_DEF`` and ``LAYOUT_WORK``
under ``build/sixmacro_sN``) and judged by sign-off on their hand-over files:

.. code-block:: console

   $ signoff run signoff/rebab_foe_sixmacro.toml -D layout=build/sixmacro_sN/layout/rebab_foe \
         --only slack,power,ir,placement -j 8 --out build/signoff/sN

Run s1 ran the whole sign-off, which passed every check but ``record`` (``runs/signoff.csv`` had
no row for the part yet). Run s3's whole sign-off was stopped once its slack check had read the
hold, so it has no power figure. Standard-cell power is ``power_mw - macro_power_mw`` on the
workload at TT (goal at most 18.091 mW), block power is ``power_mw`` (goal at most 60.0 mW), cell
area is sign-off's ``cell_area_um2`` (goal at most 6,726.3 um2), slack is in ps and drop is the
worst point of each rail (limit 2.31%).

=====  ==========================================  ========  =======  =======  =============  ==========  ======  =========  ======
Run    Change                                      Setup SS  Hold FF  Hold SS  Drop VDD, VSS  Std. cells  Block   Cell area  Hold
                                                                                              (mW)        (mW)    (um2)      buffers
=====  ==========================================  ========  =======  =======  =============  ==========  ======  =========  ======
c2     release 3.0, for reference (run full13)     +26.0     +13.6    +39.6    1.09%, 1.16%   17.546      65.278  6,535.9    928
s1     release 3.0's settings, six memories        +32.1     +5.9     +16.2    1.30%, 1.31%   17.928      57.819  6,589.0    842
s2     s1 with the VSS strap drawn down            --        --       --       --             --          --      --         842
s3     hold repair margin 18 ps                    --        +6.3     --       --             --          --      --         1,163
s4     margin 14 ps, monitor inputs repaired as    +35.2     +13.1    +41.9    1.38%, 1.33%   17.995      57.887  6,598.8    901
       if they changed 10 ps early
=====  ==========================================  ========  =======  =======  =============  ==========  ======  =========  ======

Every run routed with no violation of the router's rules, and the global router ended each with
48 to 50 gcell edges over its derated capacity, every one with free tracks (46 in c2).

What each run decided
---------------------

s1. The first layout took release 3.0's settings with the 128x64 fixed at release 3.0's column
(``DELAY_MACRO_X`` 31.806 um) and met setup, drop, both power goals and the area goal at once.
The 64x64's place became rows, the utilization fell from 66.0% to 64.9%, and the spare grid's
point at (30.3, 45.8) um took a 25th cluster (500 spares). Two things missed. The supply pin
check found one M9 shape that differs from release 3.0's: the VSS strap that pdngen adds at
x = 19.746 um runs down only to the 128x64 (y = 55.04 um), where release 3.0's ran past the 64x64
to y = 26.96 um. And hold at FF signed off at +5.9 ps, under the +8 ps target, on the paths from
``mon_tdata`` into the capture ring's input registers, which the repair had left at +14.0 ps at
global routing.

s2. ``flow/m9_keep.tcl``, the part's post-grid step, draws that strap down to y = 26.96 um in the
wire and in the pin. The supply pin check then finds release 3.0's 42 shapes in the placed and
routed DEFs. Nothing else changed, and the final report's slack equalled s1's. Two deck draws ran
on s2 before s3 replaced it, with no judged marker.

s3. A hold repair margin of 18 ps everywhere, in place of 14 ps, inserted 1,163 hold buffers
against 842 and still signed off +6.3 ps at FF on ``mon_tuser[0]``. The flow's final report read
that path at +9.6 ps. The gap is in the reference: the input delay counts from the register at
the mean clock arrival, which the final report and sign-off pick differently, and the capture
ring's gated branch arrives about 20 ps after it.

s4. The margin went back to 14 ps, and the layout repairs the core's inputs as if they could
change 10 ps before the clock (a minimum input delay of -10 ps in the constraints' flow mode, for
this part only). That cost 59 hold buffers over s1, and hold at FF signed off at +13.1 ps on a
scan hop in FFT stage 1, with the monitor inputs no longer among the worst. s4 is the release's
layout.

s5. s4 rebuilt at commit 0dd9c66, where the constraints' memory derate names only release 3.1's
three memories (CI's placed-design check had refused the unmatched 64x64 pattern). The routed DEF
is s4's byte for byte (``808983d2...dbfd73``), and so is run full14's, which signed it off with
SIGNOFF PASS and every goal met (``full14.rst``). ``sixmacro/layout.png`` is its picture and
``sixmacro/breakdown.rst`` its power breakdown from full14.

Fields at placement and global route
------------------------------------

``make GRADE=sixmacro field-report`` on s4 and on release 3.0 (c2, rebuilt byte for byte in
full13). The density is the cells over the rows that the macros and their halos leave free, and
at global route the table adds the router's flagged gcells (horizontal and vertical) and the
guide demand, an estimate of nets over raw tracks. The pin strip is the 4.32 um of rows in front
of a delay macro's pin edge, counted in the FFT field too.

=======================  ==============  ==============  ============  ============  =========
Field                    Density at      Density at      Flagged       Guide demand  Guide p95
                         placement       global route    gcells H, V
=======================  ==============  ==============  ============  ============  =========
Release 3.0 (c2)
Capture, fourth power    40.1%           42.2%           5, 1          10.9%         43.1%
FFT                      62.7%           63.7%           34, 2         25.3%         50.0%
Pin strip, 128x64        7.2%            16.0%           0, 0          13.1%         31.9%
Pin strip, 64x64         8.5%            17.9%           0, 0          15.6%         36.1%
Accumulator, peak, fit   58.8%           59.6%           0, 0          28.5%         52.8%
Southern strip           48.5%           49.5%           3, 1          20.2%         48.6%
Release 3.1 (s4)
Capture, fourth power    39.6%           42.2%           6, 0          11.1%         45.1%
FFT                      62.3%           63.4%           32, 3         26.2%         52.1%
Pin strip, 128x64        6.7%            20.8%           0, 0          15.1%         38.9%
Accumulator, peak, fit   57.8%           58.5%           0, 0          28.6%         53.4%
Southern strip           44.1%           45.2%           1, 0          18.6%         46.6%
=======================  ==============  ==============  ============  ============  =========

The FFT field gained the 64x64's rows (4,974 um2 free against 4,680) and holds 64 more slice
registers (2,816), all at their sites. All 128 data pins of both delays now reach the one
33.6 um edge. At global route its strip is 20.8% dense against 16.0% and 17.9% in release 3.0's
two strips, its busiest layer (M4) reaches 22% of the tracks, two gcell-layer pairs are over the
raw tracks and the router flags none of its gcells. The pin edge was not a routing risk.

Drop map
--------

``scripts/drop_map.py`` on s4's VDD rail, in mV, bins of 16.2 by 18.4 um, north row first:

.. code-block:: text

   y \ x        8    24    40    57    73    89   105   122   138   154   170   186
    82.6      0.2   3.2   5.3   3.7   5.1   4.4   3.9   2.5   0.4   0.1   4.6     .
    64.3        .   4.2   3.5   4.0   9.6   7.1   3.5   3.0   2.4   1.1   0.1   1.1
    45.9      0.8   2.0   1.7   5.0   8.0   5.9   4.9   3.0   2.6   0.5   3.6     .
    27.5        .   1.2   1.5   3.0   4.6   4.0   0.8   0.1   0.1   1.2   0.2   1.2
     9.2        .   0.6   1.4   2.9   4.1   3.1   0.6   0.7   0.1   0.0   0.0   0.0

The plan expected the drop at or below release 3.0's, and it rose from 1.09% to 1.38% on VDD and
from 1.16% to 1.33% on VSS, still far under the 2.31% share. The worst points are FFT clock leaf
buffers in the middle of the FFT field (VDD at (75.4, 65.6) um, VSS at (62.2, 50.8) um), where
release 3.0's were too (7.6 and 8.1 mV, now 9.6 and 9.3 mV). The column where the 64x64 stood
(x = 40) drops 1.7 to 3.5 mV. The FFT draws 0.40 mW more than in release 3.0 (12.622 mW against
12.220), and its tree was built anew, so its leaf buffers stand elsewhere. No run varied the grid,
so the share of each cause is not known.

Power and area
--------------

By kind of cell (``scripts/power_breakdown.py`` on full14's sign-off of the same DEF,
``sixmacro/breakdown.rst``; release 3.0 from ``compact/breakdown.rst``), in cells, um2 and mW:

==================  ======================  ======================
Kind                Release 3.0 (c2)        Release 3.1 (s4)
==================  ======================  ======================
Clock buffers       221, 48.9, 2.397        273, 51.2, 2.389
Clock gates         9, 2.5, 0.011           9, 2.5, 0.011
Registers           7,755, 2,829.1, 8.556   7,816, 2,851.4, 8.728
Hold buffers        928, 60.1, 0.106        901, 60.5, 0.119
Other repair cells  2,119, 169.6, 1.030     2,273, 194.7, 1.129
Datapath logic      31,689, 3,363.8, 5.445  31,876, 3,380.0, 5.618
Spares and ties     679, 61.9, 0.001        571, 58.5, 0.001
Total               43,400, 6,535.9,        43,719, 6,598.8,
                    17.546                  17.995
Memories            7, 4,728.4, 26.732      6, 4,494.3, 20.892
Block               65.278                  57.887
==================  ======================  ======================

The memories' row is their Liberty power; the block adds the stated memory power of the limits
(21 mW in release 3.0, 19 mW here). The block fell by 7.39 mW, close to the plan's 7.55 mW (the
64x64's 5.716 mW of clock pins, 0.129 mW of leakage and 2 mW of stated power, less about 0.3 mW
of pairing logic). The pairing took 0.45 mW of standard cells, not the 0.25 to 0.3 mW the plan
estimated: 0.17 mW in the 61 added registers (64 pairing flops, three address bits fewer), 0.17 mW
in the datapath (the multiplexers on both sides of the memory and the address multiplexers), and
0.10 mW in repair cells. The FFT draws 12.622 mW against 12.220 mW. The standard cells keep
0.096 mW under the 18.091 mW goal and the cell area 127.5 um2 under 6,726.3 um2.

Setup
-----

The five worst ``clk`` setup paths of s4 end in the fourth power's square and real registers
(+35.2 ps, ``sample_i[1]`` to ``square_difference[16]``) and in a stage-2 twiddle product
(+35.5 ps). Release 3.0's worst path, the fourth power's window product at +26.0 ps, is not among
them, so it gained at least 14 ps. The fourth power's strip beside the capture buffer is 39.6%
dense at placement against 40.1%, and the freed rows lie east of it. No run isolated the cause.

Not checked
-----------

s3's power and drop were not read, and s2 had no sign-off of its own. The deck draws of s2 were
not repeated on s4; s4 has its own (``draws14.rst``).
