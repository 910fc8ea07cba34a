Route 6: first whole sign-off
=============================

Run ``route6`` is the first layout of the netlist synthesized from the RTL at commit 94d49a1
(39,740 cells, the same count as ``synth1``), with the grid that spreads the M9 straps over each
stretch of rails between the macro columns. Run ``route5`` had taken the same netlist through the
route4 grid to check the new netlist alone (setup +8.8 ps and hold +9.0 ps in the final report,
no router violation) and was not given to sign-off.

The whole sign-off ran as ``signoff run signoff/rebab_foe.toml -D layout=build/layout/route6/rebab_foe
--out build/signoff/full1 --record`` in 16 minutes, the synthesized netlist taken from beside the
routed DEF. The verdict was SIGNOFF FAIL. Apart from the checks whose pending rows no longer
cover a failure, two checks failed on their own items:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 832 s
           rule/M7.W.2: 679 of 'Max. horizontal width of M7 : 640nm' at (106.18, 73.44) in rebab_foe,
           (106.18, 73.98) in rebab_foe, (106.18, 74.52) in rebab_foe and 676 more; stock blocks have none
   OPEN  gatesim      0 of 22 items passed, 785 s
           synth/test=workload: fails from ones: BENCH FAIL workload at cycle 4 (3.3 ns): nco_valid 0,
           nco_word fffff8fffff9fffffafffffbfffffcfffffdfffffeffffff in reset

The DRC markers sit every 0.54 um along the supply straps, on the via stacks from the rails up to
M9. Each stack filled the 1.6 um strap with cuts at 0.114 um, which left pads 1.5 um wide on M3
to M8, and the deck allows at most 640 nm across M7. Each supply connection now has five columns
of cuts (``-max_columns 5``), which keeps every pad near 0.5 um (measured on this run's floorplan
in a scratch session). Run route7 has that grid.

The gate-level failure is not a layout fault. It appears on the synthesized netlist as well as
on the final one, only in the start from all ones, where ``nco_word`` is not zero four cycles
into reset. It belongs to the reset path of the NCO lanes or to the bench's check of it.

=====================================  =================================
Sign-off figure (full1)                route6
=====================================  =================================
Setup slack, func SS                   +37.8 ps
Hold slack, func and shift FF          +7.1 ps (bank 0 ``wd_in[55]``)
Port skew, clk (SS)                    18.1 ps of 47.1 ps allowed
Clock latency, skew, slew (TT)         242 ps, 23 ps, 27.9 ps
IR drop VDD / VSS                      2.76% / 1.83%
Router violations, DRC rules failed    0, 1 (M7.W.2)
Power                                  67.4 mW
Cell area, utilization                 6,698 um2, 57.3%
Round cycles, NCO latency (bench)      4,096, 112 cycles
=====================================  =================================

Equivalence of the final netlist with the synthesized one, the RTL check, structure, crossings,
LVS, routing, grid, power and every timing check passed. The floorplan check passed on the routed
DEF for every target but the chain trace, which stops at the inverter pairs that hold repair put
on some scan paths; a copy that follows inverters found the eight chains whole.
