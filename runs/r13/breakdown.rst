.. Written by scripts/power_breakdown.py; do not edit.

Power and cell area of rebab_foe_r13
====================================

From the sign-off run in ``build/signoff/rebab_foe_r13`` (verdict PASS). Power comes from the power check on the workload at TT, per instance from ``power/instances.tsv``. Cell sizes come from the LEFs and connectivity from the routed netlist ``layout/final.v``. The standard cells take 17.665 mW of the 65.408 mW of the block.

Power check groups
------------------

Internal, switching and leakage power include the memories' Liberty power. The macro group adds the memory power stated in the limits file, which no instance carries. The clock group is exactly the clock buffers and clock gates, and the sequential group the registers with the spare flip-flops.

===================  ===========  ===================  =============
Group                Report (mW)  Standard cells (mW)  Memories (mW)
===================  ===========  ===================  =============
Internal                  36.456               10.707         25.749
Switching                  7.000                6.908          0.092
Leakage                    0.953                0.050          0.902
Stated memory power       21.000                              21.000
Clock                      2.395                2.395
Sequential                 8.566                8.566
Combinational              6.705                6.705
Macro                     47.743                              47.743
Total                     65.408               17.665         47.743
===================  ===========  ===================  =============

By kind of cell
---------------

==================  =======  =============  ==============  ============  ==========  ==========  ============
Kind                Cells    Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)  Area (um2)  In cell area
==================  =======  =============  ==============  ============  ==========  ==========  ============
Clock buffers           237          0.713           1.670         0.001       2.384        49.7           yes
Clock gates               9          0.007           0.003         0.000       0.010         2.5           yes
Registers             7,755          7.549           1.015         0.002       8.566     2,829.1           yes
Hold buffers          1,282          0.048           0.081         0.000       0.129        82.9           yes
Other repair cells    2,616          0.162           0.976         0.023       1.161       213.2           yes
Datapath logic       31,469          2.228           3.163         0.024       5.415     3,339.5           yes
Spares                  480          0.000           0.000         0.001       0.001        53.2           yes
Tie cells               199          0.000           0.000         0.000       0.000         8.7           yes
Taps                    913          0.000           0.000         0.000       0.000        26.6            no
Endcaps               1,760          0.000           0.000         0.000       0.000        51.3            no
Decaps               34,041          0.000           0.000         0.000       0.000     7,620.8            no
Fill                 20,900          0.000           0.000         0.000       0.000       434.4            no
All standard cells  101,661         10.707           6.908         0.050      17.665    14,712.0
Cell area set        44,047         10.707           6.908         0.050      17.665     6,578.9
Memories                  7         25.749           0.092         0.902      26.743     4,728.4            no
==================  =======  =============  ==============  ============  ==========  ==========  ============

The sign-off figures cell_area_um2 and placed_cells count the cells placed in rows that have a signal pin, which are the kinds marked yes, spares and tie cells included. Taps, endcaps, decaps and fill have no signal pin, and the memories are blocks outside the rows. That set takes exactly 6,578.86050 um2 in 44,047 cells, as in the report. The memory row gives only their Liberty power.

The other repair cells are, by name, ``rebuffer*`` (2,152), ``output*`` (221), ``input*`` (137), ``remap*`` (80), ``load_slew*`` (14), ``port_buffer*`` (12). The ``remap*`` cells are logic gates, the others buffers and inverters. Datapath logic includes 5 top-level cells from synthesis (``_NNNN_``). Of the 480 spares, 0 are in service, driving other cells directly or through spares in service (none).

By unit
-------

Cells named under a unit belong to it. A top-level clock buffer goes to the unit of the registers, clock gates or memories it clocks. A hold buffer goes to the unit of the pins its chain drives, and any other top-level cell to the unit of its loads, or of its driver when it drives only ports. A cell that serves several units is shared.

Power (mW):

==============  ==========  =========  =====  ======  =====  =====  ======
Unit            Clock tree  Registers  Hold   Repair  Logic  Other  All
==============  ==========  =========  =====  ======  =====  =====  ======
u_fft                1.430      6.264  0.092   0.681  3.831  0.000  12.299
u_fourth_power       0.197      0.716  0.000   0.232  1.174  0.000   2.319
u_accumulator        0.327      0.870  0.013   0.184  0.298  0.000   1.692
u_laser_bridge       0.115      0.361  0.000   0.001  0.000  0.000   0.477
u_capture            0.077      0.236  0.023   0.030  0.079  0.000   0.444
u_peak               0.041      0.089  0.000   0.002  0.022  0.000   0.153
u_fit                0.016      0.023  0.000   0.002  0.008  0.000   0.049
u_registers          0.001      0.001  0.000   0.009  0.003  0.000   0.014
u_core_reset         0.000      0.004  0.000   0.000  0.000  0.000   0.004
u_fab_reset          0.000      0.001  0.000   0.000  0.000  0.000   0.001
shared               0.193      0.000  0.000   0.019  0.000  0.000   0.212
spares               0.000      0.000  0.000   0.000  0.000  0.001   0.001
physical             0.000      0.000  0.000   0.000  0.000  0.000   0.000
Total                2.395      8.566  0.129   1.161  5.415  0.001  17.665
==============  ==========  =========  =====  ======  =====  =====  ======

Area (um2):

==============  ==========  =========  ====  ======  =======  =======  ========
Unit            Clock tree  Registers  Hold  Repair  Logic    Other    All
==============  ==========  =========  ====  ======  =======  =======  ========
u_fft                 17.2    1,229.1  30.1    54.7  1,426.4      8.4   2,765.9
u_fourth_power         2.8      143.0   0.1    16.3    381.0      0.0     543.2
u_accumulator          4.2      214.5  12.9    18.8    240.8      0.2     491.4
u_laser_bridge         2.1      128.3   0.6     7.4     78.2      0.0     216.7
u_capture              2.6       92.6  37.9    14.7     46.4      0.0     194.2
u_peak                 7.7      410.1   0.2    11.2    433.3      0.0     862.6
u_fit                  8.1      400.8   0.5    33.1    578.9      0.1   1,021.5
u_registers            3.5      208.5   0.1    10.6    154.2      0.0     376.9
u_core_reset           0.0        1.1   0.1     0.3      0.0      0.0       1.5
u_fab_reset            0.0        1.1   0.0     0.1      0.1      0.0       1.3
shared                 3.8        0.0   0.4    46.2      0.1      0.0      50.5
spares                 0.0        0.0   0.0     0.0      0.0     53.2      53.2
physical               0.0        0.0   0.0     0.0      0.0  8,133.2   8,133.2
Total                 52.2    2,829.1  82.9   213.2  3,339.5  8,195.1  14,712.0
==============  ==========  =========  ====  ======  =======  =======  ========

Cells:

==============  ==========  =========  =====  ======  ======  ======  =======
Unit            Clock tree  Registers  Hold   Repair  Logic   Other   All
==============  ==========  =========  =====  ======  ======  ======  =======
u_fft                   75      3,367    443     688  13,297     192   18,062
u_fourth_power          12        392      2     258   3,176       0    3,840
u_accumulator           23        588    212     278   2,213       4    3,318
u_laser_bridge          18        352     11      78     860       0    1,319
u_capture               16        254    593     244     533       0    1,640
u_peak                  33      1,125      4     123   4,309       1    5,595
u_fit                   35      1,099      8     455   5,416       2    7,015
u_registers             15        572      2     143   1,660       0    2,392
u_core_reset             0          3      1       5       1       0       10
u_fab_reset              0          3      0       1       2       0        6
shared                  19          0      6     343       2       0      370
spares                   0          0      0       0       0     480      480
physical                 0          0      0       0       0  57,614   57,614
Total                  246      7,755  1,282   2,616  31,469  58,293  101,661
==============  ==========  =========  =====  ======  ======  ======  =======

Hold buffers by the path they fix
---------------------------------

Each hold buffer is followed forward through buffers and inverters to the pins it drives, and back to the pin that launches its path. Every buffer of a chain of hold buffers takes the class of the chain's first buffer. A buffer that reaches a memory pin is a memory input, and one that reaches a scan input and other pins is functional and scan together. A register's group is the clock gate that its clock net leads up to through the clock buffers, or the ungated tree of its clock port (the memory clock buffers hang on it). Scan hops are traced from the SI pin of every scan flop back to the QN that launches it. A hop counts as buffered when a hold buffer of any class lies on it.

=====  =======================================  =======  ==========  ==========  =============  ===============  ============
Class  Path                                     Buffers  Area (um2)  Power (mW)  Buffered hops  Buffers on them  Hops without
=====  =======================================  =======  ==========  ==========  =============  ===============  ============
a      Scan hop inside one clock gate's group        37         2.2       0.005             37               37         7,129
a      Scan hop inside the ungated tree              18         1.0       0.001             12               18           525
b      Scan hop, ungated to gated                     0         0.0       0.000              0                0             0
b      Scan hop, gated to ungated                     0         0.0       0.000              0                0             7
b      Scan hop, gated to another gate's group        9         0.5       0.000              9                9            28
c      Functional, from an input port               264        16.5       0.005
c      Functional, to a register's data pin          17         1.0       0.001
c      Functional, to logic                          15         0.9       0.002
c      Functional, to an output port                  0         0.0       0.000
c      Functional and scan together                   0         0.0       0.000
d      Memory input                                 916        60.3       0.114
e      Scan_in port to a chain's first flop           6         0.5       0.000              6                6             2
All                                               1,282        82.9       0.129             64               70         7,691
=====  =======================================  =======  ==========  ==========  =============  ===============  ============

The scan flops form 7,755 hops, of which 64 carry a hold buffer.

By unit:

==============  =====  =======  ==========  ==========
Unit            Class  Buffers  Area (um2)  Power (mW)
==============  =====  =======  ==========  ==========
u_fft           a           32         1.9       0.005
u_fft           d          411        28.3       0.087
u_fourth_power  e            2         0.1       0.000
u_accumulator   a            1         0.1       0.000
u_accumulator   c           23         1.3       0.003
u_accumulator   d          188        11.5       0.010
u_laser_bridge  a           11         0.6       0.000
u_capture       a            5         0.3       0.001
u_capture       c          269        16.8       0.005
u_capture       d          315        20.4       0.017
u_capture       e            4         0.4       0.000
u_peak          a            4         0.2       0.000
u_fit           a            1         0.1       0.000
u_fit           b            7         0.4       0.000
u_registers     b            2         0.1       0.000
u_core_reset    a            1         0.1       0.000
shared          c            4         0.2       0.000
shared          d            2         0.1       0.000
==============  =====  =======  ==========  ==========

Class b hops between groups, the twelve pairs with the most buffers:

================================  ========================================  ====  ========  =======  =======
From group                        To group                                  Hops  Buffered  Buffers  Without
================================  ========================================  ====  ========  =======  =======
u_registers.u_clock_gate.u_icg    u_fit.u_clock_gate.u_icg                     6         5        5        1
u_peak.u_clock_gate.u_icg         u_registers.u_clock_gate.u_icg               2         2        2        0
u_accumulator.u_clock_gate.u_icg  u_fit.u_clock_gate.u_icg                     1         1        1        0
u_peak.u_clock_gate.u_icg         u_fit.u_nco_clock_gate.u_icg                 1         1        1        0
u_accumulator.u_clock_gate.u_icg  u_peak.u_clock_gate.u_icg                    1         0        0        1
u_accumulator.u_clock_gate.u_icg  u_registers.u_clock_gate.u_icg               3         0        0        3
u_capture.u_input_gate.u_icg      u_fft.u_clock_gate.u_icg                     2         0        0        2
u_capture.u_input_gate.u_icg      u_fourth_power.u_clock_gate.u_icg            2         0        0        2
u_fft.u_clock_gate.u_icg          u_accumulator.u_clock_gate.u_icg             5         0        0        5
u_fft.u_clock_gate.u_icg          u_peak.u_clock_gate.u_icg                    2         0        0        2
u_fit.u_clock_gate.u_icg          clk (ungated)                                3         0        0        3
u_fit.u_clock_gate.u_icg          u_peak.g_running_gate.u_clock_gate.u_icg     2         0        0        2
================================  ========================================  ====  ========  =======  =======

Register clock pins
-------------------

The internal power of the registers is fitted for each cell type as an energy per transition at the clock pin plus one per transition at QN, at the toggle rates of the activity file. The clock part is what the registers spend on being clocked, whatever their data do. Quiet registers, whose QN never toggles, show that energy directly. The switching power of the clock pin capacitance is booked to the clock buffers that drive it and is worked out here from the Liberty pin capacitance at TT (0.7 V).

==================  =========  ========  ========  ========  ======  =============  ===============  ==================
Cell                Registers  Clock fJ  Quiet fJ  QN fJ     R2      Internal (mW)  Clock part (mW)  Pin switching (mW)
==================  =========  ========  ========  ========  ======  =============  ===============  ==================
SDFHx1_ASAP7_75t_R      7,587     0.576     0.604     1.283  0.9994          7.320            5.322               1.080
SDFHx2_ASAP7_75t_R        121     0.560     0.604     1.521  0.9993          0.172            0.114               0.023
SDFHx1_ASAP7_75t_L         26     0.613            -338.925  0.9939          0.021            0.021               0.004
SDFHx3_ASAP7_75t_R         21     0.551               1.805  0.9997          0.036            0.021               0.004
All registers           7,755                                                7.549            5.478               1.111
==================  =========  ========  ========  ========  ======  =============  ===============  ==================

The registers' clock pins cost 6.590 mW: 5.478 mW inside the registers (72.6% of their internal power) and 1.111 mW switching their pin capacitance (66.4% of the clock tree's 1.673 mW switching power). That is 37.3% of the standard cells' power. With the rest of the clock tree (1.283 mW) the clock takes 7.873 mW (44.6%).

By clock-gating group, with the clock rate as a share of the free-running clock's. Clock pins are the clock part and the pin switching together:

========================================  =========  =======  ===============  ==================  ===============  ===================
Group                                     Registers  Clocked  Clock part (mW)  Pin switching (mW)  Clock pins (mW)  Register power (mW)
========================================  =========  =======  ===============  ==================  ===============  ===================
u_fft.u_clock_gate.u_icg                      3,367    91.0%            3.746               0.760            4.506                6.264
u_accumulator.u_clock_gate.u_icg                521    91.0%            0.580               0.118            0.698                0.789
u_fourth_power.u_clock_gate.u_icg               392    91.0%            0.436               0.089            0.525                0.716
clk (ungated)                                   461   100.0%            0.565               0.114            0.679                0.620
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
u_fft.u_stage1.u_bf1.g_flops.delay_re  u_fft.u_clock_gate.u_icg                 512       0.904            0.686
u_fft.u_stage1.u_bf1.g_flops.delay_im  u_fft.u_clock_gate.u_icg                 512       0.902            0.686
u_fft.u_stage1.u_bf2.g_flops.delay_im  u_fft.u_clock_gate.u_icg                 256       0.468            0.343
u_fft.u_stage1.u_bf2.g_flops.delay_re  u_fft.u_clock_gate.u_icg                 256       0.467            0.343
u_laser_bridge.u_fifo.entries          clk (ungated)                            256       0.318            0.377
u_fft.u_stage2.u_bf1.g_flops.delay_im  u_fft.u_clock_gate.u_icg                 128       0.242            0.171
u_fft.u_stage2.u_bf1.g_flops.delay_re  u_fft.u_clock_gate.u_icg                 128       0.242            0.171
u_fft.u_stage2.u_bf2.g_flops.delay_im  u_fft.u_clock_gate.u_icg                  64       0.127            0.086
u_fft.u_stage2.u_bf2.g_flops.delay_re  u_fft.u_clock_gate.u_icg                  64       0.126            0.086
u_capture.held_symbols                 clk (ungated)                             48       0.088            0.071
u_accumulator.pk_rd_data               clk (ungated)                             64       0.077            0.094
u_fourth_power.index_pipe              u_fourth_power.u_clock_gate.u_icg         48       0.074            0.064
u_fft.u_stage3.u_bf1.g_flops.delay_im  u_fft.u_clock_gate.u_icg                  32       0.066            0.043
u_fft.u_stage3.u_bf1.g_flops.delay_re  u_fft.u_clock_gate.u_icg                  32       0.065            0.043
u_accumulator.partial_squares          u_accumulator.u_clock_gate.u_icg          32       0.052            0.043
=====================================  =================================  =========  ==========  ===============
