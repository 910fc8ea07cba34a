Full 9: release 1.1, the base with spare cells
==============================================

This is the layout that release 1.1 stands on. Against full8 it carries 24 clusters of
20 spare cells in the base layers (design plan, section Spare cells), and the repair after
the clock tree and at global route aims 45 ps past setup and 18 ps past hold, where full8's
aimed 0 and 10. The RTL, constraints, outline, pins and slices are the freeze's, unchanged.

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 491727f beside the
project, with an empty build folder, on eight layout threads. It took 30 minutes from
synthesis to the last own check, beside the metal-only trials, and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 193 s
   PASS  slack        36 of 36 items passed, 370 s
   PASS  gatesim      22 of 22 items passed, 1084 s
   PASS  drc          3 of 3 items passed, 1119 s
           note: the deck ran on 46 of the die's 230 windows; --seed draws others
           note: 28945 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1184 s
   PASS  ir           2 of 2 items passed, 1200 s
   PASS  rtl          7 of 7 items passed, 1314 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rebab_foe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same routed DEF in the same run: the floorplan check
(7 of 7), the scan shift through all eight chains (7,755 flops, with the 48 idle spare flops
left out), the four-state reset check on the RTL, the synthesized and the routed netlist, the
SLVT share (8.03%), the clock report, the spare check (480 cells in 24 clusters, 0 problems)
and the grid deck check (no M8 or M9 spacing marker over the whole die).

===================================  ====================  ====================
Figure                               full8 (release 1.0)   full9 (release 1.1)
===================================  ====================  ====================
Setup slack, func SS                 +23.2 ps              +62.4 ps
Hold slack, FF                       +8.4 ps               +14.0 ps
Port skew, clk (SS)                  7.1 ps of 47.1 ps     16.2 ps of 47.1 ps
Clock latency and skew (SS)          244 ps, 23.0 ps       238 ps, 25.0 ps
Clock slew (TT)                      28.0 ps               27.1 ps
IR drop VDD / VSS                    2.02% / 2.32%         2.31% / 2.03%
Placed cells, utilization            45,399, 57.5%         50,190, 59.4%
Spare cells                          none                  480 in 24 clusters
Hold buffers (tree and global route) 2,655                 7,069
SLVT share                           7.31%                 8.03%
Power (workload, TT)                 67.13 mW              67.85 mW
Mutants, all / control               93.3% / 95.0%         93.3% / 95.0%
Die, core                            20,770.7 um², 224.10 x 89.37 um (both)
===================================  ====================  ====================

Global routing ended with 2 gcell edges 2 tracks over their adjusted capacity, with free
tracks on both, and the detailed router left no violation. The clock report of our own
script, in ps:

.. code-block:: text

   group                      clock   corner  sinks       min      mean       max    skew
   clk registers              clk     ss       7671     238.0     243.9     262.4    24.4
   clk memories               clk     ss          7     263.9     277.6     296.0    32.0
   fab_clk registers          fab_clk ss         84     123.3     124.1     124.6     1.3
   clk port registers         clk     ss        366     241.6     246.9     249.1     7.5
   clk registers              clk     ff       7671     133.2     138.7     149.2    15.9

Margins
-------

Full8's record named the cause of its worst setup path, the FFT twiddle multiplier's carry
chain plus 37.6 ps of skew between two leaves of the FFT's gated branch, and as next steps a
later leaf for the capture registers or an earlier one for the launch registers, and faster
flavours for the chain's seven RVT cells. We took the second step, through the repair: with a
setup margin of 45 ps the repair works on every path with less than 45 ps in hand, the
twiddle multipliers among them, by sizing and by swapping cells to faster flavours (the SLVT
share rose from 7.31% to 8.03%). No path of the block now has less than +62.4 ps, and the
twiddle multiplier no longer holds the worst one. We did not move any leaf, since the worst path now has 62 ps in hand
and a later capture leaf would cost hold on the same registers.

The spares alone had left the old margins just met (a working layout with the spares and the
old repair read +27.0 ps and +8.6 ps). The setup margin alone brought setup to +63.2 ps but
took hold to +6.6 ps on a bank's write data pin, because the repair had sped up the path into
it. Hold at FF loses 4 to 6 ps between global and detailed routing on such paths and on the
scan hops from an ungated to a gated leaf, so the hold margin went from 10 to 18 ps. That cost
about 4,400 hold buffers, 2 points of utilization and 0.7 mW. A 14 ps margin gave +8.5 ps.
These trial layouts were built in scratch folders from the same files (exp_margin, exp_m2,
exp_m3), and exp_m3's routed DEF is byte for byte this run's.

Worst paths
-----------

From sign-off's reports of this run (``python3 scripts/worst_paths.py``), in ps.

**func setup at SS, +62.4.** From ``u_fourth_power.square_difference[1]`` to
``u_fourth_power.real_low[15]``, through 20 cells of the fourth power's squaring adders (FAx1
and MAJx2, most of them LVT now, and one repair cell). The launch clock arrives at 253.7 and
the capture clock at 219.2 past its edge, both behind the fourth power's clock gate, so the
path loses 34.5 ps to skew, of which clock reconvergence pessimism gives back 26.6. Data takes
82.1 to leave the flop and 735.0 through the logic. What limits it is again an adder chain
plus the skew inside one gated branch. Next for margin, if ever needed: the same leaf move as
named in full8, now for the fourth power's squaring registers.

**func hold at FF, +14.0.** From the input port ``mon_tdata[1]`` to ``u_capture.in_data[1]``.
The input delay is counted from the reference clock at 130.1, the port and three buffers
(two of them hold buffers) add 51.9, and the capture register is clocked at 154.5 behind the
capture gate, with 8.0 of uncertainty and 5.4 of hold. What limits it is the port budget's
reference being 24 ps earlier than the capture leaf. Next for margin: nothing needed.

**shift.** The worst setup of mode shift is +673.4 at SS, the bound on the laser bridge's
crossing (``u_laser_bridge.u_fifo.entries[1][53]`` to ``las_data[21]`` through four cells,
against the 941 ps max-delay). The worst hold of shift is the same port path as in func,
+14.0 at FF.

Release run
-----------

``signoff run signoff/rebab_foe.toml --release --out build/signoff/release`` ran on the same
build folder from a second clean checkout, of commit f4bf3d3 (the recorded figures and one make
dependency after 491727f), beside the project so that the lock check could compare the locked
limits. The release bars pass:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  coverage     8 of 8 items passed, 197 s
   PASS  slack        36 of 36 items passed, 440 s
   PASS  mutants      2 of 2 items passed, 1202 s
           note: survivor 109 (control): rtl/foe_registers.sv:127: bit 10 of the value after ...
   PASS  drc          3 of 3 items passed, 1218 s
   PASS  ir           2 of 2 items passed, 1272 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rebab_foe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

As at release 1.0, the extra bench does not count at a release, so mutant 109, which only
``test=laser_drops`` catches, shows as a survivor there, and the bars are met without it. The
record check compared against this run's own recorded figures.

Deck draws
----------

Sign-off's deck runs on a draw of 46 of the die's 230 windows. Four more draws ran on this
layout, each ``--only drc --seed N -j 2`` with its own folder, side by side:

=======  ===========  ==============  ===========================
Draw     Windows      Judged markers  Stock markers (not judged)
=======  ===========  ==============  ===========================
default  46           0               28,945
seed 1   46           0               29,649
seed 2   46           0               27,090
seed 3   46           0               26,032
seed 4   46           0               25,394
=======  ===========  ==============  ===========================

The five draws cover 124 of the 230 windows, counted by the window grid cell in which the
centre of each window's short M3 shapes falls, since the reports do not name the windows (one
window of seed 3 has no M3 and is not counted). No judged marker came up, so nothing needed a
fix.

Spares
------

``runs/full9/spares.csv`` is the list that ``scripts/spare_cells.py`` wrote from this run's
routed DEF, and ``full9/layout.png`` outlines each cluster in red. Each cluster's tie-low cell
drives 38 inputs. The repair after placement, after the tree and at global route reports the
tie nets as holding many pins and leaves them, since the tie cells carry dont-touch. No Liberty
or SDC limit applies to them, and sign-off's electrical check passed. The metal-only change path
was rehearsed on this layout (``runs/eco1.rst``).

Unchecked: memory timing beyond the typical views, and the deck outside its sampled windows.
