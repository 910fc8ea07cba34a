Route 2: memory clocks hung on the register leaves
==================================================

Run ``route2`` carried the route1 fixes through detailed routing, fill cells, the final report
and the GDS (``make layout-final``, eight threads, 2 minutes 15 s from the floorplan). Detailed
routing closed with no violation, but the final report, on the flow's own extraction, showed hold
missed at both corners:

.. code-block:: text

   Corner fast
   u_capture.write_slot[0]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)  217.15  191.68  -25.46 (VIOLATED)

   Clock clk
    402.81 source latency u_capture.u_ring.u_macro/clk ^
   -214.98 target latency u_capture.held_symbols[22]$_DFFE_PP_/CLK ^

The capture ring was clocked about 190 ps after its own registers. In this run each memory clock
pin was connected to the nearest ungated leaf net of the tree after the tree was built, so one
leaf carried the clock pins of the capture ring and of the 128x64 delay macro, 75 fF on top of
its registers. That leaf's edge slowed, and its registers became late capture clocks for the
hold paths into them.

The hook now gives each memory a clock buffer of its own, of the same cell as the nearest leaf
buffer and driven from that buffer's input net, placed beside the memory's clock pins. Each
memory is then clocked at the level of the leaves, and no leaf is loaded by a memory.

==================================  ==============  ==============
Figure (final report, flow RC)      route2          route3
==================================  ==============  ==============
Setup WNS, SS                       +17.7 ps        +13.7 ps
Hold WNS, FF                        -25.5 ps        +9.4 ps
Hold WNS, SS                        -2.4 ps         +26.6 ps
Hold buffers inserted after CTS     4,080           2,586
Router violations                   0               0
Cell and macro area                 11,698 um2      11,551 um2
==================================  ==============  ==============

Unchecked: route2 was not given to sign-off.
