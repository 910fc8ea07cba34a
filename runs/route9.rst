Route 9: whole sign-off, every check met
========================================

Run ``route9`` is the layout that the flow now builds: the netlist synthesized from the RTL at
commit 94d49a1 (39,740 cells), each macro column covered by 0.9 um straps of alternating nets
2 um apart, and every supply via stack kept to six columns of cuts. It took 2 minutes 25 s from
the floorplan to the GDS with eight threads. Detailed routing closed with no violation, and the
floorplan check passed on the routed DEF for every target, the slice registers 0.00 um from their
sites and the eight chains whole.

The drop and the deck were run first (``--only ir,drc``), then the whole sign-off with
``signoff run signoff/rebab_foe.toml -D layout=build/layout/route9/rebab_foe --out build/signoff/full3
--record``, in 13 minutes. Every check passed on its own items. The verdict was still SIGNOFF
FAIL, because 23 rows of the pending list (``gatesim`` to ``record``, all reading "no routed
layout yet" or similar) no longer cover a failure and have to be removed:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 282 s
           fail pending/*: nothing fails under the pending row rebab_foe:slack: remove the row
   setup/func/SS  0.028434 ns, u_fft.u_stage1.u_bf2.out_im[1]$_DFF_P_/QN to u_fft.u_stage1.g_twiddle.u_twiddle.imag_cos_high[22]$_DFF_P_/D
   hold/func/FF   0.008546 ns, u_fft.u_stage3.u_bf1.g_flops.delay_re[0][5]$_DFF_P_/QN to u_fft.u_stage2.g_twiddle.u_twiddle.twiddle_cos[14]$_DFF_P_/SI
   drop/VDD 1.5499 % (at most 3), 10.8 mV;  drop/VSS 2.0683 % (at most 3), 14.5 mV
   gatesim final/test=workload passes from seed1, seed2, seed3, ones

The figures of this run were written to ``runs/signoff.csv`` by ``--record``; the record check
compares later runs with them.

======================================  ============================
Sign-off figure (full3)                 route9
======================================  ============================
Setup slack, func SS                    +28.4 ps
Hold slack, func and shift FF           +8.5 ps
Port skew, clk (SS)                     12.4 ps of 47.1 ps allowed
Clock latency, skew, slew (TT)          236 ps, 20.6 ps, 27.5 ps
IR drop VDD / VSS                       1.55% / 2.07%
Router violations, deck rules failed    0, 0 (46 of 230 windows)
Power                                   67.2 mW
Placed cells, cell area, utilization    45,168, 6,674 um2, 57.2%
Wire length, vias                       260,056 um, 421,994
Round cycles, NCO latency (bench)       4,096, 112 cycles
======================================  ============================

The project's own checks ran on the same layout, handed over by the default flow as
``build/layout/rebab_foe.*`` (its DEF is byte for byte that of route9). ``make scan-shift`` with the
routed DEF passed all eight chains, and ``make clock-report`` gave:

.. code-block:: text

   group                      clock   corner  sinks       min      mean       max    skew
   clk registers              clk     ss       7671     236.1     241.7     256.7    20.6
   clk memories               clk     ss          7     264.3     271.2     283.7    19.4
   clk port registers         clk     ss        366     236.9     246.4     249.3    12.3
   clk registers              clk     ff       7671     132.7     137.3     147.5    14.8

The memories are clocked about 30 ps after the mean of the registers, the delay of their own
clock buffers into the 25 fF clock pins.

Unchecked: the deck checks a sample of the die, 46 of its 230 windows of 10 um, drawn toward
the windows with the most signal wires. Two more draws (``--only drc --seed 2`` and ``--seed 3``)
found no marker either, but the draws favour the same wire-heavy windows. The timing views of the memories are typical only, so
paths through them are estimates, and one set of RC rules serves both corners. The grid has no
M8 straps (pdn_m8).
