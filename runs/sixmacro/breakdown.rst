.. Written by scripts/power_breakdown.py; do not edit.

Power and cell area of rebab_foe_sixmacro
=========================================

From the sign-off run in ``build/signoff/rebab_foe_sixmacro`` (verdict PASS). Power comes from the power check on the workload at TT, per instance from ``power/instances.tsv``. Cell sizes come from the LEFs and connectivity from the routed netlist ``layout/final.v``. The standard cells take 17.995 mW of the 57.887 mW of the block.

Power check groups
------------------

Internal, switching and leakage power include the memories' Liberty power. The macro group adds the memory power stated in the limits file, which no instance carries. The clock group is exactly the clock buffers and clock gates, and the sequential group the registers with the spare flip-flops.

===================  ===========  ===================  =============
Group                Report (mW)  Standard cells (mW)  Memories (mW)
===================  ===========  ===================  =============
Internal                  30.944               10.913         20.031
Switching                  7.122                7.034          0.088
Leakage                    0.821                0.047          0.773
Stated memory power       19.000                              19.000
Clock                      2.400                2.400
Sequential                 8.728                8.728
Combinational              6.866                6.866
Macro                     39.892                              39.892
Total                     57.887               17.995         39.892
===================  ===========  ===================  =============

By kind of cell
---------------

==================  ======  =============  ==============  ============  ==========  ==========  ============
Kind                Cells   Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)  Area (um2)  In cell area
==================  ======  =============  ==============  ============  ==========  ==========  ============
Clock buffers          273          0.724           1.663         0.001       2.389        51.2           yes
Clock gates              9          0.007           0.004         0.000       0.011         2.5           yes
Registers            7,816          7.677           1.049         0.002       8.728     2,851.4           yes
Hold buffers           901          0.036           0.084         0.000       0.119        60.5           yes
Other repair cells   2,273          0.162           0.949         0.018       1.129       194.7           yes
Datapath logic      31,876          2.307           3.286         0.025       5.618     3,380.0           yes
Spares                 500          0.000           0.000         0.001       0.001        55.4           yes
Tie cells               71          0.000           0.000         0.000       0.000         3.1           yes
Taps                   789          0.000           0.000         0.000       0.000        23.0            no
Endcaps              1,552          0.000           0.000         0.000       0.000        45.3            no
Decaps              25,513          0.000           0.000         0.000       0.000     5,031.9            no
Fill                22,109          0.000           0.000         0.000       0.000       461.4            no
All standard cells  93,682         10.913           7.034         0.047      17.995    12,160.4
Cell area set       43,719         10.913           7.034         0.047      17.995     6,598.8
Memories                 6         20.031           0.088         0.773      20.892     4,494.3            no
==================  ======  =============  ==============  ============  ==========  ==========  ============

The sign-off figures cell_area_um2 and placed_cells count the cells placed in rows that have a signal pin, which are the kinds marked yes, spares and tie cells included. Taps, endcaps, decaps and fill have no signal pin, and the memories are blocks outside the rows. That set takes exactly 6,598.79136 um2 in 43,719 cells, as in the report. The memory row gives only their Liberty power.

The other repair cells are, by name, ``rebuffer*`` (1,674), ``output*`` (251), ``remap*`` (188), ``input*`` (139), ``port_buffer*`` (12), ``load_slew*`` (9). The ``remap*`` cells are logic gates, the others buffers and inverters. Datapath logic includes 6 top-level cells from synthesis (``_NNNN_``). Of the 500 spares, 0 are in service, driving other cells directly or through spares in service (none).

By unit
-------

Cells named under a unit belong to it. A top-level clock buffer goes to the unit of the registers, clock gates or memories it clocks. A hold buffer goes to the unit of the pins its chain drives, and any other top-level cell to the unit of its loads, or of its driver when it drives only ports. A cell that serves several units is shared.

Power (mW):

==============  ==========  =========  =====  ======  =====  =====  ======
Unit            Clock tree  Registers  Hold   Repair  Logic  Other  All
==============  ==========  =========  =====  ======  =====  =====  ======
u_fft                1.422      6.404  0.091   0.736  3.969  0.000  12.622
u_fourth_power       0.192      0.727  0.000   0.179  1.220  0.000   2.319
u_accumulator        0.333      0.878  0.008   0.155  0.312  0.000   1.686
u_laser_bridge       0.123      0.361  0.000   0.000  0.000  0.000   0.484
u_capture            0.068      0.239  0.020   0.030  0.089  0.000   0.445
u_peak               0.049      0.089  0.000   0.004  0.017  0.000   0.159
u_fit                0.023      0.023  0.000   0.002  0.008  0.000   0.057
u_registers          0.004      0.001  0.000   0.006  0.003  0.000   0.014
u_core_reset         0.000      0.004  0.000   0.000  0.000  0.000   0.004
u_fab_reset          0.000      0.001  0.000   0.000  0.000  0.000   0.001
shared               0.186      0.000  0.000   0.017  0.000  0.000   0.203
spares               0.000      0.000  0.000   0.000  0.000  0.001   0.001
physical             0.000      0.000  0.000   0.000  0.000  0.000   0.000
Total                2.400      8.728  0.119   1.129  5.618  0.001  17.995
==============  ==========  =========  =====  ======  =====  =====  ======

Area (um2):

==============  ==========  =========  ====  ======  =======  =======  ========
Unit            Clock tree  Registers  Hold  Repair  Logic    Other    All
==============  ==========  =========  ====  ======  =======  =======  ========
u_fft                 18.5    1,251.3  16.4    48.4  1,465.7      2.8   2,803.2
u_fourth_power         3.1      143.0   0.3    13.9    384.1      0.0     544.4
u_accumulator          4.3      214.5   7.9    15.7    241.7      0.2     484.2
u_laser_bridge         2.7      128.3   1.4     6.9     77.7      0.0     217.0
u_capture              2.0       92.6  31.4    13.8     46.5      0.0     186.3
u_peak                 7.2      410.1   0.2    16.0    432.2      0.0     865.7
u_fit                  8.4      400.8   0.3    34.7    578.7      0.1   1,023.0
u_registers            3.6      208.5   0.1    11.0    152.9      0.0     376.1
u_core_reset           0.0        1.1   0.0     0.1      0.0      0.0       1.2
u_fab_reset            0.0        1.1   0.0     0.1      0.1      0.0       1.3
shared                 4.0        0.0   2.5    34.3      0.2      0.0      41.1
spares                 0.0        0.0   0.0     0.0      0.0     55.4      55.4
physical               0.0        0.0   0.0     0.0      0.0  5,561.6   5,561.6
Total                 53.7    2,851.4  60.5   194.7  3,380.0  5,620.1  12,160.4
==============  ==========  =========  ====  ======  =======  =======  ========

Cells:

==============  ==========  =========  ====  ======  ======  ======  ======
Unit            Clock tree  Registers  Hold  Repair  Logic   Other   All
==============  ==========  =========  ====  ======  ======  ======  ======
u_fft                  102      3,428   244     567  13,728      64  18,133
u_fourth_power          16        392     5     213   3,215       0   3,841
u_accumulator           22        588   131     194   2,209       4   3,148
u_laser_bridge          21        352    23      77     854       0   1,327
u_capture               14        254   448     183     527       0   1,426
u_peak                  31      1,125     4     162   4,280       1   5,603
u_fit                   36      1,099     5     447   5,404       2   6,993
u_registers             16        572     1     140   1,653       0   2,382
u_core_reset             0          3     0       1       1       0       5
u_fab_reset              0          3     0       1       2       0       6
shared                  24          0    40     288       3       0     355
spares                   0          0     0       0       0     500     500
physical                 0          0     0       0       0  49,963  49,963
Total                  282      7,816   901   2,273  31,876  50,534  93,682
==============  ==========  =========  ====  ======  ======  ======  ======

Hold buffers by the path they fix
---------------------------------

Each hold buffer is followed forward through buffers and inverters to the pins it drives, and back to the pin that launches its path. Every buffer of a chain of hold buffers takes the class of the chain's first buffer. A buffer that reaches a memory pin is a memory input, and one that reaches a scan input and other pins is functional and scan together. A register's group is the clock gate that its clock net leads up to through the clock buffers, or the ungated tree of its clock port (the memory clock buffers hang on it). Scan hops are traced from the SI pin of every scan flop back to the QN that launches it. A hop counts as buffered when a hold buffer of any class lies on it.

=====  =======================================  =======  ==========  ==========  =============  ===============  ============
Class  Path                                     Buffers  Area (um2)  Power (mW)  Buffered hops  Buffers on them  Hops without
=====  =======================================  =======  ==========  ==========  =============  ===============  ============
a      Scan hop inside one clock gate's group        52         3.0       0.008             52               52         7,182
a      Scan hop inside the ungated tree              34         2.0       0.000             24               34           513
b      Scan hop, ungated to gated                     0         0.0       0.000              0                0             0
b      Scan hop, gated to ungated                     0         0.0       0.000              0                0             7
b      Scan hop, gated to another gate's group        6         0.3       0.000              5                6            25
c      Functional, from an input port                99         7.6       0.002
c      Functional, to a register's data pin          15         0.9       0.001
c      Functional, to logic                          14         0.8       0.001
c      Functional, to an output port                  0         0.0       0.000
c      Functional and scan together                   0         0.0       0.000
d      Memory input                                 674        45.3       0.108
e      Scan_in port to a chain's first flop           7         0.5       0.000              6                7             2
All                                                 901        60.5       0.119             87               99         7,729
=====  =======================================  =======  ==========  ==========  =============  ===============  ============

The scan flops form 7,816 hops, of which 87 carry a hold buffer.

By unit:

==============  =====  =======  ==========  ==========
Unit            Class  Buffers  Area (um2)  Power (mW)
==============  =====  =======  ==========  ==========
u_fft           a           49         2.9       0.008
u_fft           d          195        13.6       0.083
u_fourth_power  e            5         0.3       0.000
u_accumulator   a            4         0.2       0.000
u_accumulator   c           17         1.0       0.001
u_accumulator   d          110         6.6       0.007
u_laser_bridge  a           23         1.4       0.000
u_capture       a            7         0.4       0.000
u_capture       c          101         7.7       0.002
u_capture       d          338        23.1       0.017
u_capture       e            2         0.2       0.000
u_peak          a            1         0.1       0.000
u_peak          b            3         0.2       0.000
u_fit           a            2         0.1       0.000
u_fit           b            3         0.2       0.000
u_registers     c            1         0.1       0.000
shared          c            9         0.5       0.000
shared          d           31         2.0       0.000
==============  =====  =======  ==========  ==========

Class b hops between groups, the twelve pairs with the most buffers:

================================  ========================================  ====  ========  =======  =======
From group                        To group                                  Hops  Buffered  Buffers  Without
================================  ========================================  ====  ========  =======  =======
u_accumulator.u_clock_gate.u_icg  u_peak.u_clock_gate.u_icg                    3         2        2        1
u_registers.u_clock_gate.u_icg    u_fit.u_clock_gate.u_icg                     1         1        2        0
u_fft.u_clock_gate.u_icg          u_fit.u_clock_gate.u_icg                     3         1        1        2
u_registers.u_clock_gate.u_icg    u_peak.u_clock_gate.u_icg                    2         1        1        1
u_accumulator.u_clock_gate.u_icg  u_peak.g_running_gate.u_clock_gate.u_icg     1         0        0        1
u_capture.u_input_gate.u_icg      u_fft.u_clock_gate.u_icg                     4         0        0        4
u_fft.u_clock_gate.u_icg          u_accumulator.u_clock_gate.u_icg             2         0        0        2
u_fft.u_clock_gate.u_icg          u_peak.u_clock_gate.u_icg                    1         0        0        1
u_fft.u_clock_gate.u_icg          u_registers.u_clock_gate.u_icg               1         0        0        1
u_fit.u_clock_gate.u_icg          u_accumulator.u_clock_gate.u_icg             1         0        0        1
u_fit.u_clock_gate.u_icg          u_fit.u_nco_clock_gate.u_icg                 1         0        0        1
u_fit.u_clock_gate.u_icg          u_registers.u_clock_gate.u_icg               2         0        0        2
================================  ========================================  ====  ========  =======  =======

Register clock pins
-------------------

The internal power of the registers is fitted for each cell type as an energy per transition at the clock pin plus one per transition at QN, at the toggle rates of the activity file. The clock part is what the registers spend on being clocked, whatever their data do. Quiet registers, whose QN never toggles, show that energy directly. The switching power of the clock pin capacitance is booked to the clock buffers that drive it and is worked out here from the Liberty pin capacitance at TT (0.7 V).

==================  =========  ========  ========  =========  ======  =============  ===============  ==================
Cell                Registers  Clock fJ  Quiet fJ  QN fJ      R2      Internal (mW)  Clock part (mW)  Pin switching (mW)
==================  =========  ========  ========  =========  ======  =============  ===============  ==================
SDFHx1_ASAP7_75t_R      7,632     0.576     0.604      1.282  0.9994          7.425            5.377               1.090
SDFHx2_ASAP7_75t_R        147     0.561     0.604      1.517  0.9991          0.216            0.143               0.029
SDFHx1_ASAP7_75t_L         25     0.612             -312.299  0.9938          0.019            0.020               0.004
SDFHx3_ASAP7_75t_R         11     0.654                1.380  0.9999          0.015            0.010               0.002
SDFHx2_ASAP7_75t_L          1    -0.075            58207.661  1.0000          0.001           -0.000               0.000
All registers           7,816                                                 7.677            5.549               1.125
==================  =========  ========  ========  =========  ======  =============  ===============  ==================

The registers' clock pins cost 6.674 mW: 5.549 mW inside the registers (72.3% of their internal power) and 1.125 mW switching their pin capacitance (67.5% of the clock tree's 1.667 mW switching power). That is 37.1% of the standard cells' power. With the rest of the clock tree (1.275 mW) the clock takes 7.949 mW (44.2%).

By clock-gating group, with the clock rate as a share of the free-running clock's. Clock pins are the clock part and the pin switching together:

========================================  =========  =======  ===============  ==================  ===============  ===================
Group                                     Registers  Clocked  Clock part (mW)  Pin switching (mW)  Clock pins (mW)  Register power (mW)
========================================  =========  =======  ===============  ==================  ===============  ===================
u_fft.u_clock_gate.u_icg                      3,428    91.0%            3.817               0.774            4.591                6.404
u_accumulator.u_clock_gate.u_icg                521    91.0%            0.580               0.118            0.698                0.797
u_fourth_power.u_clock_gate.u_icg               392    91.0%            0.436               0.089            0.525                0.727
clk (ungated)                                   461   100.0%            0.564               0.114            0.678                0.623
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
u_fft.u_stage1.u_bf1.g_flops.delay_re  u_fft.u_clock_gate.u_icg                 512       0.902            0.686
u_fft.u_stage1.u_bf1.g_flops.delay_im  u_fft.u_clock_gate.u_icg                 512       0.900            0.686
u_fft.u_stage1.u_bf2.g_flops.delay_re  u_fft.u_clock_gate.u_icg                 256       0.468            0.343
u_fft.u_stage1.u_bf2.g_flops.delay_im  u_fft.u_clock_gate.u_icg                 256       0.466            0.343
u_laser_bridge.u_fifo.entries          clk (ungated)                            256       0.318            0.377
u_fft.u_stage2.u_bf1.g_flops.delay_re  u_fft.u_clock_gate.u_icg                 128       0.242            0.172
u_fft.u_stage2.u_bf1.g_flops.delay_im  u_fft.u_clock_gate.u_icg                 128       0.241            0.172
u_fft.u_stage2.u_bf2.g_flops.delay_re  u_fft.u_clock_gate.u_icg                  64       0.126            0.086
u_fft.u_stage2.u_bf2.g_flops.delay_im  u_fft.u_clock_gate.u_icg                  64       0.124            0.086
u_capture.held_symbols                 clk (ungated)                             48       0.089            0.071
u_accumulator.pk_rd_data               clk (ungated)                             64       0.077            0.094
u_fourth_power.index_pipe              u_fourth_power.u_clock_gate.u_icg         48       0.076            0.064
u_fft.u_stage3.u_bf1.g_flops.delay_re  u_fft.u_clock_gate.u_icg                  32       0.065            0.043
u_fft.u_stage3.u_bf1.g_flops.delay_im  u_fft.u_clock_gate.u_icg                  32       0.065            0.043
u_accumulator.partial_squares          u_accumulator.u_clock_gate.u_icg          32       0.052            0.043
=====================================  =================================  =========  ==========  ===============
