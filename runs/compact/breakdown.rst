.. Written by scripts/power_breakdown.py; do not edit.

Power and cell area of rebab_foe_compact
========================================

From the sign-off run in ``build/signoff/rebab_foe_compact`` (verdict PASS). Power comes from the power check on the workload at TT, per instance from ``power/instances.tsv``. Cell sizes come from the LEFs and connectivity from the routed netlist ``layout/final.v``. The standard cells take 17.546 mW of the 65.278 mW of the block.

Power check groups
------------------

Internal, switching and leakage power include the memories' Liberty power. The macro group adds the memory power stated in the limits file, which no instance carries. The clock group is exactly the clock buffers and clock gates, and the sequential group the registers with the spare flip-flops.

===================  ===========  ===================  =============
Group                Report (mW)  Standard cells (mW)  Memories (mW)
===================  ===========  ===================  =============
Internal                  36.441               10.692         25.749
Switching                  6.890                6.810          0.081
Leakage                    0.947                0.044          0.902
Stated memory power       21.000                              21.000
Clock                      2.408                2.408
Sequential                 8.556                8.556
Combinational              6.582                6.582
Macro                     47.732                              47.732
Total                     65.278               17.546         47.732
===================  ===========  ===================  =============

By kind of cell
---------------

==================  ======  =============  ==============  ============  ==========  ==========  ============
Kind                Cells   Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)  Area (um2)  In cell area
==================  ======  =============  ==============  ============  ==========  ==========  ============
Clock buffers          221          0.717           1.679         0.001       2.397        48.9           yes
Clock gates              9          0.007           0.004         0.000       0.011         2.5           yes
Registers            7,755          7.546           1.008         0.002       8.556     2,829.1           yes
Hold buffers           928          0.034           0.072         0.000       0.106        60.1           yes
Other repair cells   2,119          0.134           0.880         0.016       1.030       169.6           yes
Datapath logic      31,689          2.253           3.167         0.024       5.445     3,363.8           yes
Spares                 480          0.000           0.000         0.001       0.001        53.2           yes
Tie cells              199          0.000           0.000         0.000       0.000         8.7           yes
Taps                   737          0.000           0.000         0.000       0.000        21.5            no
Endcaps              1,760          0.000           0.000         0.000       0.000        51.3            no
Decaps              24,801          0.000           0.000         0.000       0.000     4,791.7            no
Fill                22,230          0.000           0.000         0.000       0.000       464.3            no
All standard cells  92,928         10.692           6.810         0.044      17.546    11,864.7
Cell area set       43,400         10.692           6.810         0.044      17.546     6,535.9
Memories                 7         25.749           0.081         0.902      26.732     4,728.4            no
==================  ======  =============  ==============  ============  ==========  ==========  ============

The sign-off figures cell_area_um2 and placed_cells count the cells placed in rows that have a signal pin, which are the kinds marked yes, spares and tie cells included. Taps, endcaps, decaps and fill have no signal pin, and the memories are blocks outside the rows. That set takes exactly 6,535.92240 um2 in 43,400 cells, as in the report. The memory row gives only their Liberty power.

The other repair cells are, by name, ``rebuffer*`` (1,706), ``output*`` (254), ``input*`` (139), ``port_buffer*`` (12), ``load_slew*`` (8). The ``remap*`` cells are logic gates, the others buffers and inverters. Datapath logic includes 4 top-level cells from synthesis (``_NNNN_``). Of the 480 spares, 0 are in service, driving other cells directly or through spares in service (none).

By unit
-------

Cells named under a unit belong to it. A top-level clock buffer goes to the unit of the registers, clock gates or memories it clocks. A hold buffer goes to the unit of the pins its chain drives, and any other top-level cell to the unit of its loads, or of its driver when it drives only ports. A cell that serves several units is shared.

Power (mW):

==============  ==========  =========  =====  ======  =====  =====  ======
Unit            Clock tree  Registers  Hold   Repair  Logic  Other  All
==============  ==========  =========  =====  ======  =====  =====  ======
u_fft                1.452      6.241  0.076   0.632  3.819  0.000  12.220
u_fourth_power       0.212      0.731  0.000   0.177  1.213  0.000   2.333
u_accumulator        0.330      0.868  0.011   0.168  0.297  0.000   1.674
u_laser_bridge       0.095      0.361  0.000   0.000  0.000  0.000   0.457
u_capture            0.053      0.236  0.019   0.033  0.086  0.000   0.427
u_peak               0.042      0.089  0.000   0.002  0.019  0.000   0.151
u_fit                0.019      0.023  0.000   0.002  0.008  0.000   0.053
u_registers          0.001      0.001  0.000   0.002  0.003  0.000   0.007
u_core_reset         0.000      0.004  0.000   0.000  0.000  0.000   0.004
u_fab_reset          0.000      0.001  0.000   0.000  0.000  0.000   0.001
shared               0.204      0.000  0.000   0.015  0.000  0.000   0.219
spares               0.000      0.000  0.000   0.000  0.000  0.001   0.001
physical             0.000      0.000  0.000   0.000  0.000  0.000   0.000
Total                2.408      8.556  0.106   1.030  5.445  0.001  17.546
==============  ==========  =========  =====  ======  =====  =====  ======

Area (um2):

==============  ==========  =========  ====  ======  =======  =======  ========
Unit            Clock tree  Registers  Hold  Repair  Logic    Other    All
==============  ==========  =========  ====  ======  =======  =======  ========
u_fft                 17.4    1,228.9  20.3    38.4  1,436.6      8.4   2,750.1
u_fourth_power         3.3      143.1   0.3    11.4    385.0      0.0     543.1
u_accumulator          4.3      214.5  10.5    17.6    241.7      0.2     488.8
u_laser_bridge         1.7      128.3   0.2     5.8     78.4      0.0     214.3
u_capture              2.1       92.6  27.7    12.7     47.3      0.0     182.4
u_peak                 7.4      410.1   0.3    10.0    435.0      0.0     862.9
u_fit                  8.0      400.9   0.2    30.9    585.1      0.1   1,025.1
u_registers            3.7      208.5   0.2     9.1    154.4      0.0     375.9
u_core_reset           0.0        1.1   0.0     0.1      0.0      0.0       1.2
u_fab_reset            0.0        1.1   0.0     0.1      0.1      0.0       1.3
shared                 3.5        0.0   0.6    33.4      0.0      0.0      37.6
spares                 0.0        0.0   0.0     0.0      0.0     53.2      53.2
physical               0.0        0.0   0.0     0.0      0.0  5,328.8   5,328.8
Total                 51.4    2,829.1  60.1   169.6  3,363.8  5,390.7  11,864.7
==============  ==========  =========  ====  ======  =======  =======  ========

Cells:

==============  ==========  =========  ====  ======  ======  ======  ======
Unit            Clock tree  Registers  Hold  Repair  Logic   Other   All
==============  ==========  =========  ====  ======  ======  ======  ======
u_fft                   75      3,367   311     495  13,371     192  17,811
u_fourth_power          14        392     5     195   3,259       0   3,865
u_accumulator           20        588   172     231   2,214       4   3,229
u_laser_bridge           9        352     3      68     861       0   1,293
u_capture               11        254   416     181     536       0   1,398
u_peak                  32      1,125     5     109   4,318       1   5,590
u_fit                   35      1,099     3     430   5,456       2   7,025
u_registers             16        572     3     116   1,670       0   2,377
u_core_reset             0          3     0       1       1       0       5
u_fab_reset              0          3     0       2       2       0       7
shared                  18          0    10     291       1       0     320
spares                   0          0     0       0       0     480     480
physical                 0          0     0       0       0  49,528  49,528
Total                  230      7,755   928   2,119  31,689  50,207  92,928
==============  ==========  =========  ====  ======  ======  ======  ======

Hold buffers by the path they fix
---------------------------------

Each hold buffer is followed forward through buffers and inverters to the pins it drives, and back to the pin that launches its path. Every buffer of a chain of hold buffers takes the class of the chain's first buffer. A buffer that reaches a memory pin is a memory input, and one that reaches a scan input and other pins is functional and scan together. A register's group is the clock gate that its clock net leads up to through the clock buffers, or the ungated tree of its clock port (the memory clock buffers hang on it). Scan hops are traced from the SI pin of every scan flop back to the QN that launches it. A hop counts as buffered when a hold buffer of any class lies on it.

=====  =======================================  =======  ==========  ==========  =============  ===============  ============
Class  Path                                     Buffers  Area (um2)  Power (mW)  Buffered hops  Buffers on them  Hops without
=====  =======================================  =======  ==========  ==========  =============  ===============  ============
a      Scan hop inside one clock gate's group        69         4.0       0.010             69               69         7,103
a      Scan hop inside the ungated tree               6         0.3       0.000              6                6           531
b      Scan hop, ungated to gated                     0         0.0       0.000              0                0             0
b      Scan hop, gated to ungated                     2         0.1       0.000              2                2             5
b      Scan hop, gated to another gate's group       10         0.6       0.000             10               10            21
c      Functional, from an input port               180        11.7       0.004
c      Functional, to a register's data pin          20         1.2       0.001
c      Functional, to logic                          17         1.1       0.001
c      Functional, to an output port                  0         0.0       0.000
c      Functional and scan together                   0         0.0       0.000
d      Memory input                                 616        40.5       0.090
e      Scan_in port to a chain's first flop           8         0.6       0.000              7                8             1
All                                                 928        60.1       0.106             94               95         7,661
=====  =======================================  =======  ==========  ==========  =============  ===============  ============

The scan flops form 7,755 hops, of which 94 carry a hold buffer.

By unit:

==============  =====  =======  ==========  ==========
Unit            Class  Buffers  Area (um2)  Power (mW)
==============  =====  =======  ==========  ==========
u_fft           a           64         3.7       0.010
u_fft           b            3         0.2       0.000
u_fft           d          244        16.4       0.066
u_fourth_power  b            1         0.1       0.000
u_fourth_power  e            4         0.2       0.000
u_accumulator   a            2         0.1       0.000
u_accumulator   b            2         0.1       0.000
u_accumulator   c           26         1.5       0.001
u_accumulator   d          142         8.7       0.009
u_laser_bridge  a            3         0.2       0.000
u_capture       a            1         0.1       0.000
u_capture       c          181        11.8       0.004
u_capture       d          230        15.5       0.015
u_capture       e            4         0.3       0.000
u_peak          a            4         0.2       0.000
u_peak          b            1         0.1       0.000
u_fit           a            1         0.1       0.000
u_fit           b            2         0.1       0.000
u_registers     b            3         0.2       0.000
shared          c           10         0.6       0.000
==============  =====  =======  ==========  ==========

Class b hops between groups, the twelve pairs with the most buffers:

========================================  ========================================  ====  ========  =======  =======
From group                                To group                                  Hops  Buffered  Buffers  Without
========================================  ========================================  ====  ========  =======  =======
u_fit.u_clock_gate.u_icg                  u_registers.u_clock_gate.u_icg               4         3        3        1
u_capture.u_input_gate.u_icg              u_fft.u_clock_gate.u_icg                     3         2        2        1
u_peak.g_running_gate.u_clock_gate.u_icg  clk (ungated)                                3         2        2        1
u_accumulator.u_clock_gate.u_icg          u_fit.u_clock_gate.u_icg                     2         1        1        1
u_capture.u_input_gate.u_icg              u_fourth_power.u_clock_gate.u_icg            1         1        1        0
u_fourth_power.u_clock_gate.u_icg         u_fft.u_clock_gate.u_icg                     4         1        1        3
u_registers.u_clock_gate.u_icg            u_fit.u_nco_clock_gate.u_icg                 1         1        1        0
u_registers.u_clock_gate.u_icg            u_peak.u_clock_gate.u_icg                    3         1        1        2
u_accumulator.u_clock_gate.u_icg          u_peak.g_running_gate.u_clock_gate.u_icg     1         0        0        1
u_fft.u_clock_gate.u_icg                  u_accumulator.u_clock_gate.u_icg             2         0        0        2
u_fft.u_clock_gate.u_icg                  u_fit.u_clock_gate.u_icg                     4         0        0        4
u_fft.u_clock_gate.u_icg                  u_fourth_power.u_clock_gate.u_icg            1         0        0        1
========================================  ========================================  ====  ========  =======  =======

Register clock pins
-------------------

The internal power of the registers is fitted for each cell type as an energy per transition at the clock pin plus one per transition at QN, at the toggle rates of the activity file. The clock part is what the registers spend on being clocked, whatever their data do. Quiet registers, whose QN never toggles, show that energy directly. The switching power of the clock pin capacitance is booked to the clock buffers that drive it and is worked out here from the Liberty pin capacitance at TT (0.7 V).

==================  =========  ========  ========  =========  ======  =============  ===============  ==================
Cell                Registers  Clock fJ  Quiet fJ  QN fJ      R2      Internal (mW)  Clock part (mW)  Pin switching (mW)
==================  =========  ========  ========  =========  ======  =============  ===============  ==================
SDFHx1_ASAP7_75t_R      7,584     0.575     0.604      1.282  0.9994          7.313            5.318               1.079
SDFHx2_ASAP7_75t_R        125     0.556     0.604      1.537  0.9996          0.189            0.122               0.025
SDFHx1_ASAP7_75t_L         25     0.614             -326.261  0.9938          0.019            0.020               0.004
SDFHx3_ASAP7_75t_R         20     0.572     0.604      1.721  0.9989          0.023            0.016               0.003
SDFHx3_ASAP7_75t_L          1    -0.081            58207.661  1.0000          0.001           -0.000               0.000
All registers           7,755                                                 7.546            5.475               1.111
==================  =========  ========  ========  =========  ======  =============  ===============  ==================

The registers' clock pins cost 6.586 mW: 5.475 mW inside the registers (72.6% of their internal power) and 1.111 mW switching their pin capacitance (66.0% of the clock tree's 1.683 mW switching power). That is 37.5% of the standard cells' power. With the rest of the clock tree (1.297 mW) the clock takes 7.883 mW (44.9%).

By clock-gating group, with the clock rate as a share of the free-running clock's. Clock pins are the clock part and the pin switching together:

========================================  =========  =======  ===============  ==================  ===============  ===================
Group                                     Registers  Clocked  Clock part (mW)  Pin switching (mW)  Clock pins (mW)  Register power (mW)
========================================  =========  =======  ===============  ==================  ===============  ===================
u_fft.u_clock_gate.u_icg                      3,367    91.0%            3.744               0.760            4.505                6.241
u_accumulator.u_clock_gate.u_icg                521    91.0%            0.580               0.118            0.697                0.787
u_fourth_power.u_clock_gate.u_icg               392    91.0%            0.436               0.088            0.524                0.731
clk (ungated)                                   461   100.0%            0.563               0.114            0.678                0.621
u_peak.u_clock_gate.u_icg                     1,045     3.4%            0.043               0.009            0.052                0.046
u_peak.g_running_gate.u_clock_gate.u_icg         80    44.9%            0.044               0.009            0.053                0.043
u_capture.u_input_gate.u_icg                    134    11.3%            0.019               0.004            0.022                0.037
fab_clk (ungated)                                84   100.0%            0.024               0.005            0.029                0.025
u_fit.u_clock_gate.u_icg                        906     1.8%            0.020               0.004            0.024                0.023
u_registers.u_clock_gate.u_icg                  572     0.1%            0.001               0.000            0.001                0.001
u_fit.u_nco_clock_gate.u_icg                    193     0.1%            0.000               0.000            0.000                0.000
========================================  =========  =======  ===============  ==================  ===============  ===================

The fifteen register banks with the most power (a bank is a register name without its bit indices). Clock pins include the pin switching, which the power check books to the clock buffers, so they can exceed the registers' own power:

=====================================  =================================  =========  ==========  ===============
Bank                                   Group                              Registers  Power (mW)  Clock pins (mW)
=====================================  =================================  =========  ==========  ===============
u_fft.u_stage1.u_bf1.g_flops.delay_re  u_fft.u_clock_gate.u_icg                 512       0.903            0.686
u_fft.u_stage1.u_bf1.g_flops.delay_im  u_fft.u_clock_gate.u_icg                 512       0.900            0.686
u_fft.u_stage1.u_bf2.g_flops.delay_re  u_fft.u_clock_gate.u_icg                 256       0.466            0.343
u_fft.u_stage1.u_bf2.g_flops.delay_im  u_fft.u_clock_gate.u_icg                 256       0.465            0.343
u_laser_bridge.u_fifo.entries          clk (ungated)                            256       0.318            0.377
u_fft.u_stage2.u_bf1.g_flops.delay_re  u_fft.u_clock_gate.u_icg                 128       0.242            0.171
u_fft.u_stage2.u_bf1.g_flops.delay_im  u_fft.u_clock_gate.u_icg                 128       0.241            0.171
u_fft.u_stage2.u_bf2.g_flops.delay_re  u_fft.u_clock_gate.u_icg                  64       0.124            0.086
u_fft.u_stage2.u_bf2.g_flops.delay_im  u_fft.u_clock_gate.u_icg                  64       0.124            0.086
u_capture.held_symbols                 clk (ungated)                             48       0.089            0.071
u_fourth_power.index_pipe              u_fourth_power.u_clock_gate.u_icg         48       0.078            0.064
u_accumulator.pk_rd_data               clk (ungated)                             64       0.077            0.094
u_fft.u_stage3.u_bf1.g_flops.delay_im  u_fft.u_clock_gate.u_icg                  32       0.065            0.043
u_fft.u_stage3.u_bf1.g_flops.delay_re  u_fft.u_clock_gate.u_icg                  32       0.065            0.043
u_accumulator.partial_squares          u_accumulator.u_clock_gate.u_icg          32       0.052            0.043
=====================================  =================================  =========  ==========  ===============
