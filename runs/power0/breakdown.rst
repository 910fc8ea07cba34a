.. Written by scripts/power_breakdown.py; do not edit.

Power and cell area of rebab_foe-eco
====================================

From the sign-off run in ``build/signoff/rebab_foe-eco`` (verdict PASS). Power comes from the power check on the workload at TT, per instance from ``power/instances.tsv``. Cell sizes come from the LEFs and connectivity from the routed netlist ``layout/final.v``. The standard cells take 20.101 mW of the 67.845 mW of the block.

Power check groups
------------------

Internal, switching and leakage power include the memories' Liberty power. The macro group adds the memory power stated in the limits file, which no instance carries. The clock group is exactly the clock buffers and clock gates, and the sequential group the registers with the spare flip-flops.

===================  ===========  ===================  =============
Group                Report (mW)  Standard cells (mW)  Memories (mW)
===================  ===========  ===================  =============
Internal                  38.363               12.614         25.749
Switching                  7.504                7.411          0.093
Leakage                    0.979                0.076          0.902
Stated memory power       21.000                              21.000
Clock                      2.919                2.919
Sequential                 9.674                9.674
Combinational              7.509                7.509
Macro                     47.744                              47.744
Total                     67.845               20.101         47.744
===================  ===========  ===================  =============

By kind of cell
---------------

==================  =======  =============  ==============  ============  ==========  ==========  ============
Kind                Cells    Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)  Area (um2)  In cell area
==================  =======  =============  ==============  ============  ==========  ==========  ============
Clock buffers           332          0.983           1.925         0.001       2.909        65.0           yes
Clock gates               8          0.007           0.002         0.000       0.010         2.2           yes
Registers             7,755          8.535           1.117         0.021       9.673     2,829.3           yes
Hold buffers          7,069          0.691           0.273         0.001       0.965       548.7           yes
Other repair cells    2,744          0.140           0.811         0.025       0.976       222.0           yes
Datapath logic       31,603          2.257           3.282         0.028       5.567     3,351.2           yes
Spares                  480          0.000           0.000         0.001       0.001        53.2           yes
Tie cells               199          0.000           0.000         0.000       0.000         8.7           yes
Taps                    913          0.000           0.000         0.000       0.000        26.6            no
Endcaps               1,760          0.000           0.000         0.000       0.000        51.3            no
Decaps               32,723          0.000           0.000         0.000       0.000     7,070.7            no
Fill                 23,245          0.000           0.000         0.000       0.000       483.1            no
All standard cells  108,831         12.614           7.411         0.076      20.101    14,712.0
Cell area set        50,190         12.614           7.411         0.076      20.101     7,080.3
Memories                  7         25.749           0.093         0.902      26.744     4,728.4            no
==================  =======  =============  ==============  ============  ==========  ==========  ============

The sign-off figures cell_area_um2 and placed_cells count the cells placed in rows that have a signal pin, which are the kinds marked yes, spares and tie cells included. Taps, endcaps, decaps and fill have no signal pin, and the memories are blocks outside the rows. That set takes exactly 7,080.32502 um2 in 50,190 cells, as in the report. The memory row gives only their Liberty power.

The other repair cells are, by name, ``rebuffer*`` (2,238), ``output*`` (261), ``input*`` (137), ``remap*`` (92), ``port_buffer*`` (11), ``load_slew*`` (5). The ``remap*`` cells are logic gates, the others buffers and inverters. Datapath logic includes 4 top-level cells from synthesis (``_NNNN_``). Of the 480 spares, 5 are in service, driving other cells directly or through spares in service (spare_10_and2_0, spare_21_and2_0, spare_21_nand2_0, spare_21_nor2_0, spare_21_or2_0).

By unit
-------

Cells named under a unit belong to it. A top-level clock buffer goes to the unit of the registers, clock gates or memories it clocks. A hold buffer goes to the unit of the pins its chain drives, and any other top-level cell to the unit of its loads, or of its driver when it drives only ports. A cell that serves several units is shared.

Power (mW):

==============  ==========  =========  =====  ======  =====  =====  ======
Unit            Clock tree  Registers  Hold   Repair  Logic  Other  All
==============  ==========  =========  =====  ======  =====  =====  ======
u_fft                1.628      6.620  0.738   0.586  3.912  0.000  13.485
u_fourth_power       0.208      0.787  0.048   0.126  1.237  0.000   2.406
u_accumulator        0.366      0.919  0.037   0.150  0.311  0.000   1.782
u_peak               0.310      0.692  0.023   0.002  0.020  0.000   1.048
u_capture            0.095      0.246  0.084   0.034  0.076  0.000   0.536
u_laser_bridge       0.132      0.375  0.005   0.001  0.000  0.000   0.512
u_fit                0.017      0.027  0.011   0.003  0.009  0.000   0.068
u_registers          0.001      0.003  0.016   0.007  0.002  0.000   0.028
u_core_reset         0.000      0.004  0.000   0.000  0.000  0.000   0.004
u_fab_reset          0.000      0.001  0.000   0.000  0.000  0.000   0.001
shared               0.161      0.000  0.004   0.067  0.000  0.000   0.232
spares               0.000      0.000  0.000   0.000  0.000  0.001   0.001
physical             0.000      0.000  0.000   0.000  0.000  0.000   0.000
Total                2.919      9.673  0.965   0.976  5.567  0.001  20.101
==============  ==========  =========  =====  ======  =====  =====  ======

Area (um2):

==============  ==========  =========  =====  ======  =======  =======  ========
Unit            Clock tree  Registers  Hold   Repair  Logic    Other    All
==============  ==========  =========  =====  ======  =======  =======  ========
u_fft                 23.2    1,229.2  210.6    57.4  1,432.6      8.4   2,961.3
u_fourth_power         3.5      143.1   16.5     8.9    390.0      0.0     562.0
u_accumulator          5.6      214.5   48.1    17.5    240.9      0.2     526.7
u_peak                 9.5      410.1   66.2    16.9    431.9      0.0     934.6
u_capture              3.5       92.6   92.7    14.1     46.2      0.0     249.1
u_laser_bridge         2.1      128.3   22.0     7.6     78.5      0.0     238.5
u_fit                 12.1      400.8   58.7    38.2    577.2      0.1   1,087.1
u_registers            4.6      208.5   29.3    11.5    153.8      0.0     407.7
u_core_reset           0.0        1.1    0.3     0.1      0.0      0.0       1.5
u_fab_reset            0.0        1.1    0.1     0.1      0.1      0.0       1.4
shared                 3.1        0.0    4.1    49.9      0.1      0.0      57.1
spares                 0.0        0.0    0.0     0.0      0.0     53.2      53.2
physical               0.0        0.0    0.0     0.0      0.0  7,631.7   7,631.7
Total                 67.2    2,829.3  548.7   222.0  3,351.2  7,693.6  14,712.0
==============  ==========  =========  =====  ======  =======  =======  ========

Cells:

==============  ==========  =========  =====  ======  ======  ======  =======
Unit            Clock tree  Registers  Hold   Repair  Logic   Other   All
==============  ==========  =========  =====  ======  ======  ======  =======
u_fft                  101      3,367  2,789     753  13,331     192   20,533
u_fourth_power          19        392    217     145   3,305       0    4,078
u_accumulator           31        588    603     236   2,221       4    3,683
u_peak                  51      1,125    879     212   4,298       1    6,566
u_capture               19        254  1,067     196     534       0    2,070
u_laser_bridge          12        352    291      88     860       0    1,603
u_fit                   66      1,099    778     513   5,372       2    7,830
u_registers             25        572    392     137   1,678       0    2,804
u_core_reset             0          3      3       1       1       0        8
u_fab_reset              0          3      2       1       2       0        8
shared                  16          0     48     462       1       0      527
spares                   0          0      0       0       0     480      480
physical                 0          0      0       0       0  58,641   58,641
Total                  340      7,755  7,069   2,744  31,603  59,320  108,831
==============  ==========  =========  =====  ======  ======  ======  =======

Hold buffers by the path they fix
---------------------------------

Each hold buffer is followed forward through buffers and inverters to the pins it drives, and back to the pin that launches its path. Every buffer of a chain of hold buffers takes the class of the chain's first buffer. A buffer that reaches a memory pin is a memory input, and one that reaches a scan input and other pins is functional and scan together. A register's group is the clock gate that its clock net leads up to through the clock buffers, or the ungated tree of its clock port (the memory clock buffers hang on it). Scan hops are traced from the SI pin of every scan flop back to the QN that launches it. A hop counts as buffered when a hold buffer of any class lies on it.

=====  =======================================  =======  ==========  ==========  =============  ===============  ============
Class  Path                                     Buffers  Area (um2)  Power (mW)  Buffered hops  Buffers on them  Hops without
=====  =======================================  =======  ==========  ==========  =============  ===============  ============
a      Scan hop inside one clock gate's group     3,501       256.0       0.598          3,569            3,636         2,407
a      Scan hop inside the ungated tree             369        27.3       0.015            368              371            88
b      Scan hop, ungated to gated                    81         6.2       0.003             81               81             6
b      Scan hop, gated to ungated                   110         8.9       0.014             80              114             7
b      Scan hop, gated to another gate's group    1,263        99.9       0.095          1,055            1,273            86
c      Functional, from an input port               297        27.0       0.015
c      Functional, to a register's data pin          35         2.8       0.006
c      Functional, to logic                          64         5.7       0.003
c      Functional, to an output port                  0         0.0       0.000
c      Functional and scan together                  66         4.9       0.022
d      Memory input                               1,267       108.7       0.196
e      Scan_in port to a chain's first flop          16         1.4       0.000              7               16             1
All                                               7,069       548.7       0.965          5,160            5,491         2,595
=====  =======================================  =======  ==========  ==========  =============  ===============  ============

The scan flops form 7,755 hops, of which 5,160 carry a hold buffer.

By unit:

==============  =====  =======  ==========  ==========
Unit            Class  Buffers  Area (um2)  Power (mW)
==============  =====  =======  ==========  ==========
u_fft           a        2,092       153.1       0.560
u_fft           b          204        16.6       0.015
u_fft           c           61         4.5       0.021
u_fft           d          426        36.0       0.141
u_fft           e            6         0.5       0.000
u_fourth_power  a          125         9.1       0.025
u_fourth_power  b           91         7.3       0.023
u_fourth_power  c            1         0.1       0.000
u_accumulator   a          183        13.4       0.012
u_accumulator   b          117         9.4       0.004
u_accumulator   c           65         5.6       0.005
u_accumulator   d          238        19.8       0.016
u_peak          a          531        38.8       0.000
u_peak          b          348        27.4       0.023
u_capture       a           92         6.7       0.015
u_capture       b           75         6.0       0.016
u_capture       c          298        27.1       0.015
u_capture       d          592        52.0       0.038
u_capture       e           10         0.9       0.000
u_laser_bridge  a          237        17.7       0.000
u_laser_bridge  b           54         4.4       0.005
u_fit           a          398        29.0       0.000
u_fit           b          380        29.7       0.011
u_registers     a          210        15.3       0.000
u_registers     b          182        14.0       0.016
u_core_reset    b            3         0.3       0.000
u_fab_reset     a            2         0.1       0.000
shared          c           37         3.1       0.004
shared          d           11         0.9       0.001
==============  =====  =======  ==========  ==========

Class b hops between groups, the twelve pairs with the most buffers:

=================================  =================================  ====  ========  =======  =======
From group                         To group                           Hops  Buffered  Buffers  Without
=================================  =================================  ====  ========  =======  =======
u_registers.u_clock_gate.u_icg     u_peak.u_clock_gate.u_icg            73        73      139        0
u_registers.u_clock_gate.u_icg     u_fit.u_clock_gate.u_icg             56        56       91        0
u_fit.u_clock_gate.u_icg           u_peak.u_clock_gate.u_icg            73        66       79        7
u_peak.u_clock_gate.u_icg          u_registers.u_clock_gate.u_icg       78        78       78        0
u_registers.u_clock_gate.u_icg     u_fft.u_clock_gate.u_icg             67        67       78        0
u_fft.u_clock_gate.u_icg           u_fourth_power.u_clock_gate.u_icg    62        52       70       10
u_peak.u_clock_gate.u_icg          u_fit.u_clock_gate.u_icg             69        69       70        0
u_accumulator.u_clock_gate.u_icg   u_peak.u_clock_gate.u_icg            68        62       68        6
u_peak.u_clock_gate.u_icg          u_accumulator.u_clock_gate.u_icg     67        62       63        5
u_fit.u_nco_clock_gate.u_icg       u_fit.u_clock_gate.u_icg             62        61       61        1
u_fourth_power.u_clock_gate.u_icg  u_fft.u_clock_gate.u_icg             66        54       55       12
u_fft.u_clock_gate.u_icg           u_fit.u_clock_gate.u_icg             27        26       48        1
=================================  =================================  ====  ========  =======  =======

Register clock pins
-------------------

The internal power of the registers is fitted for each cell type as an energy per transition at the clock pin plus one per transition at QN, at the toggle rates of the activity file. The clock part is what the registers spend on being clocked, whatever their data do. Quiet registers, whose QN never toggles, show that energy directly. The switching power of the clock pin capacitance is booked to the clock buffers that drive it and is worked out here from the Liberty pin capacitance at TT (0.7 V).

==================  =========  ========  ========  =====  ======  =============  ===============  ==================
Cell                Registers  Clock fJ  Quiet fJ  QN fJ  R2      Internal (mW)  Clock part (mW)  Pin switching (mW)
==================  =========  ========  ========  =====  ======  =============  ===============  ==================
SDFHx1_ASAP7_75t_L      7,605     0.598     0.628  1.389  0.9991          8.289            6.134               1.236
SDFHx2_ASAP7_75t_L        120     0.583     0.629  1.713  0.9979          0.196            0.125               0.025
SDFHx3_ASAP7_75t_L         30     0.615            2.016  0.9953          0.050            0.029               0.006
All registers           7,755                                             8.535            6.289               1.267
==================  =========  ========  ========  =====  ======  =============  ===============  ==================

The registers' clock pins cost 7.556 mW: 6.289 mW inside the registers (73.7% of their internal power) and 1.267 mW switching their pin capacitance (65.7% of the clock tree's 1.927 mW switching power). That is 37.6% of the standard cells' power. With the rest of the clock tree (1.652 mW) the clock takes 9.208 mW (45.8%).

By clock-gating group, with the clock rate as a share of the free-running clock's. Clock pins are the clock part and the pin switching together:

=================================  =========  =======  ===============  ==================  ===============  ===================
Group                              Registers  Clocked  Clock part (mW)  Pin switching (mW)  Clock pins (mW)  Register power (mW)
=================================  =========  =======  ===============  ==================  ===============  ===================
u_fft.u_clock_gate.u_icg               3,367    91.0%            3.892               0.784            4.676                6.620
u_accumulator.u_clock_gate.u_icg         521    91.0%            0.602               0.121            0.724                0.835
u_fourth_power.u_clock_gate.u_icg        392    91.0%            0.453               0.091            0.544                0.787
u_peak.u_clock_gate.u_icg              1,125    48.3%            0.690               0.139            0.829                0.692
clk (ungated)                            461   100.0%            0.586               0.118            0.704                0.644
u_capture.u_input_gate.u_icg             134    11.3%            0.019               0.004            0.023                0.040
u_fit.u_clock_gate.u_icg                 906     1.8%            0.021               0.004            0.025                0.026
fab_clk (ungated)                         84   100.0%            0.025               0.005            0.030                0.026
u_registers.u_clock_gate.u_icg           572     0.1%            0.001               0.000            0.001                0.003
u_fit.u_nco_clock_gate.u_icg             193     0.1%            0.000               0.000            0.000                0.001
=================================  =========  =======  ===============  ==================  ===============  ===================

The fifteen register banks with the most power (a bank is a register name without its bit indices). Clock pins include the pin switching, which the power check books to the clock buffers, so they can exceed the registers' own power:

=====================================  =================================  =========  ==========  ===============
Bank                                   Group                              Registers  Power (mW)  Clock pins (mW)
=====================================  =================================  =========  ==========  ===============
u_fft.u_stage1.u_bf1.g_flops.delay_re  u_fft.u_clock_gate.u_icg                 512       0.951            0.711
u_fft.u_stage1.u_bf1.g_flops.delay_im  u_fft.u_clock_gate.u_icg                 512       0.950            0.711
u_fft.u_stage1.u_bf2.g_flops.delay_im  u_fft.u_clock_gate.u_icg                 256       0.493            0.356
u_fft.u_stage1.u_bf2.g_flops.delay_re  u_fft.u_clock_gate.u_icg                 256       0.491            0.356
u_laser_bridge.u_fifo.entries          clk (ungated)                            256       0.330            0.391
u_fft.u_stage2.u_bf1.g_flops.delay_re  u_fft.u_clock_gate.u_icg                 128       0.255            0.178
u_fft.u_stage2.u_bf1.g_flops.delay_im  u_fft.u_clock_gate.u_icg                 128       0.254            0.178
u_fft.u_stage2.u_bf2.g_flops.delay_im  u_fft.u_clock_gate.u_icg                  64       0.133            0.089
u_fft.u_stage2.u_bf2.g_flops.delay_re  u_fft.u_clock_gate.u_icg                  64       0.132            0.089
u_peak.est_freq                        u_peak.u_clock_gate.u_icg                192       0.120            0.141
u_capture.held_symbols                 clk (ungated)                             48       0.091            0.073
u_peak.held_freq                       u_peak.u_clock_gate.u_icg                144       0.090            0.106
u_accumulator.pk_rd_data               clk (ungated)                             64       0.081            0.098
u_fourth_power.index_pipe              u_fourth_power.u_clock_gate.u_icg         48       0.079            0.067
u_fft.u_stage3.u_bf1.g_flops.delay_im  u_fft.u_clock_gate.u_icg                  32       0.069            0.044
=====================================  =================================  =========  ==========  ===============
