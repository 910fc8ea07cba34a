Run drop31: why release 3.1's worst static drop rose above release 3.0's
=========================================================================

Run full15 signed off release 3.0 (routed DEF ``5e878c9a...f5fad0``) and release 3.1
(``808983d2...dbfd73``) from commit f4911e0. The design plan (Release 3.1, section Floorplan and
grid) expected release 3.1's drop at or below release 3.0's, because it drops the 64x64 and keeps
release 3.0's grid, but both rails rose. Both stay well under the specification's 2.31% share.
This run built no layout and ran no sign-off. It reads run full15's sign-off folders (``ir/``,
``power/instances.tsv``, ``report.json``) and both routed DEFs with ``scripts/drop_compare.py``,
where ``$build`` is run full15's build folder:

.. code-block:: console

   $ python3 scripts/drop_compare.py $build/signoff/rebab_foe_compact $build/signoff/rebab_foe_sixmacro \
         --before-def $build/compact/layout/rebab_foe.def --after-def $build/sixmacro/layout/rebab_foe.def \
         --labels 3.0 3.1 --area 64x64_place 31.8 27.7 42.3 55.7 \
         --group pairing 'g_pair\.u_delays\.[a-z_]+\[' --picture runs/drop31/drop_maps.png

That command gives the tables and figures below and the picture, except the clock tree's
register and leaf counts, which come from the clock tree step's log in each layout folder, and the
field densities of runs c2 and s4. It takes about two minutes on one core. From sign-off's drop
check:

.. code-block:: text

   3.0  drop/VDD: 1.0891 % (at most 2.31), 7.62 mV at clkbuf_leaf_38_u_fft__03496_ (77.058, 59.13)
   3.0  drop/VSS: 1.1611 % (at most 2.31), 8.13 mV at clkbuf_leaf_50_u_fft__03496_ (89.964, 44.28)
   3.1  drop/VDD: 1.3771 % (at most 2.31), 9.64 mV at clkbuf_leaf_50_u_fft__03493_ (75.438, 65.61)
   3.1  drop/VSS: 1.3309 % (at most 2.31), 9.32 mV at clkbuf_leaf_17_u_fft__03493_ (62.154, 50.76)
   note: static, with ideal supplies: VDD over its 21 pin shapes on M9; VSS over its 21 pin shapes on M9

Cause
-----

The drop rose because of how current lines up on single rails of the FFT field, and the rebuilt
clock tree set most of it. Neither the grid nor the memories caused it. Sign-off holds every M9
strap at the supply, so a macro's current only flows in its own column's stacks and never crosses
the FFT rails. Taking out the 64x64 lowered the drop in its own column (from 5.4 to 1.7 mV on VDD
and from 5.3 to 1.3 mV on VSS), but the worst points never were there. In both releases each worst
point sits on a clock buffer in the middle of a 16.75 um M1 and M2 rail span in the FFT field,
between the stacks under an M9 strap and the next M8 finger. Most of its drop builds up along
that one rail. We model each span as a rail fed at both stacks (M1 and M2 in parallel,
27.9 ohm/um from the deck's sheet resistances). The solver's rise above the two stacks is 0.73
times that model, with R squared 0.991 to 0.992 over 1,506 to 1,697 spans on each rail and part.
The model puts 77 to 87% of each worst point's rise on the clock buffers of its span (three to
six of them).

The tree was built anew for release 3.1. The clock has 7,732 registers against 7,671, and the
tree builder made 221 leaf buffers for ``clk`` against 183, with 30 to 40 registers on most
leaves against 40 to 53. The FFT's gated clock now has 94 leaves (91 BUFx8 at 19.3 uA on average)
in place of 66 BUFx12 (27.5 uA), with the same 1.81 mA in all. As before, the tree builder stands
a dozen or more leaves along one row pair across the field. On average a leaf stands about 1 um
from its registers' centre in x but 2 um (up to 7.5 um) from it in y. The busiest rails hold 13
clock buffers (VDD at y = 59.13 um) in release 3.0 and 15 (VDD at 65.61 um) in release 3.1.
With 42% more leaves along those rows, more of them fall into the middle half of one span. At
release 3.1's VDD worst point three BUFx8 (``clkbuf_leaf_48`` to ``_50``, 56 uA) stand within
1.6 um of each other, 6 to 7.5 um from the west stacks of the span, whose middle is at 8.4 um.
Release 3.0's worst span has two BUFx12 2.6 um apart near its middle and a third 2.6 um from the
stacks. On VSS, ``clkbuf_leaf_15``, ``_17`` and ``_18`` and the FFT tree's root buffer
``clkbuf_0_u_fft__03493_`` (22.2 uA) share the rail at y = 50.76 um between x = 58.6 and
64.1 um. The feeds stayed as they were (stacks at 0.9 to 2.8 mV), and the
rise along the rail grew. On VSS the model's whole increase at the worst point is clock buffers
(6.91 to 8.07 mV, the other cells 1.40 and 1.42 mV). On VDD the clock buffers add 1.37 mV of model
drop (6.41 to 7.78 mV) and the other cells of the span 1.29 mV (0.98 to 2.27 mV, 34 against 18 uA),
half of it from one SDFHx2 (``u_fft.u_stage3.u_bf2.second_half``, 7.6 uA) beside the three leaves.
We did not find out why the tree builder chose smaller clusters. The FFT field also gained the
64x64's rows, and the register count grew by 61.

``runs/drop31/drop_maps.png`` (written by the command above) shows the field from x = 44 to 104 um
and y = 36 to 76 um. VDD is on top and VSS below, release 3.0 on the left and 3.1 on the right.
The colour runs from dark blue at 0 mV to red at 10 mV (bar at the bottom). White hatched columns
are the net's M9 straps, dotted lines its M8 fingers, black squares the clock buffers, and the
magenta cross marks the worst point.

Figures
-------

=========================================================  ======================  ======================
Figure                                                     Release 3.0             Release 3.1
=========================================================  ======================  ======================
Worst VDD drop                                             7.62 mV, 1.09%          9.64 mV, 1.38%
Worst VSS drop                                             8.13 mV, 1.16%          9.32 mV, 1.33%
Power in the drop analysis                                 65.28 mW                57.89 mW
Current per rail, standard cells / macros                  25.07 / 68.19 mA        25.71 / 56.99 mA
FFT clock leaves                                           66 BUFx12               91 BUFx8, 3 BUFx12
FFT leaf current, mean per leaf / all leaves               27.5 uA / 1.816 mA      19.3 uA / 1.811 mA
Clock buffers, all trees                                   214, 3.214 mA           267, 3.252 mA
Spans with 3 or more clock buffers in the middle half      0 (VDD), 1 (VSS)        3 (VDD), 3 (VSS)
Worst VDD span, current / of it clock buffers              121 / 103 uA            148 / 114 uA
Worst VDD point, drop at the stacks / rise along the rail  2.36 / 5.26 mV          1.96 / 7.68 mV
Worst VSS span, current / of it clock buffers              134 / 109 uA            133 / 103 uA
Worst VSS point, drop at the stacks / rise along the rail  1.60 / 6.53 mV          1.73 / 7.59 mV
Stack current at the worst spans' two ends, VDD            137, 105 uA             121, 98 uA
64x64 place (x 31.8 to 42.3, y 27.7 to 55.7 um), VDD drop  5.40 mV (the macro)     1.72 mV (2,498 cells)
=========================================================  ======================  ======================

The drop at the stacks is read on the cells next to each stack and interpolated to the worst
point, and the rise is the rest. The windows of 10 by 10 um that the command also lists do not
follow the drop. Release 3.1 draws 661 uA (91.9% of the area in cells) around release 3.0's VDD
worst point and drops only 4.25 mV there, because no clock buffer stands on a rail in the middle
of a span there.

Ruled out
---------

- Grid. The 21 M9 source shapes of each net and the layer resistances in the solver's decks are
  equal. Within 10 um of each of the four worst points no rail piece, stack, M8 or M9 shape
  differs between the two DEFs. The shapes that differ lie at x = 19.9 to 40.4 um, under the
  64x64's old place and the VSS strap west of it.
- Total current. The standard cells draw 2.6% more (25.71 against 25.07 mA), far less than the
  26% rise on VDD, and the macros 11.2 mA less.
- Density. The FFT field was 62.7% and 62.3% dense at placement (runs c2 and s4). The 10 um
  windows around the VDD and VSS worst points are 71.0% and 69.1% in release 3.0 and 75.8% and
  68.3% in release 3.1.
- The pairing logic. Its 214 bus registers draw 0.62 mA at y = 75.9 to 89.4 um, 22 um or more from
  release 3.1's worst points, with at most 5.1 mV.
- The 64x64's place. Its rows now drop at most 1.7 mV (VDD) and 1.3 mV (VSS), 20 um or more from
  the worst points.

One change of the grid shows elsewhere. In release 3.1 the VSS rails in the 64x64's old rows
(y = 27.0 to 54.5 um) have no stacks under the M9 strap at x = 19.746 um, which
``flow/m9_keep.tcl`` draws down on M9 only, as the plan says. Their west ends (x = 18.9 to
25.7 um) are fed from one side, and that bin of the VSS map rose from 0.6 to 2.8 mV.

Next job
--------

We made no fix here. The one worth a layout run is a step after the tree is built, for release
3.1 only so that release 3.0 still builds byte for byte. It would move the FFT's leaf buffers so
that no rail span holds more than one of them in its middle half, either onto other rails of
their row pairs or along the row to within about 2 um of a stack column, where a buffer drops less
than half of what it drops at mid-span. It must then be judged on drop, setup, skew and the power
goal by sign-off. Shorter spans below M9 would need a new grid design. The fingers of both nets
and their bars share M8, so a second finger in a gap would have to cross the other net's finger to
reach its own strap.

Not checked
-----------

- The cause of the tree builder's smaller clusters was not traced. No tree was rebuilt.
- The 0.73 between the solver and the rail model was not explained. The model leaves out the
  cells' own M1 and the solver's node spacing, and we use it only to compare spans.
- ``ir/*.current.csv`` holds branch currents of the grid, not instance currents. The instance
  currents here are the decks' instance powers (``ir/*.tcl``) over 0.7 V, which are
  ``power/instances.tsv`` plus the stated SRAM power of the macros. Of the branch currents only
  the stacks' lowest cuts were read, and the currents in the M8 fingers and bars were not.
- The workload's toggle rates (``activity/``) were not compared, only the power that they give.
- No layout or sign-off was run, so neither next job has a measured effect.

``scripts/drop_compare.py`` was seen to fail on bad input. With a copy of release 3.1's sign-off
folder that lacks ``ir/VSS.current.csv`` it exits 1 with ``missing .../ir/VSS.current.csv``. With
an unreadable voltage on line 5000 of ``ir/VDD.voltage.csv`` it exits 1 and names that line.
