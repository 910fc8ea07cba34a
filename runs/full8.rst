Full 8: the closing run and release 1.0
=======================================

This is the closing layout of the block and the run that release 1.0 stands on. Against full7,
the M8 straps moved to the margins below and above the rows, and the core gave up its top row
for the VDD strap (``runs/pdn_m8.rst``, third attempt). The channel between the bank columns
got an M9 strap pair of the grid script's own, and the bench gained the long laser-drop run
for coverage and mutants. The RTL is the freeze's.

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 9a9d672 with an empty
build folder, on eight layout threads. It took 22 minutes from synthesis to the last own check.
The routed DEF is byte for byte the one of the scratch layout m8f, built earlier from the same
files in another folder.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 132 s
   PASS  slack        36 of 36 items passed, 292 s
   PASS  drc          3 of 3 items passed, 903 s
           note: the deck ran on 46 of the die's 230 windows; --seed draws others
           note: 27868 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 967 s
   PASS  ir           2 of 2 items passed, 1020 s
   drop/VDD 2.0193 % (at most 3), 14.1 mV;  drop/VSS 2.3233 % (at most 3), 16.3 mV
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS rebab_foe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check has nothing to compare in a clone outside the project's working folder, so it
reads N/A here. It passed in the release run below, which ran from a checkout beside it.

The project's own checks passed on the same routed DEF in the same run: the floorplan check
(7 of 7, core 224.10 x 89.37 um), the scan shift through all eight chains (7,755 flops), the
four-state reset check on the RTL, the synthesized and the routed netlist, and the SLVT share
(7.31%).

=====================================  ===============  ===============
Figure                                 full7            full8
=====================================  ===============  ===============
Setup slack, func SS                   +40.6 ps         +23.2 ps
Hold slack, FF                         +9.1 ps          +8.4 ps
Port skew, clk (SS)                    5.8 ps           7.1 ps of 47.1 ps
Clock latency and skew (SS, sign-off)  232 ps, 34.5 ps  244 ps, 23.0 ps
Clock slew (TT)                        26.8 ps          28.0 ps
IR drop VDD / VSS                      1.97% / 2.08%    2.02% / 2.32%
Core, placed cells, utilization        89.64 um,        89.37 um,
                                       45,549, 57.3%    45,399, 57.5%
SLVT share                             9.02%            7.31%
Global-route overflow                  0 (8)            0 (11)
Power (workload, TT)                   67.26 mW         67.13 mW
M8.S.7 / M8.S.8 markers (not judged)   292 / 292        0 / 0
Mutants, all / control                 93.3% / 90.0%    93.3% / 95.0%
=====================================  ===============  ===============

The die area goal of the locked limits (at most 20,771 um\ :sup:`2`) holds at 20,770.7.
The clock report of our own script, in ps:

.. code-block:: text

   group                      clock   corner  sinks       min      mean       max    skew
   clk registers              clk     ss       7671     240.5     249.4     264.4    23.9
   clk memories               clk     ss          7     263.5     272.6     275.2    11.7
   fab_clk registers          fab_clk ss         84     121.1     121.7     122.2     1.1
   clk port registers         clk     ss        366     247.9     249.6     254.5     6.6
   clk registers              clk     ff       7671     136.4     142.2     151.0    14.6

Worst paths
-----------

From sign-off's reports of this run (``python3 scripts/worst_paths.py``), in ps.

**func setup at SS, +23.2.** From ``u_fft.u_stage1.g_twiddle.u_twiddle.twiddle_sin[1]`` to
``real_sin_low[16]`` of the same twiddle multiplier. The launch clock arrives at 261.8 and the
capture clock at 224.2 past its edge, both behind the FFT's clock gate, so the path loses
37.6 ps to skew before any logic. The data takes 83.5 to leave the flop and 764.7 through 22
cells, most of them the multiplier's carry chain (FAx1 and MAJx2 cells of 20 to 55 each).
Uncertainty takes 28.0 and setup 24.5, and clock reconvergence pessimism gives back 20.4. What
limits it is the multiplier's carry chain plus the skew between two leaves of one gated branch.
Next for margin: give the capture registers a later leaf (insert_buffer -load_pins after the
tree) or the launch registers an earlier one, and swap the chain's seven RVT cells to LVT or
SLVT, which the SLVT share (7.31% of 25%) leaves room for.

**func hold at FF, +8.4.** From ``u_capture.filled`` to the scan input of
``u_fft.u_stage1.g_twiddle.u_twiddle.scaled_real[4]``, a direct scan hop. The launch clock
arrives at 136.8, clock-to-output is 32.5, and the wire adds 0.2. The capture clock arrives
at 152.7 behind the FFT's clock gate, and uncertainty 8.0 and hold 6.7 need the data until
161.0, less 6.4 of pessimism. What limits it is the skew between an ungated launch leaf and a
gated capture leaf on a path with no logic. Next for margin: a hold margin of a few ps more in
the flow, which would put one delay cell on such hops, or stitching that orders the chains so
that a hop stays within one clock-gate branch.

**shift.** The worst setup of mode shift is +662.9 at SS: the bound on the laser bridge's
crossing, from ``u_laser_bridge.u_fifo.entries[1][55]`` through four cells (181.5) to
``las_data[23]`` on ``fab_clk``, against the 941 ps max-delay less 17.4 of setup. It is limited
by nothing near: the shift clock's own paths are faster still. The worst hold of shift is the
scan hop above, +8.4 at FF, since both modes share the clock tree and the hop.

Deck draws
----------

Sign-off's deck runs on a draw of 46 of the die's 230 windows. Four more draws ran on this
layout, each ``--only drc --seed N -j 2`` with its own folder, side by side:

=======  ===========  ==============  ===========================
Draw     Windows      Judged markers  Stock markers (not judged)
=======  ===========  ==============  ===========================
default  46           0               27,868
seed 1   46           0               29,835
seed 2   46           0               26,826
seed 3   46           0               26,066
seed 4   46           0               26,251
=======  ===========  ==============  ===========================

The five draws cover about 130 of the 230 windows, counted by the window grid cell in which the
centre of each window's short M3 shapes falls, since the reports do not name the windows. No
judged marker came up, so nothing needed a fix. The same four draws on the scratch layout m8f,
whose DEF is identical, gave the same stock counts.

Release run
-----------

``signoff run signoff/rebab_foe.toml --release --out build/signoff/release`` ran on the same
build folder from a second clean checkout of 9a9d672, beside the project's working folder so
that the lock check could compare the locked limits. The release bars pass:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 92 s
   PASS  coverage     8 of 8 items passed, 194 s
   PASS  slack        36 of 36 items passed, 251 s
   PASS  mutants      2 of 2 items passed, 795 s
           note: survivor 109 (control): rtl/foe_registers.sv:127: bit 10 of the value after ...
   PASS  drc          3 of 3 items passed, 799 s
   PASS  ir           2 of 2 items passed, 879 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rebab_foe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the extra bench does not count, so mutant 109, which only ``test=laser_drops``
catches, shows as a survivor there, and the bars are met without it. The record check of this
run compared against the figures of full7, which the checkout still held; every figure was
within its 2% (setup moved by 17.4 ps, inside 2% of the period, 18.8 ps).

Hand-off views
--------------

``make views`` rebuilt the views from this layout. Its first try failed the pin-order row of
the views check: the check took the core as centred in the die and put 50% of the west edge at
44.82 um, while ``clk`` stands at 44.70 um, 50% of the built core. With the core's extent read
from the DEF's rows (commit fb1bc31) the whole target passed:

.. code-block:: text

   LEF: 364 south pins, 55 west pins, supplies VDD POWER, VSS GROUND
   pin order: 364 south and 55 west pins listed, 1 with a position
   clock-to-output over 1076 arcs: slow 250.89 to 500.59 ps, fast 143.01 to 267.65 ps
   SS: model against layout, 828 port checks, 827 within 2 ps, from -9.10 ps (las_ready setup) to +1.10 ps (las_ready hold)
   FF: model against layout, 828 port checks, 828 within 2 ps, from -1.37 ps (las_ready setup) to +0.96 ps (las_ready hold)
   views against sign-off: pass

Unchecked: memory timing beyond the typical views. ``runs/signoff.csv`` holds this run's
figures, and ``full8/layout.png`` is the routed layout.
